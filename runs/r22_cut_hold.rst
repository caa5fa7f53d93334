..
   ----------------------------------------------------------------------
   r22_cut_hold.rst    Cut hold layouts, runs r22 and r23
   ----------------------------------------------------------------------

=====================================================
Runs r22 and r23: the layout with the cut hold
=====================================================

Commit 7cdad3e added the cut hold to the sync unit's gate (design review
B8): a 9-bit count of gate steps, loaded at a frame cut inside a segment.
Both runs are ``make signoff`` from a clean clone with ``build/`` a link to
an empty folder.

Run r22: port register reach
============================

Run r22 (commit 7cdad3e, 04:37 UTC) stopped in the placement stage:

.. code-block:: text

   Error: place.tcl, 201 place: the register of m_axis_tdata[32] stands 16.7 um from its pin

The stage moves each stream output register beside its pin after global
placement and fails when one ends up more than 15 um away. A copy of the
stage with a location print after each step showed the register legal at
180.4 um after the first legalization and at 171.8 um after setup repair,
which had moved it 9 um inward. Its inverter and port buffer stayed at the
pin. In run r20 the farthest register was 5.9 um from its pin.

The port registers and the cells between them and their pins are now held
FIRM once the first legalization after design repair has placed them
(commit 6646fa1). The placement stage then passed with the farthest
register 4.5 um from its pin and an sclk WNS of +31.8 ps.

.. table:: Placement stage before and after the fix

   ===========================  ===============  ===============
   Figure                       7cdad3e          6646fa1
   ===========================  ===============  ===============
   Farthest port register       16.7 um, fails   4.5 um
   sclk WNS after placement     not reached      +31.8 ps
   ===========================  ===============  ===============

Run r23: stale views
====================

Run r23 (commit 6646fa1, 04:50 to 06:03 UTC) built the layout to GDS and
views, and every own check passed. The sign-off command failed one check:

.. code-block:: text

   FAIL  rebuilt      0 of 3 items passed, 1 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1583 s
   SIGNOFF FAIL prfe (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, record

The committed LEF and Liberty models were those of the layout before the
cut hold, so they no longer matched the rebuilt ones. ``make
views-commit`` took the views of this run into ``views/`` (commit e302da9).
The other figures of run r23 were setup +28.6 ps and hold +7.1 ps, 63,527
synthesized cells, a die of 27,409 um2 and the mutants at 29 of 30 and 19
of 20. The formal proofs were not yet part of ``make signoff``.
