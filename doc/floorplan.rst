..
   ----------------------------------------------------------------------
   floorplan.rst    PRFE floorplan and power grid
   ----------------------------------------------------------------------

=========================================
PRFE phase-reference front end: floorplan
=========================================

.. sectnum::

Design
======

The block is one flat level, ``prfe``, with its core 1.25 times as wide as
it is high. Units are placed along the data flow from west to east:
``u_ddc`` beside the ADC pins on the west edge, ``u_rrc`` and ``u_timing``
in the western half, ``u_sync`` in the centre and ``u_derot`` beside the
stream pins on the east edge. ``u_regs`` lies under the AHB pins on the
north edge. The four phase SRAMs of ``u_phase`` form a row along the south
edge, and the two symbol SRAMs of ``u_qbuf`` a row in the north-east corner.
The scan pins are on the south edge, west of the SRAM row.

Units are not fenced. The pins, the SRAM rows and timing-driven placement pull
each unit to its place, and the placement stage writes each unit's centroid
(``place.units.rpt``) so that the order can be compared with the data flow.
The table below gives the centroids of release 1.1 (run r27). They were not
taken again for release 2.0, which keeps release 1.1's floorplan, pins and
placement settings. The data flow runs from
``u_ddc`` in the north-west through ``u_rrc`` along the north, turns south to
``u_timing`` in the south-west, and goes east through ``u_sync`` in the
centre to ``u_phase`` and ``u_derot`` in the south-east. ``u_regs`` lies
under the AHB pins in the north, beside the filter taps whose coefficients
it holds.

.. table:: Unit centroids after placement, release 1.1 (run r27)

   ==========  =======  ========  ========
   Unit        Cells    x (um)    y (um)
   ==========  =======  ========  ========
   u_ddc       6,061    15.8      95.5
   u_rrc       12,373   51.5      113.9
   u_timing    14,420   49.9      39.2
   u_sync      14,649   116.9     87.8
   u_phase     9,782    148.6     49.1
   u_qbuf      641      155.7     124.5
   u_derot     1,725    153.6     53.7
   u_regs      2,665    69.5      103.2
   u_clkctl    28       70.6      85.2
   ==========  =======  ========  ========

The routed layout of release 2.1 (run r38) is shown below, with the SRAMs
light green. A picture of the placed cells in the colour of each unit,
with the spare cells, is in the README. Release 2.1's placement differs
from release 1.1's order above: ``u_ddc`` lies in the north-west,
``u_rrc`` in the west, ``u_timing`` in the south-west, ``u_sync`` in the
centre and north, and ``u_phase`` and ``u_derot`` in the east and
south-east.

.. image:: images/prfe_routed.png
   :width: 480px
   :alt: Routed layout of run r38

The layout scripts are in ``flow/``. The block's settings are in
``flow/prfe/setup.tcl``, grouped by stage, and each figure below that the
flow uses is set there once. Every stage is run by ``make`` (``floorplan``,
``place``, ``cts``, ``route``, ``eco``, ``finish``) and saves its database
as ODB and DEF, and its netlist, in ``build/prfe/``. A stage is run again
only when the content of its inputs changes.

Core size
=========

The core is 534 rows of 3,338 sites, the core of release 1.0, and the
settings ``core_rows`` and ``core_sites`` fix it. Release 1.0 derived it
from its synthesized netlist. Every flip-flop was counted as its scan twin,
because the swap to scan flip-flops comes after the floorplan, and every
SRAM by its LEF outline. The sum was divided by the starting utilization
of 53 %, and the height was rounded to whole rows (0.270 um) and the width
to whole sites (0.054 um).

Every later release must drop into the place of release 1.0, so its
outline, pins and SRAM rows may not move, and the core is no longer derived.
Release 1.1's netlist is smaller, and the same rule would have given it a
core of 529 rows. It starts at 52.02 % on the fixed core. The floorplan
script still reports the cell area, the SRAM area and the utilization on
each run.

Release 2.0 is synthesized at 800 ps, where synthesis upsizes the cones that
met 888.9 ps with little slack. Its synthesized area is 12,809.8 um2,
against 12,494.2 um2 for release 1.2's netlist at 888.9 ps, so it grew by
315.6 um2 (run r30). The plan left about 340 um2 of growth before the start
would exceed the floorplan check's bar of 53.5 % (design review G3). The
netlist starts at 53.40 % on the fixed core (run r34).

The table below gives the figures of three layouts. Release 2.0's cell area
is taken back from its starting utilization. The synthesized netlist has
68,152 cells and 13,811 flip-flops in run r34, as the sign-off command
counts them, 62,551 and 13,776 in run r27, and 63,527 and 13,776 in run
r24.

