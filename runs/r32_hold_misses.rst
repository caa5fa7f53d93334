..
   ----------------------------------------------------------------------
   r32_hold_misses.rst    Hold repair of misses only, margin 2 ps
   ----------------------------------------------------------------------

=================================================================
Run r32: hold buffers for misses only, and the margin that it needs
=================================================================

Run r32 rebuilt the layout of run r30 from the clock tree on, on 2026-12-27
from 00:06 to 00:25 UTC, with each hold repair limited to the ends under
its margin (the call in ``tools/hold_repair.tcl``): margin 0 on estimated wires (clock
tree, global route) and 2 ps on the extracted wires of the routed block,
in place of 0, 5 and 5 ps with padding. It was then timed by the sign-off
command (``--only timing``) and measured by the three power runs.

Figures
=======

.. table:: r32 against r30

   =======================================  ==========  ==========
   Figure                                   r30         r32
   =======================================  ==========  ==========
   Hold buffers at the clock tree           769         429
   Hold buffers on global routes            1,231       91
   Hold buffers after detailed routing      1,142       70
   Final cell area um2 (flow)               11,607.1    11,444.7
   Flow setup WNS, final                    +21.1       +34.1
   Flow hold, worse corner, final           +7.1        +2.1
   Sign-off setup, SS                       +26.1       +39.2
   Sign-off hold, FF                        +7.1        -0.09
   SLVT share, final                        5.2%        10.9%
   Full-load power mW                       28.820      29.068
   =======================================  ==========  ==========

Setup gained 13 ps and 2,450 hold buffers fewer were placed. The SLVT
share rose from 5.3 to 10.9% in the setup repair on global routes, which
took the slack from +12.3 to +24.8 ps where r30's repair stopped at +16.1;
power rose by 0.25 mW, of which 0.04 mW leakage. The cause of the larger
setup repair was not traced.

The failing path
================

Sign-off failed hold at FF in both modes on one end, by 0.09 ps:

.. code-block:: text

   fail hold/func/FF: -8.9e-05 ns (at least 0), u_qbuf.ram_ce[1]$_SDFF_PP0_/QN
        to u_qbuf.u_sym_ram1.u_macro/ce_in; 1 of 28115 endpoints miss

The flow's timer, on the views of the same layout, read +1.5 ps on that
path, and the repair had left it at 2 ps or more before the incremental
route of the repaired nets.

To size the margin, every sclk and hclk hold end under 30 ps at FF was
timed twice on the final netlist in the timer, once with the flow's
extracted parasitics and once with those the sign-off command had
extracted, with the same constraints (13,427 ends). Sign-off's slack minus
the flow's: median -0.44 ps, 1st percentile -1.7 ps, 0.1th percentile
-2.8 ps, worst -3.5 ps (``u_derot.slot[3]`` scan input); the largest gain
was +3.2 ps. The ends that lose most are scan inputs of derot and the data
and write enable inputs of the phase unit's forward SRAMs. Adding the
0.5 ps that the incremental route took from the failing path after its
repair gives 4 ps, the margin of run r33 (PRFE floorplan document,
section Hold repair margin).
