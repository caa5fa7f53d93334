..
   ----------------------------------------------------------------------
   r38_release.rst    Release 2.1 sign-off and the metal change's
   ----------------------------------------------------------------------

============================================================
Runs r38 to r38d: release 2.1 and its rehearsed metal change
============================================================

Run r38 was ``make signoff`` as one call from a clean clone of commit
afeb4e5, with ``build/`` empty, the lock folder beside the clone and no
home set, from 07:36 to 09:00 UTC on 2026-12-27. A CI run on another
clone shared the machine for its first 31 minutes. The final database was
the same as run r35's and run r37's, byte for byte.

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
   RESET-X PASS
   SCAN-SHIFT PASS: 8 chains, 3986 shifts at 10.0 ns
   SLVT share PASS: 9.08% of 72693 cells, limit 32%
   SPARES PASS: 90 clusters, 1722 spares, 219.6 um2, every kind within 19.0 um (bar 20 um)
   REVISION PASS: 0x00 from 8 tie pairs into the read selection, placed side by side
   formal: every proof passed
   formal-bad: every planted fault failed its proof
   formal-witness: every witness trace was found
   make signoff: passed

Sign-off
========

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 404 s
   PASS  slack        36 of 36 items passed, 758 s
   PASS  power        4 of 4 items passed, 1566 s
   PASS  clocks       16 of 16 items passed, 1579 s
   PASS  drc          3 of 3 items passed, 1764 s
   PASS  mutants      2 of 2 items passed, 1832 s
   PASS  ir           2 of 2 items passed, 1858 s
   PASS  faults       17 of 17 items passed, 710 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS prfe: 30 passed; not applicable: frozen, antenna, levels, record

.. table:: Figures of run r38 against release 2.0 (run r34)

   ==================================  ===============  ===============
   Figure                              Release 2.0      Release 2.1
   ==================================  ===============  ===============
   Setup at SS (sign-off)              +39.2 ps         +24.1 ps
   Hold at FF / SS / TT (sign-off)     +2.5 / +11.1 /   +2.9 / +14.5 /
                                       +6.7 ps          +7.5 ps
   Synthesized cells (sign-off count)  68,152           67,831
   Placed cells, cell area             70,976,          72,693,
                                       11,452.1 um2     11,650.3 um2
   SLVT share                          10.91%           9.08%
   Sign-off clock skew, slew at TT     25.1, 29.5 ps    26.8, 30.6 ps
   Port register spread, sclk at SS    11.0 ps          8.8 ps
   Static drop VDD / VSS               0.84 / 0.78%     0.72 / 0.55%
   Hold buffers after detailed route   170              174
   Mutants, all / control (own bench)  29/30, 17/20     29/30, 17/20
   ==================================  ===============  ===============

The survivors of the mutant draw are release 1.1's (17 ``busy_qbuf``, 92
``first_ram``, 109 CORDIC ``any_stage``). The three new faults passed:
the spare check fails without cluster 36, the revision check with bit 3
folded, and the scan shift with one chain flop's scan enable tied.

Release run
===========

Run r38b was ``signoff run signoff/prfe.toml --release`` on run r38's
build, from 09:39 to 10:16 UTC, with ``runs/signoff.csv`` as run r38
wrote it.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  mutants      2 of 2 items passed, 1452 s
   PASS  faults       17 of 17 items passed, 606 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS prfe: 31 passed; not applicable: frozen, antenna, levels

Metal change
============

Run r38c was ``make metal-signoff`` from a clean clone of commit b3c114d
whose ``build/`` is run r38's, from 09:01 to 09:38 UTC. It rebuilt the
patched copy, ran its benches and unit benches with their broken copies,
synthesized the patched RTL, made the change on release 2.1's final
database, wrote its GDS, checked the revision (0xFF) and the scan shift on
its netlist, and ran the sign-off command on ``signoff/prfe_metal.toml``.
Every step and 29 checks of the command passed, frozen among them (ports,
pins, pin order, outline and base layers with 0 changes, 19 nets
rerouted). The record check failed alone:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for prfe-metal: run once with --record, and commit it
   SIGNOFF FAIL prfe-metal (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The target now runs the command with ``--record`` (commit 9b4433e). Run
r38d ran the command so on run r38c's built files, from a clone of that
commit whose patched copy and its synthesis were made again there (the
RTL patch unchanged), from 10:24 to 10:55 UTC:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 484 s
   PASS  mutants      2 of 2 items passed, 1610 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS prfe-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The change's figures are those of run r36, with setup and hold of the
changed paths at both corners given in the README.