.. table:: Core size

   =====================================  ======================  ======================  ======================
   Quantity                               Release 1.0 (run r24)   Release 1.1 (run r27)   Release 2.0 (run r34)
   =====================================  ======================  ======================  ======================
   Standard cells, with scan twins        10,931.7 um2            10,662.1 um2            11,021.8 um2
   SRAM outlines (LEF)                    2,856.8 um2             2,856.8 um2             2,856.8 um2
   Core area at 53 %                      26,016 um2              25,507 um2, not used    not derived
   Rows at 53 %, rounded                  534                     529, not used           not derived
   Rows                                   534                     534, fixed              534, fixed
   Core                                   180.252 x 144.180 um    180.252 x 144.180 um    180.252 x 144.180 um
   Aspect ratio                           1.250                   1.250                   1.250
   Utilization at the start               53.06 %                 52.02 %                 53.40 %
   Core margin, each side                 2.16 um                 2.16 um                 2.16 um
   Die                                    184.572 x 148.500 um    184.572 x 148.500 um    184.572 x 148.500 um
   Die area                               27,409 um2              27,409 um2              27,409 um2
   =====================================  ======================  ======================  ======================

The die meets the goal of 27,410 um2. The goal follows the netlist with the
timing unit's start line, whose estimate added 3,533 synthesized cells and
667 um2 (run r18). The cut hold's cells left the row count, and so the
outline, unchanged.

The core margin of 2.16 um is eight rows. It is also 45 pitches of M4
(0.048 um), so an SRAM placed on the south edge of the core has its M4 pins on
the M4 tracks.

SRAM placement
==============

Every SRAM has its pins on its west edge, on M4. The two instances of each
SRAM type are therefore placed as a pair: the western one mirrored (MY), with
its pins on its east edge, and the eastern one unmirrored (R0), with its pins
on its west edge. Both face one channel between them, which holds the
registers that drive and capture the SRAM pins. Pairs stand back to back, one
site (0.054 um) apart, because the M4 obstructions of two SRAMs that touch
are closer than the M4 spacing rule allows. Each row is flush with the core
edge. The floorplan script finds the SRAMs by their
master names and sorts each pair by instance name.

The channel width follows from the tap rule. A row piece shorter than 14 um
beside a macro gets no tap, and every SRAM has a keep-out of 2 um on each side
in which no row is kept. The channel is therefore at least 14 + 2 x 2 = 18 um,
rounded up to 340 sites (18.36 um). It holds about 770 um2 of rows for each
pair, against at most about 100 um2 for the 148 to 276 registers on the SRAM
pins of a pair and 65 um2 for five hold buffers on each SRAM input.

The SRAM rows below are those of release 1.0's core, which every later
release keeps.

.. table:: SRAM rows

   ===========  ==================================  ===============  ============================
   Row          Masters, west to east               Width            Place
   ===========  ==================================  ===============  ============================
   South        fakeram7_256x34, fakeram7_256x32    71.43 um         East end 26.8 um from the core's east edge
   North-east   fakeram_256x64                      51.80 um         Flush with the north and east edges
   ===========  ==================================  ===============  ============================

The 27 um left east of the south row keeps room for ``u_derot`` beside the
stream pins and gives the row piece there its taps. The north-east row is moved
down to a multiple of the M4 pitch, so its top edge stands at most 0.048 um
below the core edge. Each SRAM is fixed, and a placement blockage covers the
SRAM and its keep-out.

Pins
====

Every signal pin stands where release 1.0 put it. ``flow/prfe/pins.tcl``
places each pin on its layer with the centre and size that it has in the
abstract committed at release 1.0 (commit e302da9). The file is generated
by ``flow/pin_table.py`` and written again by ``make pin-table``, and
``make check-lef-release`` compares the built abstract with release 1.0's
(PRFE project checks, section Views). Release 2.0's abstract has the same
outline and 208 pins (run r34).

Release 1.0 placed its pins by interface. Each interface had one edge, and
the pins were assigned within the stretch of each edge given below, outside
the spans of the SRAM rows, 0.48 um apart and 4 um from the corners.
Horizontal pins are on M4 and vertical pins on M5.

.. table:: Pin placement of release 1.0

   =========  ======  ===============================================  ======================
   Edge       Pins    Ports                                            Stretch of the edge
   =========  ======  ===============================================  ======================
   West       27      ``sclk``, ``srst_n``, ``adc_*``                  20 % to 80 %
   East       66      ``m_axis_*``                                     8 % to 60 %
   North      95      ``hclk``, ``hresetn``, ``ahb_*``                 6 % to 60 %
   South      18      ``scan_*``                                       4 % to 40 %
   =========  ======  ===============================================  ======================

Each ADC capture register and each stream output register is moved beside its
pin after global placement, together with the port buffer and the inverters
between them, and is then legalized. Only buffers and inverters may stand
between such a register and its pin. The placement stage fails when a register
ends up more than 15 um from its pin, counted along x and y, and reports the
largest distance (``port_register_um``), 4.9 um in release 1.1 (run r27).
The pins lie 2.16 um outside the core.

Taps
====

Tap cells are placed every 50 um along each row, staggered by 25 um on
neighbouring rows, with a tap at each end of every row piece. A well belongs
to two rows, so along each well a tap comes every 25 um. No cell is then more
than 12.5 um from a tap along a well, or 25 um within its own row, against the
limit of 30 um.

Power grid
==========

