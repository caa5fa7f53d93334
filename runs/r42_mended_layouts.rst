..
   ----------------------------------------------------------------------
   r42_mended_layouts.rst    Layouts of the mended RTL in the working folder
   ----------------------------------------------------------------------

==================================================
Run r42: layouts of the mended RTL, both builds
==================================================

Run r42 covers the layouts of releases 2.3 and 2.4 in the working folder
on 2026-12-28, from the mended RTL of commits 8745d7b (PREAMBLE in force
per segment), 5c604f8 (cut hold of 407 slots) and ed9d728 (references 4
cycles apart), to the views committed in a9df6bf. Each layout ran from
synthesis to GDS and views at 8 threads, the standard build on CPUs 0 to
7 and the compact build on CPUs 7 to 14, side by side, in about 8 minutes
each.

First layouts
=============

The first layouts (00:32, the mends of faults 1 and 2 and the first form
of fault 3's) met timing. The flow read +16.3 ps of setup and +4.1 ps of
hold on the standard build and +13.5 and +4.1 ps on the compact one, and
the sign-off command's timing group passed on both (setup, hold,
corners, parasitics, electrical). The layouts of 01:31, with all three
mends, read +32.8 / +4.1 ps and +21.8 / +3.9 ps in the flow.

Three project checks failed on them.

.. code-block:: text

   FAIL  core is 170.100 x 136.080 um, 504 rows of 3150 sites, aspect 1.250
   FAIL  hclk ss func: mean clock arrival 104.4 ps at the flip-flops is +13.5 ps off release 2.0's 90.9 ps, over 8 ps
   FAIL  hclk ss func: mean clock arrival 103.9 ps at the flip-flops is +19.4 ps off release 2.2's 84.5 ps, over 8 ps

The compact core, derived again at 60 % from the mended netlist, came out
one row and six sites larger than release 2.2's, which would move every
pin. Its settings now hold release 2.2's core (commit c368892), where the
netlist starts at 60.33 %.

The ``hclk`` tree of both builds had a level more than release 2.1's. A
layout of release 2.1 rebuilt at commit e946b27 for comparison put every
``hclk`` sink at depth 3, with the host registers' gated branches driven
by their clock gates straight to the leaves at y = 142 to 146 um. On the
mended netlist the host registers lay between y = 95 and 146 um, and the
tree builder put a buffer between two of the gates and their leaves, so
86 of 112 sinks sat at depth 4. Making the ``hclk`` tree SLVT alone
brought the standard build to +8.4 ps, 0.4 ps over the window.

With the 8-entry field queue of the first fault 3 mend the standard build
also started at 53.52 %, over the floorplan check's bar of 53.5 %. The
queue now takes 6 entries (commit 149d9f9), and the start is 53.50 %.

Clock means
===========

Each netlist change moved the means by up to 13 ps. With the gate levels
mended and SLVT on the ``hclk`` tree and on the ``sclk`` trunk, the
8-entry netlist gave -3.4 / +1.2 ps (standard, ``sclk`` / ``hclk`` at SS)
and +1.5 / +8.0 ps (compact). The 6-entry netlist then gave -12.1 /
-13.0 ps and -13.3 / -3.5 ps with the same settings. The trunks are
therefore chosen at the tree stage by the mean that they give there
(commit 33bc4e7). The drop from that stage's estimate to the clock
check's figure at SS was 27.1 and 21.4 ps on ``sclk`` and 8.7 and 8.2 ps
on ``hclk`` (standard and compact, 6-entry layouts), and the flow takes
24.3 and 8.5 ps.

.. table:: Trunk choice at the tree stage and final means against the reference, ps

   ========  ========  ==============  ========================  ========================
   Build     Clock     Trunk levels    Stage mean, goal          Final SS / FF change
   ========  ========  ==============  ========================  ========================
   Standard  ``sclk``  SL SL L L       279.3, 280.8              -5.2 / +0.3
   Standard  ``hclk``  L L R R         101.0, 99.4               -0.0 / -0.9
   Compact   ``sclk``  SL L L L        275.6, 277.0              +0.1 / -1.8
   Compact   ``hclk``  SL L L L        92.3, 93.0                -0.2 / +1.0
   ========  ========  ==============  ========================  ========================

Final layouts
=============

On the final layouts the flow read +16.7 ps of setup and +4.1 ps of hold
(standard) and +19.7 and +4.0 ps (compact). The sign-off command's timing
group passed on both: setup +23.0 ps at SS and hold +1.1 ps at FF, +9.8
at SS and +7.4 at TT on the standard build, and +27.3, +2.0, +10.0 and
+7.4 ps on the compact one. Both clock checks and both floorplan checks
passed. The compact build's abstract has release 2.2's outline and all
208 pin shapes equal to release 2.2's, and the standard build's passed the
comparison with release 1.0's.
