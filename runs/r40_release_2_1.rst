..
   ----------------------------------------------------------------------
   r40_release_2_1.rst    Release 2.1 rebuilt from the two-build scripts
   ----------------------------------------------------------------------

=====================================================
Runs r40 and r40b: release 2.1 from the changed scripts
=====================================================

Run r40 was ``make signoff`` as one call from a clean clone of commit
54346ff, with ``build/`` empty, the lock folder beside the clone and no
home set, from 13:30 to 15:33 UTC on 2026-12-27. It is release 2.1 built
by the scripts that now serve both builds, and ``make signoff`` now ends
with the rehearsed metal change. A CI run on another clone shared the
machine for its first 57 minutes, and run r41 from 14:37 on, whose
sign-off command ran beside this run's metal sign-off for its last 21
minutes.

Same database
=============

The final DEF and the GDS came out byte-equal to run r38's, and so did the
LEF and both Liberty models to the committed views. The ``--record`` runs
of the block and of its metal change wrote ``runs/signoff.csv`` unchanged.

Project checks
==============

.. code-block:: text

   check_floorplan: floorplan passed
   check_floorplan: place passed
   clock_check: ss func passed      (and ss shift, ff func, ff shift)
   VIEWS PASS
   LEF-RELEASE PASS
   POWER PASS                       (29.427 mW, idle 1.91%, partial 29.69%)
   PENDING CASES PASS: 0 failing cases, 0 problems
   SCAN-SHIFT PASS: 8 chains, 3986 shifts at 10.0 ns
   SLVT share PASS: 9.08% of 72693 cells, limit 32%
   SPARES PASS: 90 clusters, 1722 spares, 219.6 um2, every kind within 19.0 um (bar 20 um)
   REVISION PASS: 0x00 from 8 tie pairs into the read selection, placed side by side
   formal: every proof passed

Sign-off
========

.. code-block:: text

   PASS  faults       17 of 17 items passed, 510 s
   SIGNOFF PASS prfe: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS prfe-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   make metal-signoff: passed
   make signoff: passed

The spare fault now picks its cluster by query. On this layout it picked
cluster 6, whose removal leaves a cell 33.1 um from the nearest tie-low
cell:

.. code-block:: text

   SPARES FAIL: hold3090 is 33.102 um from the nearest tielo, over the bar of 20 um

The metal change took the spares of run r38d (cluster 80's flip-flop,
inverter, buffer and two delay cells, cluster 86's NOR2), rerouted 19
nets and read REVISION 0xFF, with the changed paths' figures of run r38d.

Release run
===========

Run r40b was ``signoff run signoff/prfe.toml --release`` on run r40's
build, from 15:56 to 16:36 UTC, beside the derivative's metal sign-off of
run r41.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  mutants      2 of 2 items passed, 1210 s
   PASS  faults       17 of 17 items passed, 692 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS prfe: 31 passed; not applicable: frozen, antenna, levels