The standard cells draw their supply from the M1 and M2 rails along the rows.
Above them the grid has straps on M8 and M9 only. Signals route on M1 to M7.
The grid is built by ``flow/prfe/pdn.tcl``.

.. table:: Grid layers

   =======  ==========  ========  ========  ==========================================================
   Layer    Direction   Width     Pitch     Use
   =======  ==========  ========  ========  ==========================================================
   M1, M2   rows        0.018 um  0.270 um  Rails on the cell supply pins
   M8       horizontal  0.080 um  6.48 um   Mesh between the M9 straps, one per net per pitch
   M9       vertical    1.600 um  6.48 um   Straps and block supply pins, VDD and VSS every 3.24 um
   =======  ==========  ========  ========  ==========================================================

The rails reach M9 in via stacks where they cross an M9 strap of their own net.
Each stack is two cuts wide, because a stack as wide as the strap would block
most M3, M5 and M7 tracks under it. The SRAM supply pins are M4 stripes across
the SRAM, and they reach M9 in stacks four cuts wide, since the layout rules
allow no M7 shape wider than 0.64 um across. Stacks the full width of the
strap broke that rule 74 times in the windows that the rule deck read. M8 runs
parallel to the rails, so an M8 strap over a rail would cut that rail off from
M9 along its whole length. Each M8 strap is therefore 0.08 um wide and centred
in a row, between two rails. The grid takes the strap offset as the strap's
centre line. A strap 0.04 um below the middle of its row left 0.055 um
between its V8 cuts and those of the rail stacks, against the V8 spacing of
0.057 um, and broke the M8 spacing there too. A wider strap needs up to
1.0 um of spacing on M8, which leaves no room for the stacks beside it.

Via stacks that reach M8 and M9 use a cut pitch of 0.114 um in both
directions. The default pitch breaks the layout rules on V8, and it breaks the
V6 spacing rule in stacks that pass M6 and M7, where 0.078 um is the least
pitch.

The kit gives M8 and M9 no resistance, so the flow sets them to the extraction
rules' values (0.0084 and 0.0089 kohm/um) before any grid analysis.

Every SRAM must be crossed by at least one strap of each net. The narrowest
SRAM is 8.36 um wide, and any 6.48 + 1.6 = 8.08 um of width holds a whole
strap of each net.

Static drop
-----------

The limit is 3 % of the supply on each rail, 21 mV at the typical 0.70 V. The
estimate below takes a full-load power of 100 mW for the whole core, which is
above what the block is expected to draw, and the platform's wire and via
resistances. The sign-off command measures the drop itself. In run r34 it
read 0.84 % on ``VDD`` and 0.78 % on ``VSS``, more than the estimate and
well inside the limit.

.. table:: Static drop estimate, each rail

   ======================================  ==================================  ==========
   Part                                    Basis                               Drop
   ======================================  ==================================  ==========
   Rail between two stacks                 1.43 uA/um, 6.48 um, 27.9 ohm/um    0.2 mV
   Rail stack, M2 to M9                    9.3 uA, 40 ohm (two cuts)           0.4 mV
   SRAM stacks, fakeram_256x64             2.6 mA, 54 or more stacks, 12 ohm   0.6 mV
   M9 straps                               Fed over their whole length         none
   Total                                                                       about 1 mV
   ======================================  ==================================  ==========

The block's drop is therefore small against its share of the limit, which
leaves the rest to the supply network above the block.

Scan
====

After the floorplan every flip-flop (DFFHQNx1 to x3) is swapped for its scan
twin (SDFHx1 to x3) of the same threshold family, and its scan enable is
joined to ``scan_en``. Both cells give only QN, so the swap keeps the logic,
and every stage of a chain inverts. A flip-flop without a twin stops the flow.

The chains are stitched by location after a first global placement by wire
length alone. Each flip-flop's domain is found by following its clock pin back
through clock gates and buffers to ``sclk`` or ``hclk``. The ``sclk``
flip-flops are sorted from west to east and cut into seven chains whose
lengths differ by at most one. The ``hclk`` flip-flops form the eighth chain.
Each chain runs north through the western half of its flip-flops and back south
through the eastern half, in bands of 10 um, so it starts and ends near the
scan pins on the south edge. A chain never ends on a synchronizer stage, since
its scan output would then follow an asynchronous input.

.. table:: Scan chains

   ========  ========  =================  ==========================  ==========================
   Chain     Clock     Ports              Flip-flops, 2.0 (run r34)   Flip-flops, 2.1 (run r38)
   ========  ========  =================  ==========================  ==========================
   0 to 6    ``sclk``  ``scan_in[0:6]``   1,959 or 1,960 each         1,985 each
   7         ``hclk``  ``scan_in[7]``     96                          108
   ========  ========  =================  ==========================  ==========================

In release 2.1 the chains also hold the spare flip-flops (section Spare
cells), 180 on ``sclk`` and 12 on ``hclk``.

The scan enable reaches the flip-flops through a buffer tree that placement
repair builds. Its size and widest fanout are reported as ``scan_en_buffers``
and ``scan_en_fanout``. The chain order is written to ``scan_chains.txt`` in
the build folder, for the scan shift simulation.

