..
   ----------------------------------------------------------------------
   r30_measure.rst    Release 1.2's RTL at 800 ps with nothing else changed
   ----------------------------------------------------------------------

=====================================================
Run r30: the gap at 800 ps, measured before any lever
=====================================================

Run r30 took commit 832a73d (release 1.2's RTL folded into the sources,
the functional constraints at 800 ps) through the unchanged flow on 8
threads on 2026-12-26 from 23:45 UTC to 00:08 the next day: the workload activity run at
0.8 ns, synthesis, floorplan, placement, clock tree, global and detailed
routing, the repair round on the routed database, GDS, views, the three
power runs at 0.8 ns, and the sign-off command's timing group
(``--only timing``). It decided that no RTL register and no placement
change is needed for setup, and that the hold repair is the item to work.

Synthesis
=========

Synthesis at 800 ps with LVT and RVT cells, as in release 1.2, reported
68,158 cells, 13,811 of them registers, and 12,809.8 um2, against 63,036
cells and 12,494.2 um2 for release 1.2's RTL at 889 ps (run r28): 315.6 um2
more, inside the 340 um2 that the footprint leaves (design review G3). The
estimate missed 800 ps by 101 ps with ideal clocks and by 22 ps with the
clock tree counted; the latest path ran from an rrc operand register to a
tap's partial product. The floorplan check reads a starting utilization
of 53.40% in release 1.0's core, against its bar of 53.5%.

.. table:: Synthesis by unit, r30 (800 ps) against release 1.2 (889 ps)

   ========  ======  ======  ==========  ==========
   Unit      Cells   1.2     Area um2    1.2 um2
   ========  ======  ======  ==========  ==========
   ddc        7,127   6,071       880.2       806.5
   rrc       15,035  12,545     1,941.4     1,803.3
   timing    15,297  14,501     2,276.8     2,225.2
   sync      15,174  14,735     2,487.2     2,458.7
   phase     10,008   9,804     3,013.4     2,994.5
   qbuf         643     644     1,477.1     1,477.3
   derot      1,751   1,725       279.6       279.1
   regs       2,856   2,783       431.7       428.3
   ========  ======  ======  ==========  ==========

The rrc and ddc units take most of the growth, where the filter's partial
products and the mixer's products were upsized.

Timing before routing
=====================

.. table:: Stage figures of r30 (flow timer, SS and FF, ps)

   ================  =======  =======  ======  ==========  =====
   Stage             WNS      Failing  Hold    Cell area   SLVT
   ================  =======  =======  ======  ==========  =====
   place (ideal)     +31.4    0        -4.9    11,152.9    5.8%
   clock tree        +16.1    0        +3.4    11,427.7    5.4%
   global route      +16.1    0        +6.1    11,520.4    5.3%
   detailed route    +21.1    0        +5.6    11,520.4    5.3%
   final             +21.1    0        +7.1    11,607.1    5.2%
   ================  =======  =======  ======  ==========  =====

With propagated clocks after the tree (``flow/gap_report.tcl`` on the tree
stage, estimated wires), no sclk endpoint fails. Near-critical endpoints:

.. code-block:: text

   unit       kind        <0      <20      <50     <100
   u_ddc      data         0        6       97      217
   u_rrc      data         0        6      262      672
   u_timing   data         0        6      192      493
   u_sync     data         0        4       66      282
   u_phase    data         0        0       16      227
   u_derot    data         0        0        0        6
   u_regs     data         0        0        1        7
   all        data         0       22      634     1906
   all        gate         0        0        0        7

The clock-gate enables are listed apart (design review G2). The worst is
the synthesized gate ``u_phase.clockgate$_2`` at +68.8 ps, then the unit
gates of phase (+72.8), derot (+79.7), the derot gate ``clockgate$_2``
(+80.7) and sync (+86.8 ps): none is near failing at this stage.

The worst paths (slack in ps, cells of the path as RVT/LVT/SLVT):

.. code-block:: text

   16.1    2/ 17/  4  u_ddc.u_mixer_q0.product[4] -> u_ddc.u_cic_q.early_next[23]
   16.1    7/  8/  1  u_regs.u_sample.coef_q[4][1] -> u_rrc.g_tap[4].u_tap.partial_low[21]
   17.0    8/  6/  5  u_timing.sixth_5[4] -> u_timing.u_interp_i.low_6[22]
   17.0    7/  8/  5  u_ddc.u_mixer_q1.product[4] -> u_ddc.u_cic_q.early_current[18]
   17.2    5/ 10/  1  u_timing.window_i[1][10] -> u_timing.u_interp_i.e1_1[19]
   17.4    8/  6/  0  u_sync.magnitude_previous[17] -> u_sync.left_product[27]

They are the paths of the plan (mixer product to CIC accumulator, the
filter's partial products, the interpolator), mostly LVT and RVT, each
with 20 cells or fewer.

Sign-off timing and power
=========================

The sign-off command's timing group passed (``--only timing``, parasitics,
electrical, slack, corners, constrained, exceptions, clocks, sdc): setup
+26.1 ps at SS, hold +7.1 ps at FF (+21.8 ps at SS), clock slew 29.6 ps at
TT, skew 24.8 ps, port register spread 11.3 ps. The power runs at 0.8 ns on
the routed layout gave 28.820 mW at full load (limit 30.0), idle 1.81% and
partial load 29.27%.

The measured gap differs from the plan's estimate (692 endpoints failing
by up to 68 ps on release 1.1's routed database). That estimate timed a
netlist synthesized for 889 ps; synthesis at 800 ps upsized the same cones
for 315.6 um2 and closed them, so the first lever of the plan, threshold
voltage, had no failing endpoint left to close. Run r31 tried it anyway
for margin.

Hold
====

Hold repair added 769 buffers at the clock tree, 1,231 on global routes and
1,142 after detailed routing (release 1.1: 1,111 after detailed routing,
release 1.0: 293). The repair log after detailed routing shows why: it found
one end under its 5 ps margin (4.8 ps) and inserted 1,142 buffers, taking
the worst hold to 7.1 ps. As it was called, the router's repair
pads every end that meets hold narrowly, not only those under the margin.
That is the cause traced in release 1.1 (its 1,484 padded endpoints), and
the flow now derives its margin and buffers misses only (runs r32, r33).
