..
   ----------------------------------------------------------------------
   r39_compact_floorplan.rst    First builds of the compact derivative
   ----------------------------------------------------------------------

=================================================
Run r39: the compact derivative's first builds
=================================================

Run r39 built the compact derivative of release 2.2 in the working folder
on 2026-12-27, from 12:19 to 13:45 UTC, with the scripts of commits
ee33329 to 64faf41 (``make VARIANT=compact``, 8 threads). Release 2.1 was
rebuilt beside it from the same scripts. It decided the derivative's
floorplan, placement density and spare rule, the flow's way of reading
its final figures, and the derivative's mean clock arrivals.

Release 2.1
===========

Release 2.1's final DEF, final netlist, LEF and both Liberty models came
out byte-equal to run r38's after each script change of the run, the
last after commit 64faf41. Its synthesized netlist and the derivative's
are byte-equal too.

Floorplan and placement
=======================

The floorplan derived 503 rows of 3,144 sites at 60 % from 11,002.1 um2 of
standard cells (scan twins) and 2,856.8 um2 of SRAM outlines. The core is
169.776 x 135.810 um, the start 60.11 %, and the die 174.096 x 140.130 um,
24,396.1 um2 against the goal of 24,500 um2. The first pin script put
``srst_n`` at 112.524 um, past the west stretch's end of 112.104 um,
because release 1.0's contiguous ADC pins lose about 6 % of their pitch in
scaling and are pushed on by one slot each. The script now pushes a run that
overflows back from the stretch's end.

.. code-block:: text

   floorplan: at 60 % the rule gives 503 rows of 3144 sites
   pins: 27 on the left edge from 82.284 to 112.044 um, stretch 28.026 to 112.104 um
   pins: 66 on the right edge from 18.924 to 82.764 um, stretch 11.210 to 84.078 um
   pins: 95 on the top edge from 10.764 to 93.324 um, stretch 10.446 to 104.458 um
   pins: 18 on the bottom edge from 7.404 to 69.324 um, stretch 6.964 to 69.638 um

Placement ran at a density of 0.70, release 2.1's headroom over the
uniform density (0.62 over 0.5045) on the derivative's 0.5818. In the
picture of the placed units each unit kept its place of release 2.1 along
the data flow. On the first layout global routing used 17.97 % of the tracks against
16.44 % for release 2.1, with 672 tracks over on 578 gcell edges in the
first routes and none after the extra rounds. The tightest area was 74 %
of what detailed routing can fill (release 2.1, 70 %). That was judged
enough to go on to the detailed route, which ended with no marker.

Spare check
===========

The first complete layout failed the spare check on the ``hclk`` spare
flip-flops.

.. code-block:: text

   hdff        6  SDFHx1_ASAP7_75t_L              22.9  u_regs.u_host.xfer_wdata[31]$_DFFE_PP_
   SPARES FAIL: u_regs.u_host.xfer_wdata[31]$_DFFE_PP_ is 22.869 um from the nearest hdff, over the bar of 20 um

The clusters took ``hclk`` spare flip-flops by their distance to the
ungated ``hclk`` flip-flops of ``u_regs`` after the first placement. On
the derivative those lie in the west half of the host interface, and the
registers behind a clock gate reach 91.5 um at the east end, where the
nearest cluster (number 71, a fill cluster 3.8 um away) had none. The host
registers moved 5.0 um at most between the first placement and the final
layout, so the first placement was not the cause. A last step of the
spare insertion now follows ``hclk`` through the clock gates and gives each
register still beyond 17 um a cluster with ``hclk`` spare flip-flops
(commit 64faf41). It added one cluster on the derivative and none on
release 2.1.

.. table:: Spare fabric before and after the fix

   ==========================================  ===============  ===============
   Figure                                      First layout     Final layout
   ==========================================  ===============  ===============
   Clusters, with ``hclk`` spare flip-flops    85, 3            86, 4
   Spare cells, area                           1,621, 205.4     1,642, 208.6
                                               um2              um2
   Largest distance, any kind                  17.8 um          17.3 um
   Largest distance to an ``hclk`` spare       22.9 um, FAIL    10.6 um
   Flow setup WNS, final                       +25.8 ps         +20.5 ps
   Mean arrival ``sclk``, SS / FF              256.3 / 158.3    252.7 / 156.0
                                               ps               ps
   Mean arrival ``hclk``, SS / FF              82.3 / 49.5 ps   84.5 / 50.1 ps
   ==========================================  ===============  ===============

The added cluster moved the placement, and with it the mean arrivals by
up to 3.6 ps. The derivative's clock check takes the final layout's
means.

Final figures of the flow
=========================

On the first layout the flow's final figures gave 0.6 ps of hold on
``scan_in[3]`` to ``u_phase.fwd_capture[15]/SI``, where the ECO stage had
left 4.1 ps. The same database, opened again, gave 0.6 ps as read and
4.1 ps once the constraints were read after the parasitics. The port
budgets count from a register clock pin near the mean arrival, which the
constraints pick when they are read, and the routed, ECO and final
figures had taken it before the parasitics were read. Those stages now
read the constraints again before their figures (commit e6579bd). Only
the figures changed.

Sign-off timing and the hold margin
===================================

The sign-off command's timing items were run on the final layout with a
configuration of the working folder (slack, clocks and electrical
passed).

.. table:: Sign-off timing of the derivative's final layout

   ======  ==============  ======================
   Corner  Setup, func     Hold, func and shift
   ======  ==============  ======================
   SS      +25.6 ps        +11.8 ps
   FF      +222.3 ps       +1.9 ps
   TT      +188.1 ps       +8.4 ps
   ======  ==============  ======================

The hold repair margin of 4 ps rests on the difference between the
flow's and sign-off's hold at FF, measured on release 2.0's layout in run
r32. ``flow/hold_compare.tcl`` measured it again, on the derivative and on
release 2.1, by timing every hold end under 30 ps at FF in the flow's
timer once with the flow's parasitics and once with sign-off's.

.. table:: Hold at FF, sign-off's parasitics minus the flow's

   ==================  ==============  ==============  ==============
   Statistic           Release 2.0     Release 2.1     Derivative
                       (run r32)       (run r38)       (run r39)
   ==================  ==============  ==============  ==============
   Ends                13,427          13,938          13,964
   Median              -0.44 ps        -0.43 ps        -0.45 ps
   1st percentile      -1.7 ps         -1.61 ps        -1.67 ps
   0.1th percentile    -2.8 ps         -2.01 ps        -2.27 ps
   Worst               -3.5 ps         -2.97 ps        -2.96 ps
   ==================  ==============  ==============  ==============

The derivative's worst end is ``u_phase.u_fwd_ram0.u_macro/addr_in[4]``.
The flow read +4.0 ps of hold at FF and the sign-off command +1.9 ps,
2.1 ps apart, inside the 3.5 + 0.5 ps that the margin allows. The
derivative's repairs inserted 436 hold buffers at the clock tree, 42 on
global routes and 251 after detailed routing, against 572, 35 and 174 for
release 2.1.

Not run
=======

Power, the views check, the project's other checks and the whole
sign-off command ran in run r41, not here. The power of the first layout,
29.519 mW, was taken on a layout that the spare fix replaced.
