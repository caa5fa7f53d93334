..
   ----------------------------------------------------------------------
   r24_release.rst    make signoff and the release run
   ----------------------------------------------------------------------

=====================================================
Runs r24 and r24b: make signoff and the release run
=====================================================

A clean clone of commit e302da9, with ``build/`` a link to an empty folder,
ran ``make signoff`` as one call from 06:18 to 07:42 UTC (run r24):
synthesis, the layout flow to GDS and views at 8 threads, the project's own
checks and the sign-off command with ``--record``. The release run of the
sign-off command followed on the same build (run r24b). The layout differs
from that of run r21 by the sync unit's cut hold (design review B8) and by
port registers held FIRM before setup repair (run r22).

Own checks
==========

Every own check passed. The table below gives their figures.

.. table:: Own checks of run r24

   ============================  ==============================================================
   Check                         Result
   ============================  ==============================================================
   Floorplan and scan targets    Pass on the floorplan and placed databases, 53.06% at the start
   Clock insertion and skew      sclk 243.7 to 270.0 ps, skew 26.3 ps (SS); 151.0 to 165.7 ps,
                                 skew 14.7 ps (FF); both modes, 37 expected warnings each
   Views                         Pass, 41 items, SS and FF
   Power at TT                   Idle 1.59%, partial 30.49% of 28.764 mW
   Four-state reset              RESET-X PASS
   Scan shift, final netlist     SCAN-SHIFT PASS, 8 chains, 3,926 shifts
   SLVT share                    4.58% of 67,109 cells
   Formal mutant proofs          5 proofs pass, 5 planted faults fail, 3 witnesses found
   ============================  ==============================================================

Sign-off
========

The sign-off command gave the verdict below.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  slack        36 of 36 items passed, 601 s
   PASS  drc          3 of 3 items passed, 1849 s
   PASS  mutants      2 of 2 items passed, 1894 s
           note: survivor 17 (all): rtl/prfe_clkctl.sv:82: u_clkctl.busy_qbuf inverted in 'srst_s || busy_qbuf', in the logic of u_clkctl.en_qbuf
           note: survivor 92 (control): rtl/prfe_derot.sv:159: u_derot.release_symbol inverted as the condition of 'if (release_symbol) begin', in the logic of u_derot.first_ram
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       9 of 9 items passed, 670 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS prfe: 30 passed; not applicable: frozen, antenna, levels, record

.. table:: Sign-off figures (run r24) against run r21

   ==================================  ===================  ===================
   Figure                              r21                  r24
   ==================================  ===================  ===================
   Setup slack, func SS                +35.0 ps             +28.6 ps
   Hold slack, FF (SS)                 +8.2 ps (+21.1 ps)   +7.1 ps (+26.2 ps)
   Setup slack, shift SS               +7.66 ns             +7.62 ns
   Synthesized cells                   63,047               63,527
   Placed cells                        66,260               67,109
   Die                                 27,409 um2           27,409 um2
   Static drop                         0.72%                0.97%
   Lines and branches covered          99.4%, 99.4%         99.4%, 99.4%
   Mutants, all and control            29/30, 18/20         29/30, 19/20
   Bench latency, interval             3,579, 8.000         3,579, 8.000
   ==================================  ===================  ===================

The die is unchanged, because the cut hold's cells leave the row count as
it was. The mutant draw is that of run r21. ``near_end`` is now killed by
the bench run gaps, and the window energy mutant by the counted run regs,
so the count over all modules no longer rests on the extra bench.
``first_ram`` still counts as a survivor here, since the command's own
proof is bounded, while the project's formal proof shows it equivalent
(PRFE project checks, section Mutants). The figures were recorded in
``runs/signoff.csv``.

Release run
===========

``signoff run signoff/prfe.toml --release`` ran on run r24's build from
07:42 to 08:27 UTC. A release counts no extra bench and admits no open
item. It passed every check, the record among them:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  coverage     3 of 3 items passed, 421 s
   PASS  slack        36 of 36 items passed, 521 s
   PASS  drc          3 of 3 items passed, 1799 s
   PASS  mutants      2 of 2 items passed, 1852 s
           note: survivor 17 (all): rtl/prfe_clkctl.sv:82: u_clkctl.busy_qbuf inverted in 'srst_s || busy_qbuf', in the logic of u_clkctl.en_qbuf
           note: survivor 92 (control): rtl/prfe_derot.sv:159: u_derot.release_symbol inverted as the condition of 'if (release_symbol) begin', in the logic of u_derot.first_ram
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       9 of 9 items passed, 676 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS prfe: 31 passed; not applicable: frozen, antenna, levels

CI ran ``.ci/run`` on a clean clone of commit e302da9 with an empty home,
beside the release run: 8 passed, 0 failed, in 18 minutes.

Not run or not checked
======================

Power was measured at TT only. The scan shift and reset runs have no cell
delays. The SRAM figures rest on typical-only views. The DRC deck reads a
sample of windows, as in every earlier run.
