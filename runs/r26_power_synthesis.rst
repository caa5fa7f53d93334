..
   ----------------------------------------------------------------------
   r26_power_synthesis.rst    Routed layout with power-priced synthesis
   ----------------------------------------------------------------------

=====================================================
Run r26: routed layout with power-priced synthesis
=====================================================

Run r25 showed the operand isolation and a trial tree worth 0.48 mW
together, short of the 1.46 mW that the target of 27.3 mW needs, and
synthesis priced for switching power worth 3.10 mW at the clock tree
stage. Run r26 took the netlist of that synthesis (commit f447ef2, 62,557
cells, 281 clock gates) through every stage to GDS and views at 8 threads,
with the released tree settings, the fixed core and the pins of release
1.0, and measured it against every target that release 1.1 must hold.

Layout
======

The table gives the figures of each stage, slacks in ps at SS.

.. table:: Stages of run r26

   ======  =====  =====  ========  ======  =======  ==========  ============
   Stage   WNS    TNS    Hold WNS  Cells   Buffers  Cell area   Utilization
   ======  =====  =====  ========  ======  =======  ==========  ============
   place   34.2   0      -4.8      63,490  13,375   10,803 um2  52.6%
   cts     16.3   0      1.0       65,183  14,986   11,060 um2  53.5%
   route   21.1   0      5.5       66,432  16,266   11,135 um2  53.8%
   final   21.1   0      8.3       67,543  17,377   11,219 um2  54.2%
   ======  =====  =====  ========  ======  =======  ==========  ============

The floorplan starts at 52.02% in release 1.0's core. Global routing ends
without overflow after three extra rounds (run r24 kept one track over on
one gcell edge), and the detailed router left no marker. Hold repair added
1,236 buffers after global routing and 1,111 after detailed routing,
against 846 and 293 in run r24, while the sclk skew at SS rose from 26.3
to 41.1 ps. The cause was not traced further. Their power is in the figures
below. The worst sclk endpoint is a partial product
register of the filter (``u_rrc.g_tap[7].u_tap.partial_high[22]``), which
now loads in every cycle.

Checks against release 1.0
==========================

The built LEF matches release 1.0's in its outline and in every pin shape
(``make check-lef-release``, 208 pins). The view check passed. The clock
check gave the mean arrivals below, against release 1.0's from the same
script on run r24's views.

.. table:: Mean clock arrival at the flip-flops, ps

   ======  ======  ===========  ===========  ======
   Clock   Corner  Release 1.0  Run r26      Change
   ======  ======  ===========  ===========  ======
   sclk    SS      258.0        254.7        -3.3
   sclk    FF      157.9        152.2        -5.7
   hclk    SS      78.7         83.9         +5.2
   hclk    FF      45.5         48.6         +3.1
   ======  ======  ===========  ===========  ======

The tree came out within the window of 8 ps, so no root pad was added. The
sign-off command's own arrival figures move by -1.4 and -4.5 ps on sclk and
by +3.1 and +2.3 ps on hclk at SS and FF. The sclk skew rose from 26.3 to
41.1 ps at SS (limit 80 ps), because the shared gates stand higher in the
tree with subtrees of their own. ``signoff run --only clocks,slack,electrical``
passed on the routed layout: port register spread 12.4 ps against 7.1 ps in
run r24 (limit 44.4 ps), clock-pin slew at TT 28.5 ps (limit 60 ps), setup
+33.9 ps at SS and hold +8.0 ps at FF.

Power
=====

``make power`` on the routed netlist with its SPEF gave the figures below,
against run r24.

.. table:: Power at TT, extracted parasitics, mW

   ==========  ======  ======  ======
   Group       r24     r26     Change
   ==========  ======  ======  ======
   Clock       7.631   4.483   -3.148
   Registers   9.413   9.377   -0.036
   Logic       11.720  11.733  +0.013
   Full load   28.764  25.594  -3.170
   Idle        1.59%   1.67%
   Partial     30.49%  29.08%
   ==========  ======  ======  ======

The full load meets 27.3 mW with 1.7 mW to spare. The 289 clock gates
(281 from synthesis and the unit gates) spend 0.63 mW and the 1,006 tree
buffers 3.85 mW, against 1,750 gates with 3.32 mW and 243 buffers with
4.31 mW in run r24.

Not run
=======

The whole sign-off, the formal proofs and the release run were left to the
run from a clean checkout (run r27).
