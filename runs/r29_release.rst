..
   ----------------------------------------------------------------------
   r29_release.rst    make signoff and release runs of releases 1.1, 1.2
   ----------------------------------------------------------------------

================================================================
Runs r29, r29b and r29c: make signoff and release runs, 1.1, 1.2
================================================================

A clean clone of commit 1851e11, with ``build/`` a link to an empty folder
and the lock folder beside it, ran ``make signoff`` as one call from 17:59
to 20:18 UTC (run r29). It built release 1.1 from its frozen sources and
signed it off (17:59 to 19:05), then synthesized the patched RTL, applied
the ECO to release 1.1's final database, wrote the GDS and views of the
ECO layout, ran release 1.2's checks and signed it off (19:05 to 20:18).
The release runs of both configurations followed on the same build (runs
r29b and r29c). Release 1.1's synthesized netlist, stage figures and
recorded sign-off figures equal those of run r27, so its rows of
``runs/signoff.csv`` are unchanged. Release 1.2's figures equal those of
run r28, and its rows were added.

Release 1.1
===========

Every own check passed, with run r27's figures, and the sign-off command
gave the verdict below.

.. code-block:: text

   PASS  faults       12 of 12 items passed, 665 s
   SIGNOFF PASS prfe: 30 passed; not applicable: frozen, antenna, levels, record

Release 1.2
===========

The ECO steps gave the same layout as in run r28: 233 cells added (35 scan
flip-flops, 196 gates, two leaf buffers), 331 nets changed, none repaired,
1,064 filler cells taken out under the new cells and 110 added beside
them. The table gives the own checks.

.. table:: Own checks of release 1.2, run r29

   ============================  ==============================================================
   Check                         Result
   ============================  ==============================================================
   Clock insertion and skew      sclk 234.5 to 275.8 ps, skew 41.2 ps (SS); 139.8 to 163.9 ps,
                                 skew 24.1 ps (FF); both modes, 37 expected warnings each
   Mean clock arrival            sclk -2.9 ps (SS), -5.4 ps (FF); hclk +5.2 ps, +3.1 ps against
                                 release 1.0, window 8 ps
   New clock leaves              ``u_regs``: BUFx12f, 33 sinks, slew 34.1 ps, arrival 262.7 to
                                 264.2 ps at SS; ``u_sync``: BUFx4, 2 sinks, slew 14.2 ps
   Views                         Pass, SS and FF
   Abstract against release 1.0  LEF-RELEASE PASS, outline and 208 pins
   Power at TT                   Full load 25.614 mW (limit 27.3 mW), idle 1.67%, partial 29.08%
   Four-state reset              RESET-X PASS, REFUSED read known and 0; the copy without its
                                 reset fails
   Scan shift, ECO netlist       SCAN-SHIFT PASS, 8 chains of 1,954, 1,954, 1,989, 1,955, 1,954,
                                 1,954, 1,955 and 96 flip-flops, 3,994 shifts
   SLVT share                    4.74% of 67,776 cells
   Unit benches, review tests    PENDING CASES PASS, 0 failing cases
   Case ``refused``              BENCH PASS; its four damaged copies fail on the counter that
                                 each damages
   Miter against release 1.1     PASS in 46 s; planted fault FAIL at steps 25 and 27; witness
                                 at step 23
   ============================  ==============================================================

The sign-off command's verdict, with the frozen check's lines:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 350 s
   PASS  slack        36 of 36 items passed, 416 s
   PASS  frozen       5 of 5 items passed, 441 s
   PASS  clocks       16 of 16 items passed, 911 s
   PASS  rtl          7 of 7 items passed, 1551 s
   PASS  mutants      2 of 2 items passed, 1602 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       10 of 10 items passed, 658 s
   SIGNOFF PASS prfe-eco: 31 passed; not applicable: antenna, levels, record

   frozen: ports, pins, pin_order, outline, placement: 0 changes each
   figures: cells_added=233 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=363

Setup is +33.9 ps at SS and hold +8.0 ps at FF (+25.4 ps at SS), as in
release 1.1, since the worst paths are release 1.1's. The worst path
through the new cells has +67.3 ps of setup (``xfer_rdata[0]``) and
+21.8 ps of hold. Clock-pin slew at TT is 28.5 ps, the port register
spread 12.2 ps (sclk, SS), the static drop 0.60% and 0.68%. The mutant
draw on the patched RTL caught 29 of 30 and 17 of 20 with the design's own
bench, and left release 1.1's survivors 17 (``busy_qbuf``), 92
(``first_ram``) and 109 (the CORDIC's ``any_stage``).

Release runs
============

The release runs followed on r29's build with the lock folder beside the
clone. Release 1.1's (run r29b, 20:18 to 20:55 UTC) passed, with the
record compared:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  mutants      2 of 2 items passed, 1145 s
   PASS  faults       12 of 12 items passed, 727 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS prfe: 31 passed; not applicable: frozen, antenna, levels

Release 1.2's (run r29c, 20:55 to 21:33 UTC) passed as well:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  lock         2 of 2 items passed, 2 s
   PASS  frozen       5 of 5 items passed, 508 s
   PASS  mutants      2 of 2 items passed, 518 s
   PASS  faults       10 of 10 items passed, 581 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS prfe-eco: 32 passed; not applicable: antenna, levels
