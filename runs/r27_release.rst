..
   ----------------------------------------------------------------------
   r27_release.rst    make signoff and the release run of release 1.1
   ----------------------------------------------------------------------

=========================================================
Runs r27 and r27b: make signoff and the release run, 1.1
=========================================================

A clean clone of commit 9969601, with ``build/`` a link to an empty folder,
ran ``make signoff`` as one call from 12:34 to 13:28 UTC (run r27):
the workload activity run, synthesis priced for power, the layout flow to
GDS and views at 8 threads, the project's own checks and the sign-off
command with ``--record``. The release run of the sign-off command followed
on the same build (run r27b). Every stage's figures, the synthesized
netlist and the power reports equal those of run r26, which built the same
sources in the working folder.

Own checks
==========

Every own check passed. The table below gives their figures.

.. table:: Own checks of run r27

   ============================  ==============================================================
   Check                         Result
   ============================  ==============================================================
   Floorplan and scan targets    Pass on the floorplan and placed databases, 52.02% at the start
                                 in release 1.0's core
   Clock insertion and skew      sclk 234.2 to 275.4 ps, skew 41.1 ps (SS); 139.6 to 163.7 ps,
                                 skew 24.1 ps (FF); both modes, 37 expected warnings each
   Mean clock arrival            sclk -3.3 ps (SS), -5.7 ps (FF); hclk +5.2 ps, +3.1 ps against
                                 release 1.0, window 8 ps
   Views                         Pass, 41 items, SS and FF
   Abstract against release 1.0  LEF-RELEASE PASS, outline and 208 pins
   Power at TT                   Full load 25.594 mW (limit 27.3 mW), idle 1.67%, partial 29.08%
   Four-state reset              RESET-X PASS
   Scan shift, final netlist     SCAN-SHIFT PASS, 8 chains, 3,926 shifts
   SLVT share                    4.76% of 67,543 cells
   Formal proofs                 6 proofs pass (the front-end miter among them), 6 planted
                                 faults fail, 4 witnesses found
   ============================  ==============================================================

Sign-off
========

The sign-off command gave the verdict below. The check ``lock`` had nothing
to compare, because the clone had no lock folder beside it. The release run
r27b ran with one and compared it.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  slack        36 of 36 items passed, 347 s
   PASS  clocks       16 of 16 items passed, 748 s
   PASS  power        4 of 4 items passed, 987 s
   PASS  drc          3 of 3 items passed, 1057 s
   PASS  mutants      2 of 2 items passed, 1193 s
   PASS  ir           2 of 2 items passed, 1218 s
   PASS  faults       12 of 12 items passed, 535 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS prfe: 29 passed; not applicable: lock, frozen, antenna, levels, record

.. table:: Sign-off figures (run r27) against run r24

   ==================================  ===================  ===================
   Figure                              r24                  r27
   ==================================  ===================  ===================
   Setup slack, SS                     +28.6 ps             +33.9 ps
   Hold slack, FF                      +7.1 ps              +8.0 ps
   Synthesized cells                   63,527               62,551
   Cell area                           11,338 um2           11,219 um2
   Wire length                         333,010 um           322,180 um
   Power (sign-off command, TT)        50.088 mW            47.315 mW
   Timed endpoints                     59,316               56,394
   Static drop, VDD / VSS              0.97% (worst)        0.60% / 0.68%
   Die area                            27,409 um2           27,409 um2
   ==================================  ===================  ===================

The timed endpoints fell by 2,922, two for each of the 1,461 clock gates
fewer (the enable and the test enable of a gate are timed). The figures were written
to ``runs/signoff.csv`` with ``--record``.

Mutants
=======

The draw on this RTL caught 29 of 30 mutants over all modules and 17 of 20
in control logic by the counted runs (bars 26 and 14). It left two new
survivors beside ``busy_qbuf`` and ``first_ram``: the timing unit's
``second_eos`` stuck at 0 and the CORDIC busy without its first stages. The
case ``eos_twice`` on the case bench kills the first. It was added after
this run (commit 786ed6a), so run r27 did not run it. A run of the sign-off
command's mutant check with both extra benches counts it as caught, and CI
on that commit passed. The second survives (PRFE project checks, section
Mutants).

Notes
=====

A release run of the sign-off command was started by mistake at 13:27,
while run r27 was writing its records after its verdict. It was stopped
after its first three checks, and run r27b was started once run r27 had
ended.

Run r27b
========

Run r27b ran ``signoff run signoff/prfe.toml --release`` on the same build
from 13:28 to 14:00 UTC, with the lock folder beside the clone. It gave the
verdict below.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  mutants      2 of 2 items passed, 1410 s
   PASS  faults       12 of 12 items passed, 489 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS prfe: 31 passed; not applicable: frozen, antenna, levels

A release counts the design's own bench alone, so the mutant check of run
r27b lists ``second_eos`` among its survivors (17, 92, 109 and 110), with
29 of 30 and 17 of 20 caught against bars of 26 and 14.
