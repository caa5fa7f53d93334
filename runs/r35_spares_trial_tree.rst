..
   ----------------------------------------------------------------------
   r35_spares_trial_tree.rst    Spare fabric and trial trees of release 2.1
   ----------------------------------------------------------------------

==================================================
Run r35: spare fabric and trial trees, release 2.1
==================================================

Run r35 built release 2.1's RTL and flow in the working folder from 04:49
to 05:57 UTC on 2026-12-27: synthesis, the spare clusters and revision
pairs at placement, trial clock trees, and three builds to the final
database. It decided the grid of the spare fabric and the root buffer of
the tree.

Synthesis
=========

Synthesis at 800 ps gave 67,837 cells and 12,790.1 um2, against 68,158
cells and 12,809.8 um2 for release 2.0's RTL (run r30). All sixteen tie
cells of the revision pairs were kept, and each bit's net from its
tie-low cell entered the read selection of ``hrdata_q[16+b]``. A first
attempt to also keep the bit nets by name matched nothing and was dropped.
The tie cells' constants block the other input of five gates of the read
selection, and the flow's endpoint check stopped on those five inputs as
unconstrained. They are now listed as held by a revision tie and not
counted.

Grid of the spare fabric
========================

.. table:: Spare grid trials at placement

   ==============================================  =========  ==========================
   Grid                                            Clusters   Result
   ==============================================  =========  ==========================
   15 um, points inside the core, 40 added         stopped    32 cells beyond 15 um
   15 um, points inside the core, 80 added         118        placed
   16 um, grid one pitch past the core             90         placed
   17 um, grid one pitch past the core             88         routed; input buffers at
                                                              20.1 to 21.0 um
   17 um, signal pins counted as cells             90         routed; 19.0 um at most
   ==============================================  =========  ==========================

A grid that starts inside the core leaves the edges under-covered, and
the clusters that fill them one by one each cover a corner only. Taken one
pitch past the core, with outside points moved in to its edge, the grid
covers the edges. The port buffers are placed beside their pins after the
spares, so the first routed build left an input buffer on the west edge
20.1 to 21.0 um from the nearest AOI22, OAI22 and tie cells, over the bar
of 20 um. The signal pins now count as cells for the grid. In the same
build the ``hclk`` reset synchronizer of ``u_clkctl`` stood 45 um from the
nearest ``hclk`` spare flip-flop, which only the clusters beside the
register unit held. Every cluster within 17 um of an ``hclk`` flip-flop
of the register unit now holds two, which gave six such clusters and
11.0 um at most from every ``hclk`` register.

Trial trees
===========

Every trial took the same placement, with 4 threads, and was measured at
the clock tree stage on placement estimates: the mean clock arrival at the
flip-flops by ``flow/trial_tree.tcl``, one corner a session, and full-load
power at TT by ``make power`` on the stage's netlist. Release 2.0's tree
stage (run r34's database) was measured the same way.

.. table:: Trial trees at the clock tree stage (mean arrival in ps)

   ===========================  ===============  ===============  ===========
   Tree                         ``sclk`` SS/FF   ``hclk`` SS/FF   Full load
   ===========================  ===============  ===============  ===========
   Release 2.0 (run r34)        278.7 / 171.1    99.9 / 58.1      29.144 mW
   LVT root (release 2.0's)     294.0 / 182.2    102.5 / 58.8     30.390 mW
   SLVT root buffer             279.2 / 173.7    100.6 / 60.7     29.889 mW
   Sink clusters 30 in 50 um    317.0 / 198.7    102.5 / 58.8     not run
   Every tree buffer SLVT       261.6 / 171.4    116.7 / 73.5     not run
   ===========================  ===============  ===============  ===========

With the spares and the new placement, release 2.0's settings put the
``sclk`` mean 15.3 ps (SS) and 11.1 ps (FF) later and the power over the
limit of 30.0 mW. The root buffer's threshold moves every arrival earlier
and larger sink clusters move them later, so the tree can be moved either
way. The SLVT root buffer brings all four means within 2.6 ps of release
2.0's at this stage, at 29.889 mW, and is kept. Its setup at the clock
tree stage was +20.4 ps, against +17.9 ps with the LVT root.

Final database
==============

The kept settings reached the final database with the flow timer's setup
at +18.5 ps and hold at +4.1 ps. The clock check on its views gives the
means of ``sclk`` at -0.9 ps (SS) and +4.6 ps (FF) from release 2.0's and
of ``hclk`` at +7.5 and +6.7 ps, within the 8 ps window. The ``hclk``
means moved by about 5 ps more from the tree stage to the final database
than the ``sclk`` ones did, and stand 0.5 ps inside the window at SS.
Full-load power on the routed layout is 29.427 mW, idle 1.91 % and
partial load 29.69 %.

Faults of the run
=================

A call of the metal change's target with 4 threads took the stages of
release 2.1 again at that thread count, because the change's target
listed the final database as a prerequisite. It now reads the database as
it is. While the stages ran again, a second ``make`` call in the
background rebuilt the same stages at the same time. Every key was then
removed and the stages were run once more from the floorplan with 8
threads, alone. They gave the figures above again.