Spare cells
===========

Release 2.1 carries a spare-cell fabric, so that a fix found after the
masks are made can be made in metal and vias. The clusters are inserted by
``flow/prfe/spares.tcl`` after the first global placement, where each unit
already lies in its region, and before the scan stitch and the clock tree.
They are fixed (FIRM) and the other cells are legalized around them. The
revision tie pairs of PARAMS are placed in the same step, each pair side by
side in one row beside the loads of its bit net, and fixed.

A cluster holds the cells of a small fix, all LVT. A metal change cannot
resize a cell or change its threshold, so the drives follow release 2.0's
worst paths: its setup repair buffers long wires with BUFx4 and BUFx8 of
LVT, and its logic is mostly of the x1 and x2 sizes listed below. The
delay cell is the kit's longest, HB4xp67, 28.6 ps at FF into a light load
(LVT), so that the two of a cluster can pad a short path at FF by about
60 ps.

.. table:: Cells of one cluster

   ==========================  ======  =========================================
   Cell                        Count   Use
   ==========================  ======  =========================================
   SDFHx1 scan flip-flop       2       New state, already on a chain
   INVx4, BUFx4                2, 2    Polarity, and drive of a long wire
   HB4xp67                     2       Hold delay at FF
   NAND2x1, NOR2x1             2, 2    General logic
   AND2x2, OR2x2, XOR2x1       1 each  General logic
   AOI22x1, OAI22x1            1 each  Selects and enables
   TIEHIx1, TIELOx1            1 each  The cluster's own ties
   ==========================  ======  =========================================

The 19 cells stand in three rows about 3 um wide. Clusters within 17 um of
a flip-flop of the register unit's ``hclk`` side hold two ``hclk`` scan
flip-flops as well, in a fourth row. Every input of a spare gate is on its
cluster's tie (NOR2, OR2 and OAI22 on the tie-high, the others on the
tie-low), and every output is open. The gates and ties are marked
don't-touch, so that no repair resizes or removes them. The spare
flip-flops are not, because the tree builder must be free to connect them.

Each spare flip-flop has its data input on the tie-low, its scan enable on
``scan_en``, and its scan input and output stitched like any chain flop, so
a flip-flop taken by a fix is already scanned. Its clock is the output net
of the unit gate (``u_clkctl.u_icg_<unit>``) of the unit that holds most
cells within about 10 um of the cluster, beside that unit's leaf gates. The
tree then balances it with the unit's registers, it stops with the unit at
idle, and a path into it from a register of the unit has that unit's hold.
The ``hclk`` spares are on ``hclk``.

The clusters are placed in three steps. Each of the three SRAM pin channels
takes two, a quarter of the macro height in from either end, since the
channel's registers and hold buffers lie up to 42 um from its open end.
A staggered grid of 17 um pitch then covers the rest. A grid point outside
the core is taken in to its edge, and a point with no standard cell or pin
within 17 um is left out. Last, a cluster goes to every cell or pin still
farther than 17 um from a cluster centre. Each cluster is placed on the
free sites nearest its point. The pitch leaves 3 um for the extent of a
cluster and for the cells that the timing-driven placement moves, against
the reach bar of 20 um that the spare check holds (PRFE project checks,
section Spare cells).

.. table:: Spare fabric of release 2.1

   ===============================================  ======================
   Figure                                           Release 2.1
   ===============================================  ======================
   Clusters, of them in SRAM channels               90, 6
   Clusters with ``hclk`` spare flip-flops          6
   Spare cells                                      1,722
   Spare area                                       219.6 um2, 1.92 %
   Largest distance from a cell to a spare, any     19.0 um (tie-low)
   kind
   Largest distance from an ``hclk`` register to    11.0 um
   an ``hclk`` spare flip-flop
   ===============================================  ======================

The fabric is larger than the plan's estimate of about 50 clusters and
110 um2, which took a reach of 20 um at the cluster centres. Here the
grid's reach leaves room for the cluster's extent and for the moves of
later placement within the same bar. Starting utilization stays the
synthesized netlist's (section Core size). The spares are layout cells
like the taps and the tree, and take about one point of the placed
utilization (219.6 of about 20,800 um2 of free core).

Placement
=========

Placement runs in this order: a first global placement, the revision
pairs and spare clusters (section Spare cells), scan stitching, port
buffers, timing-driven global placement, the port registers, design repair,
detailed placement, setup repair and a final detailed placement. Placement
density is 0.62. Timing is taken at the slow corner with the functional
constraints, ideal clocks, 5 % derates and 27 ps of uncertainty on ``sclk``.
The flow stops on an unconstrained endpoint, on a constraint that matches no
object, on an illegal or unfixed SRAM and on an unconnected supply pin. The
worst paths of each clock are written to ``place.paths.rpt`` and the stage's
figures to ``place.figures``.

