..
   ----------------------------------------------------------------------
   r21_make_signoff.rst    make signoff from a clean checkout
   ----------------------------------------------------------------------

===============================================
Run r21: make signoff from a clean checkout
===============================================

A clean clone of commit 35211fc, with ``build/`` a link to an empty folder,
ran ``make signoff`` as one call from 01:32 to 02:42 UTC: synthesis, the
layout flow to GDS and views at 8 threads, the project's own checks and the
sign-off command with ``--record``. The final DEF came out byte for byte
equal to that of run r20, and the views equal to those committed in
``views/``.

Own checks
==========

Every own check passed. The table below gives their figures.

.. table:: Own checks of run r21

   ============================  ==============================================================
   Check                         Result
   ============================  ==============================================================
   Floorplan and scan targets    Pass on the floorplan and placed databases, 52.94% at the start
   Clock insertion and skew      sclk 232.0 to 264.4 ps, skew 32.4 ps (SS); 143.0 to 159.5 ps,
                                 skew 16.5 ps (FF); both modes, 37 expected warnings each
   Views                         Pass, 41 items, SS and FF
   Power at TT                   Idle 1.63%, partial 30.57% of 28.869 mW
   Four-state reset              RESET-X PASS
   Scan shift, final netlist     SCAN-SHIFT PASS, 8 chains, 3,922 shifts
   SLVT share                    5.63% of 66,260 cells
   ============================  ==============================================================

Sign-off
========

The sign-off command gave the verdict below. The one item that failed is the
die area goal, which ``signoff/pending`` lists.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 395 s
   PASS  drc          3 of 3 items passed, 1306 s
   PASS  ir           2 of 2 items passed, 1382 s
   PASS  mutants      2 of 2 items passed, 1421 s
   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 27409 (at most 25930)
   PASS  faults       9 of 9 items passed, 547 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN prfe (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record

.. table:: Sign-off figures (run r21)

   ==================================  ===================================================
   Figure                              Value
   ==================================  ===================================================
   Setup slack, func SS                +35.0 ps, coefficient register to filter tap 8
   Hold slack, func FF                 +8.2 ps, ``ahb_hwdata[15]`` to the crossing register
   Setup slack, func TT and FF         +279.0 ps, +386.5 ps
   Setup slack, shift SS               7.74 ns
   Port register skew, sclk at SS      9.4 ps (at most 44.4 ps)
   Clock slew at TT                    29.2 ps (at most 60 ps)
   Static drop, VDD and VSS            0.71% and 0.72% (5.04 mV), estimate with SRAM power
                                       from the specification
   Coverage, lines and branches        99.41% and 99.40%
   Mutants, all and control            29 of 30 and 18 of 20 caught
   Power of the workload at TT         50.17 mW with the SRAMs
   DRC, LVS                            258 rules with no marker; no open or short
   Bench latency, interval             3,579 cycles, 8.000 cycles
   Synthesized cells                   63,047 as sign-off counts them
   ==================================  ===================================================

The mutant survivors are ``u_clkctl.busy_qbuf`` inverted (all), and two
conditions of the derotator, ``release_symbol`` of ``first_ram`` and
``near_end`` (control). The window energy's bit 16, a survivor of the frozen
RTL's run, was caught by the run ``preamble_echo``.

The faults check planted the nine faults of the own checks, and each turned
its check from pass to fail.

Release run
===========

``signoff run signoff/prfe.toml --release`` then ran on the same build (run
r21b, 02:45 to 03:31 UTC). It counts no extra bench, so the run
``preamble_echo`` did not count for the mutants, which still passed. The
record check compared the run with ``runs/signoff.csv`` and passed all 23
figures. A release admits no open item, so the die area goal failed it.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1709 s
   FAIL  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 27409 (at most 25930)
   PASS  faults       9 of 9 items passed, 585 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL prfe (not signed off): 30 passed; failed: goals; not applicable: frozen, antenna, levels