The placed ``sclk`` slack must not be worse than -40 ps, 5 % of the period
of 800 ps (-44 ps at release 1.2's 888.9 ps). In run r38 placement gives
+29.4 ps on ``sclk`` with 11,363.7 um2 of cells, spares included, 8.0 % of
them in SLVT. In run r34 (release 2.0) it gave +31.4 ps with 11,152.9 um2,
5.8 % in SLVT. In
release 1.1 (run r27) it gave +34.2 ps with 3.8 % in SLVT. The port registers
and the cells between them and their pins are held FIRM once the first
legalization has placed them, because setup repair once moved a stream
output register 9 um inward (run r22).

The port buffer of every output that has no port register, the AHB outputs
and the scan outputs, is moved beside its pin before repair. The timing
model of the block leaves out the net from the last cell to the pin, and on
the layout of the frozen RTL that net made the models' clock-to-output up to
41.5 ps optimistic at ``scan_out[7]`` and 8.1 ps at ``ahb_hrdata[9]``.

Clock tree
==========

``sclk`` enters on the west edge and ``hclk`` on the north edge. Each has one
tree, built after placement by ``flow/prfe/clock.tcl`` (``make cts``), with
BUFx4, BUFx8 and BUFx12f buffers, clusters of up to 20 sinks within 40 um,
and clock wires estimated on M5. The unit clock gates of ``u_clkctl`` head
the subtree of their unit, and the gates that synthesis infers sit below
them. The tree builder balances the gated branches against the free ones.
The trunk nets are routed on M5 to M7. The constraints are read again once
the tree is built, so that the port budgets count from the mean clock
arrival. Setup and then hold are repaired, both corners loaded, and the
hold repair there mends only the ends that miss (section Hold repair
margin).

Release 1.1 keeps the tree settings of release 1.0, but its inferred gates
stand higher in the tree. Synthesis shares one gate between registers whose
enables are true in the same cycles (PRFE power at low load, section Clock
gates), so 281 gates drive 44 register bits each on average, where release
1.0 had 1,742 gates, one on each bank. The tree builder therefore puts buffers
below the gates where release 1.0 hung the banks directly on them.
Release 2.0 keeps the same tree settings. The table below compares the
trees of releases 1.0 and 1.1 after the clock tree stage. Release 2.0's
tree was not counted at that stage.

.. table:: Clock trees after the clock tree stage

   ======================================  =====================  =====================
   Figure                                  Release 1.0 (run r24)  Release 1.1 (run r27)
   ======================================  =====================  =====================
   Gates, unit gates included              1,750                  289
   ``sclk`` sinks (flip-flops and SRAMs)   13,686                 13,686
   ``sclk`` buffers, of them at leaves     239, 213               998, 949
   ``sclk`` levels                         7 to 8                 7 to 8
   ``hclk`` buffers and levels             4 in 2                 8 in 3
   ======================================  =====================  =====================

The insertion delay limit of 350 ps and the skew limit of 80 ps are divided
as follows.

.. table:: Clock budget, sclk

   =============================  ==========
   Part                           Budget
   =============================  ==========
   Trunk to the unit gates        140 ps
   Unit clock gate                40 ps
   Unit subtree                   110 ps
   Leaf clock gate                40 ps
   Margin                         20 ps
   =============================  ==========

The table below follows the late clock arrival of a register of
``u_timing`` (``u_timing.sixth_4[9]``) at SS on the final layout of run r19,
against the budget, as the timer's path report on the final netlist with
its SPEF gives it. It was taken on a tree with a gate on each bank, as in
release 1.0, and was not measured again for release 1.1. There part of the
unit subtree lies below the inferred gate, so the last two parts split
differently. The whole path stays within the latest arrival of release
2.0, 270.1 ps at SS in run r34, in the clock figures below.

.. table:: Clock path of a leaf register, sclk at SS

   =============================  ==========  ==========
   Part                           Budget      Run r19
   =============================  ==========  ==========
   Trunk to the unit gate         140 ps      105.3 ps
   Unit clock gate                40 ps       30.7 ps
   Unit subtree                   110 ps      72.1 ps
   Leaf clock gate                40 ps       35.6 ps
   Total                          330 ps      244.2 ps
   =============================  ==========  ==========

The SRAM clock pins are sinks of the tree like the flip-flops. Hanging them
on the unit gate's output net instead, ahead of the subtree, was measured in
run r12. It saved 13 hold buffers on the SRAM inputs, but the SRAM pins and
their wire slowed the gate's output and with it every flip-flop of
``u_phase`` and ``u_qbuf``, and the skew at SS rose to 134 ps. The setting
``sram_clock_tap`` selects between the two. This choice was not measured
again for releases 1.1 and 2.0, which keep the SRAM clock pins on the tree.

Insertion delay and skew are measured on the final layout by
``flow/clock_check.tcl`` (``make clock-check``) at SS and FF in both modes,
each in a timer session of its own, with the final netlist, the extracted
parasitics and the mode's constraints. The insertion delay is the latest
arrival of the rising edge at any register or SRAM clock pin, derates
included. The skew is the spread of those arrivals over all sinks of the
clock. The check fails when either is over its limit, when a sink has no
clock, and when a loaded net has no parasitics. It also takes the mean
arrival at the flip-flops of each clock and fails when it is more than 8 ps
from the mean that the PRFE integration notes give for release 2.0
(section Clocks and modes), so that the level above keeps the balance that
it was given. In shift mode the cases on ``scan_en`` and ``scan_mode`` are
lifted for the measurement, because the timer passes no clock edge through a
gate whose test enable is held at 1. The check also walks each tree from its
port to the sinks and reads the slew at every pin on the way. The
constraints set no ``set_max_transition -clock_path``, so that slew is
reported and not judged.

Release 2.1 keeps release 2.0's means as its target. Its spare
flip-flops join the unit subtrees, and its placement differs from release
2.0's, so with release 2.0's tree settings a trial tree put the ``sclk``
mean 15.3 ps (SS) and 11.1 ps (FF) later than release 2.0's at the clock
tree stage, and full-load power at that stage at 30.39 mW. The root
buffer's threshold moves every arrival earlier, and larger sink clusters
move them later (PRFE runs, run r35). Release 2.1 takes an SLVT root
buffer (BUFx12f), which brought the means within 2.6 ps of release 2.0's
at the tree stage. On the final layout the ``sclk`` means are -0.9 ps
(SS) and +4.6 ps (FF) from release 2.0's, and the ``hclk`` means +7.5 and
+6.7 ps, inside the window.

Release 2.0's means were measured by the clock check on the views of run
r33 and are set in it. Releases 1.1 and 1.2 were held to release 1.0's
means instead. Release 2.0's ``sclk`` means lie within 3 ps of release
1.0's, but its ``hclk`` means are later by 12.2 ps at SS and 7.2 ps at FF,
outside the window of the earlier releases at SS. The level above therefore
balances release 2.0's clock pins anew.

The table below gives the figures of release 2.0 on the final layout.

.. table:: Clock figures on the final layout (run r34)

   ======  =====  =====================  ==========  ====================  ==========  ================
   Corner  Mode   ``sclk`` insertion     ``sclk``    ``hclk`` insertion    ``hclk``    Worst clock slew
                                         skew                              skew
   ======  =====  =====================  ==========  ====================  ==========  ================
   SS      both   242.5 to 270.1 ps      27.6 ps     88.2 to 95.3 ps       7.1 ps      61.1 ps
   FF      both   144.4 to 165.9 ps      21.5 ps     50.9 to 55.6 ps       4.7 ps      39.5 ps
   ======  =====  =====================  ==========  ====================  ==========  ================

On release 2.1's final layout (run r38) the ``sclk`` insertion is 240.3
to 269.4 ps with 29.0 ps of skew at SS and 147.5 to 166.6 ps with 19.1 ps
at FF, and the ``hclk`` insertion 96.7 to 101.8 ps at SS and 58.3 to 61.1
ps at FF.

Both modes share one tree, and the check passed at both corners in both
modes. The ``sclk`` arrivals are close to release 1.0's again (run r24:
243.7 to 270.0 ps and 26.3 ps of skew at SS). Release 1.1 spread them from
234.2 to 275.4 ps, with 41.1 ps of skew at SS (run r27). The SRAM clock pins
arrive at 252.2 to 265.2 ps at SS and 154.3 to 162.1 ps at FF, inside the
range of the flip-flops. At SS the worst clock slew, 61.1 ps, is at the
input of a leaf buffer of the tree in ``u_sync``. It is reported and not
judged. The limit of 60 ps applies to the clock pins at TT, where the
sign-off command reads 29.5 ps. The check read 16,407 clock pins, against
16,374 in release 1.1 and 17,770 in release 1.0. It prints every warning of
its timer session and fails on one that it does not list with its reason:
the kit's adders' output-to-output arc that the timer drops, and the
fillers and taps that have no timing model.

The sign-off command's clock checks pass on this layout (run r34). Its
skew is 25.1 ps, the port registers lie within a spread of 11.0 ps at SS,
against 40 ps (5 % of the period), and the clock-pin slew at TT is at most
29.5 ps, against 60 ps. In release 1.1 (run r27) the spread was 12.4 ps
and the clock-pin slew 28.5 ps.

Routing
=======

``flow/prfe/route.tcl`` (``make route``) routes the signals on M2 to M7 and
the clock trunks on M5 to M7. M8 and M9 carry only the grid. Global routing
holds back 25 % of the capacity of every layer and works off congestion in
extra rounds before any repair. Design repair, setup repair and hold repair
then run on the global routes, within an incremental global route. Setup is
repaired with 5 ps of margin. Hold repair mends only the ends that miss,
with no margin, because the wires are still estimates (section Hold repair
margin). The test pins are under case analysis in both modes, so the timer
reads no slew on the nets behind them. Their cases are lifted for the
design repair, after which the constraints are read again. The stage saves
its database after global routing (``grt``), runs the detailed router and
saves again (``route``). The figures of the routed stage come from
extracted parasitics.

The ECO stage, ``flow/prfe/eco.tcl`` (``make eco``), takes the routed
database, extracts it and repeats the design, setup and hold repair within
an incremental global route. Setup keeps its margin of 5 ps, and hold
repair buffers the ends under 4 ps. Every net whose pins, or whose cells'
masters or places, changed loses its wires, and the detailed router routes
them again. The finishing stage, ``flow/prfe/finish.tcl`` (``make
finish``), fills every gap in the rows with filler cells of its neighbours'
flavour and writes ``final.odb``, ``final.def`` and ``final.v``. Decap
cells are not used, because they can break the spacing to wires that are
already routed. The database is written before extraction, which drops the
router's patches.

The flow times the functional mode with both corners loaded, so setup
slack is that of SS and hold slack the worse of SS and FF. The table below
gives the figures of each stage of release 2.0 (run r34, whose layout equals
run r33's). Slacks up to global route are estimates, and from the routed
stage on they come from extracted parasitics.

.. table:: Stage figures (run r34)

   ==================  =========  =========  =========  ========  =======  ============
   Stage               WNS sclk   TNS sclk   Hold WNS   Overflow  Markers  Cell area
   ==================  =========  =========  =========  ========  =======  ============
   place               +31.4 ps   0          -4.9 ps                       11,152.9 um2
   cts                 +16.1 ps   0          +0.2 ps                       11,401.6 um2
   grt, before repair  +12.3 ps   0          -5.4 ps    1 edge             11,401.6 um2
   grt                 +24.8 ps   0          +0.3 ps                       11,439.6 um2
   route               +34.1 ps   0          -2.7 ps              0        11,439.6 um2
   eco                 +34.1 ps   0          +4.1 ps                       11,452.1 um2
   final               +34.1 ps   0          +4.1 ps              0        11,452.1 um2
   ==================  =========  =========  =========  ========  =======  ============

Global routing used 16.34 % of the tracks. After the extra rounds one gcell
edge on M6 stayed one track over the adjusted capacity, with free tracks
left, as in run r24. The detailed router ended with no marker. The final
layout holds 70,976 cells and 332,533 um of wire, and 10.91 % of the cells
are SLVT (5.8 % after placement). About half of them come from the setup
repair on the global routes, which took the slack from +12.3 to +24.8 ps
and the SLVT share from 5.3 % to 10.9 % (run r32, which ran the same
repairs up to that stage). With the padded hold repair of run r30 the same
setup repair stopped at +16.1 ps. Why it now reaches further was not
traced. The sign-off figures of the layout are given in the README.

Release 1.1's final layout (run r27) held 67,543 cells, 4.8 % of them SLVT,
with +21.1 ps of setup and +8.3 ps of hold in the flow. In run r24 the flow
from the synthesized netlist to the views took about 10 minutes on 8
threads.

Hold repair margin
==================

Every hold repair of the flow buffers only the ends whose hold slack is
under the margin of its stage, and brings each of them up to that margin.
Called without that limit, the router's repair pads every end that meets
hold narrowly, and not only those under the margin. At release 1.1's margin
of 5 ps it padded 1,484 ends and left 1,111 buffers after detailed routing,
against 293 in release 1.0. At 800 ps with the same call (run r30), the
repair after detailed routing found one end under its margin, at 4.8 ps,
and inserted 1,142 buffers. The table below gives the margins.

.. table:: Hold repair margins

   =========================  ==========  ==========================  ======================
   Repair                     Wires       Releases 1.0, 1.1, run r30  Release 2.0
   =========================  ==========  ==========================  ======================
   Clock tree stage           Estimated   0 ps, narrow ends padded    0 ps, misses only
   Global routes              Estimated   5 ps, narrow ends padded    0 ps, misses only
   ECO stage, after routing   Extracted   5 ps, narrow ends padded    4 ps, misses only
   =========================  ==========  ==========================  ======================

On estimated wires a margin would only buy buffers that the routed block no
longer needs, so these repairs mend real misses alone. The repair on the
routed block must leave enough slack for two differences. The first is how
much less hold slack the sign-off command reads than the flow's timer on
the same layout, since each extracts its own parasitics. The second is what
the incremental route of the repaired nets takes back after the repair.

The first was measured on the final netlist of run r32. Every ``sclk`` and
``hclk`` hold end with less than 30 ps at FF was timed twice in the flow's
timer, with the same constraints, once with the flow's extracted parasitics
and once with those that the sign-off command had extracted (13,427 ends).
The table below gives the sign-off slack minus the flow's.

.. table:: Hold slack at FF, sign-off minus flow, run r32

   ==================  ==========
   Statistic           Difference
   ==================  ==========
   Median              -0.44 ps
   1st percentile      -1.7 ps
   0.1th percentile    -2.8 ps
   Worst               -3.5 ps
   Best                +3.2 ps
   ==================  ==========

The worst end is the scan input of ``u_derot.slot[3]``. The ends that lose
most are scan inputs of ``u_derot`` and the data and write enable inputs of
the forward SRAMs of ``u_phase``. The incremental route after the repair
took another 0.5 ps from the path that failed in run r32. The margin is the
sum, 3.5 + 0.5 = 4 ps, and is set as ``eco_hold_margin``.

Run r32 tried 2 ps. The sign-off command then failed hold at FF in both
modes on one end, the chip enable input (``ce_in``) of
``u_qbuf.u_sym_ram1``, by 0.09 ps, where the flow's timer read +1.5 ps on
the same path. With 4 ps (runs r33 and r34) the flow's timer ends at +4.1 ps
and the sign-off command at +2.5 ps at FF, 1.6 ps apart and within the 3.5
ps that the margin allows. A layout on which the two timers differ by more
would show it first at sign-off.

The table below gives the hold buffers that each repair inserted.

.. table:: Hold buffers by repair

   =========================  ===========  ===========  ===========  ===========
   Repair                     Release 1.0  Release 1.1  800 ps,      Release 2.0
                              (run r24)    (run r27)    padded       (run r34)
                                                        (run r30)
   =========================  ===========  ===========  ===========  ===========
   Clock tree stage           not counted  not counted  769          429
   Global routes              not counted  not counted  1,231        91
   After detailed routing     293          1,111        1,142        170
   All                                                  3,142        690
   =========================  ===========  ===========  ===========  ===========

Run r30 is release 1.2's RTL at 800 ps with release 1.2's flow. With the
repair of misses the final flow slack for setup rose from +21.1 ps (run
r30) to +34.1 ps, and the sign-off command's from +26.1 to +39.2 ps at SS.

GDS and views
=============

``flow/gds.py`` (``make gds``) streams ``final.def`` into ``final.gds`` with
KLayout, the platform's layer map and the kit's cell layouts. The SRAMs have
no layout in the kit and stay empty cells, which the sign-off checks treat as
black boxes. The DEF reader puts the block pins on the pin datatype alone
(251), so each pin shape is also copied to the drawn metal (datatype 0) of
its layer, where the wires that end on it are traced.

``flow/prfe/views.tcl`` (``make views``) writes the hand-off views to
``build/prfe/views/``. Each timing model is written in a session that loads
one corner alone, from a copy of the functional constraints without
``set_driving_cell``. With both corners loaded the fast model would take the
slow corner's clock-to-output, and a driving cell would add the slow port
buffer's delay to every arc.

.. table:: Hand-off views

   ====================  =====================================================
   File                  Content
   ====================  =====================================================
   ``prfe.lef``          Abstract of the block
   ``prfe.ss.lib``       Timing model at SS, 0.63 V, 100 C, functional mode
   ``prfe.ff.lib``       Timing model at FF, 0.77 V, 0 C, functional mode
   ``prfe.v``            Final netlist
   ``prfe.ss.spef``      Extracted parasitics
   ``prfe.ff.spef``      Extracted parasitics
   ``prfe.func.sdc``     Functional constraints as the timer holds them
   ``prfe.shift.sdc``    Shift-mode constraints as the timer holds them
   ====================  =====================================================

``make views-commit`` copies the LEF and the two Liberty models to
``views/``, where they are committed. Each opens with a line that says that
it is generated by ``make views``, and the sign-off command compares the
committed files with those just built. ``make check-views`` holds the
models' port timing to flat timing of the same netlist and SPEF, and the
LEF's pins to the plan (PRFE project checks, section Views). The committed
views are release 2.0's, copied from run r33, and run r34 rebuilt them
unchanged from a clean checkout.

The platform has one set of extraction rules, so both SPEF files hold the
same parasitics, and neither the flow nor the views time the fast corner
with minimum RC. The sign-off command extracts its own corners.

Checks
======

``make check-floorplan`` holds the floorplan and placed databases and the
flow's settings to the targets below. Each failure is printed, and the check
exits with an error.

.. table:: Floorplan and scan targets

   ===========================  ================================================================
   Target                       Rule
   ===========================  ================================================================
   Core                         534 rows of 3,338 sites, in the settings and in the database
   Outline                      Core aspect ratio 1.25 within 0.01, wider than high
   Utilization at the start     At most 53.5 %, standard cells and SRAM outlines
   SRAM keep-out                At least 2 um, free of rows and cells
   SRAM rows                    Flush with a core edge within 0.3 um; pins facing 18 um or more
   SRAM orientation             R0 or MY
   Pin sides                    Each port on its interface's edge, on M1 to M7
   Chains                       Seven on ``sclk`` within 5 % of each other, one on ``hclk``
   Chain ends                   No chain crosses a domain or ends on a synchronizer's first stage
   Layers                       Signals on M1 to M7, supply wires on M1, M2, M8 and M9
   ===========================  ================================================================

Release 1.0 was held to a starting utilization of 53 % within 0.5 points,
because its core was derived from the netlist. The core is now fixed, so a
smaller netlist starts lower and passes, and one that starts over 53.5 %
needs a new outline and fails. In run r34 the floorplan and placement
checks passed with release 2.0's netlist on the core of 534 rows of 3,338
sites, at 53.40 % at the start, 0.10 point under the bar. Release 1.1 started
at 52.02 % (run r27).
