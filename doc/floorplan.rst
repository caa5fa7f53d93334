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

The block is one flat level, ``prfe``, with its core 1.25 times as wide as it
is high. Units are placed along the data flow from west to east: ``u_ddc``
beside the ADC pins on the west edge, ``u_rrc`` west of centre, ``u_timing``
and ``u_sync`` in the centre and ``u_derot`` beside the stream pins on the
east edge. ``u_regs`` lies under the AHB pins on the north edge. The four phase
SRAMs of ``u_phase`` form a row along the south edge, and the two symbol SRAMs
of ``u_qbuf`` a row in the north-east corner. The scan pins are on the south
edge, west of the SRAM row.

Units are not fenced. The pins, the SRAM rows and timing-driven placement pull
each unit to its place, and the placement stage writes each unit's centroid
(``place.units.rpt``) so that the order can be compared with the data flow.

The layout scripts are in ``flow/``. The block's settings are in
``flow/prfe/setup.tcl``, grouped by stage, and each figure below that the flow
uses is set there once. Every stage is run by ``make`` (``floorplan``,
``place``, ``cts``) and saves its database as ODB and DEF, and its netlist, in
``build/prfe/``. A stage is run again only when the content of its inputs
changes.

Core size
=========

The core area follows from the synthesized netlist. Every flip-flop is counted as
its scan twin, because the swap to scan flip-flops comes after the floorplan,
and every SRAM is counted by its LEF outline. The sum is divided by the
starting utilization of 53 %, and the height is rounded to whole rows (0.270
um) and the width to whole sites (0.054 um). The floorplan script computes
these figures by query on each run, so the core follows the netlist.

The table below gives the figures for the netlist of 68,309 cells and 13,743
flip-flops.

.. table:: Core size

   =====================================  ===============
   Quantity                               Value
   =====================================  ===============
   Standard cells, with scan twins        11,471.5 um2
   SRAM outlines (LEF)                     2,856.8 um2
   Target core area at 53 %               27,035 um2
   Rows                                   545
   Core                                   183.924 x 147.150 um
   Aspect ratio                           1.250
   Utilization at the start               52.94 %
   Core margin, each side                 2.16 um
   Die                                    188.244 x 151.470 um
   =====================================  ===============

The core margin of 2.16 um is eight rows. It is also 45 pitches of M4
(0.048 um), so an SRAM placed on the south edge of the core has its M4 pins on
the M4 tracks.

SRAM placement
==============

Every SRAM has its pins on its west edge, on M4. The two instances of each
SRAM type are therefore placed as a pair: the western one mirrored (MY), with
its pins on its east edge, and the eastern one unmirrored (R0), with its pins
on its west edge. Both face one channel between them, which holds the
registers that drive and capture the SRAM pins. Pairs stand back to back, and
each row is flush with the core edge. The floorplan script finds the SRAMs by their
master names and sorts each pair by instance name.

The channel width follows from the tap rule. A row piece shorter than 14 um
beside a macro gets no tap, and every SRAM has a keep-out of 2 um on each side
in which no row is kept. The channel is therefore at least 14 + 2 x 2 = 18 um,
rounded up to 340 sites (18.36 um). It holds about 770 um2 of rows for each
pair, against at most about 100 um2 for the 148 to 276 registers on the SRAM
pins of a pair and 65 um2 for five hold buffers on each SRAM input.

The SRAM rows are listed below for the current core.

.. table:: SRAM rows

   ===========  ==================================  ===============  ============================
   Row          Masters, west to east               Width            Place
   ===========  ==================================  ===============  ============================
   South        fakeram7_256x34, fakeram7_256x32    71.30 um         East end 27 um from the core's east edge
   North-east   fakeram_256x64                      51.80 um         Flush with the north and east edges
   ===========  ==================================  ===============  ============================

The 27 um left east of the south row keeps room for ``u_derot`` beside the
stream pins and gives the row piece there its taps. The north-east row is moved
down to a multiple of the M4 pitch, so its top edge stands at most 0.048 um
below the core edge. Each SRAM is fixed, and a placement blockage covers the
SRAM and its keep-out.

Pins
====

Each interface has one edge. place_pins assigns the pins within the stretch of
each edge given below, leaves out the spans of the SRAM rows, and keeps pins
0.48 um apart and 4 um from the corners. Horizontal pins are on M4 and
vertical pins on M5.

.. table:: Pin placement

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
largest distance (``port_register_um``). The pins lie 2.16 um outside the core.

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
the SRAM, and they reach M9 in stacks the full width of the strap. M8 runs
parallel to the rails, so an M8 strap over a rail would cut that rail off from
M9 along its whole length. Each M8 strap is therefore 0.08 um wide and centred
in a row, between two rails. A wider strap needs up to 1.0 um of spacing on
M8, which leaves no room for the stacks beside it.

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
resistances. It was not measured. The sign-off static drop check measures
it.

.. table:: Static drop estimate, each rail

   ======================================  ==================================  ==========
   Part                                    Basis                               Drop
   ======================================  ==================================  ==========
   Rail between two stacks                 1.43 uA/um, 6.48 um, 27.9 ohm/um    0.2 mV
   Rail stack, M2 to M9                    9.3 uA, 40 ohm (two cuts)           0.4 mV
   SRAM stacks, fakeram_256x64             2.6 mA, 54 or more stacks, 3.3 ohm  0.2 mV
   M9 straps                               Fed over their whole length         none
   Total                                                                       under 1 mV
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

   ========  ========  =================  ==========================
   Chain     Clock     Ports              Flip-flops (68,309 cells)
   ========  ========  =================  ==========================
   0 to 6    ``sclk``  ``scan_in[0:6]``   1,949 to 1,950 each
   7         ``hclk``  ``scan_in[7]``     96
   ========  ========  =================  ==========================

The scan enable reaches the flip-flops through a buffer tree that placement
repair builds. Its size and widest fanout are reported as ``scan_en_buffers``
and ``scan_en_fanout``. The chain order is written to ``scan_chains.txt`` in
the build folder, for the scan shift simulation.

Placement
=========

Placement runs in this order: a first global placement, scan stitching, port
buffers, timing-driven global placement, the port registers, design repair,
detailed placement, setup repair and a final detailed placement. Placement
density is 0.62. Timing is taken at the slow corner with the functional
constraints, ideal clocks, 5 % derates and 27 ps of uncertainty on ``sclk``.
The flow stops on an unconstrained endpoint, on a constraint that matches no
object, on an illegal or unfixed SRAM and on an unconnected supply pin. The
worst paths of each clock are written to ``place.paths.rpt`` and the stage's
figures to ``place.figures``.

The placed ``sclk`` slack must not be worse than -44 ps, 5 % of the period.
On the netlist of 68,309 cells placement gives +31.1 ps on ``sclk`` and
+879 ps on ``hclk``, at 53.8 % utilization with 3.7 % of the cells in SLVT.

Clock tree
==========

``sclk`` enters on the west edge and ``hclk`` on the north edge. Each has one
tree, built after placement by ``flow/prfe/clock.tcl`` (``make cts``), with
BUFx4 to BUFx12f buffers, clusters of up to 20 sinks within 40 um, and clock
wires estimated on M5. The unit clock gates of ``u_clkctl`` and the leaf
gates that synthesis infers lie inside the tree, which balances the gated
branches against the free ones. The constraints are read again once the tree
is built, so that the port budgets count from the mean clock arrival. Setup and
then hold are repaired, both corners loaded.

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

On the netlist of 68,309 cells the first tree has these figures, estimated on
placement parasitics before routing.

.. table:: First clock tree

   ==========  =======  ==================  =========  ======================  =====================
   Clock       Sinks    Insertion delay     Skew       Setup slack, SS         Hold slack, SS and FF
   ==========  =======  ==================  =========  ======================  =====================
   ``sclk``    13,653   248 to 267 ps       20 ps      15.7 ps                 2.1 ps
   ``hclk``    96       87 to 91 ps         4 ps       867 ps                  1.1 ps
   ==========  =======  ==================  =========  ======================  =====================

The SRAM clock pins are on the ``sclk`` tree like the flip-flops. Whether
tapping them early saves the hold buffers on the SRAM inputs has not been
tried.

Checks
======

``make check-floorplan`` holds the floorplan and placed databases and the
flow's settings to the targets below. Each failure is printed, and the check
exits with an error.

.. table:: Floorplan and scan targets

   ===========================  ================================================================
   Target                       Rule
   ===========================  ================================================================
   Utilization at the start     53 % within 0.5 points, standard cells and SRAM outlines
   Outline                      Core aspect ratio 1.25 within 0.01, wider than high
   SRAM keep-out                At least 2 um, free of rows and cells
   SRAM rows                    Flush with a core edge within 0.3 um; pins facing 18 um or more
   SRAM orientation             R0 or MY
   Pin sides                    Each port on its interface's edge, on M1 to M7
   Chains                       Seven on ``sclk`` within 5 % of each other, one on ``hclk``
   Chain ends                   No chain crosses a domain or ends on a synchronizer's first stage
   Layers                       Signals on M1 to M7, supply wires on M1, M2, M8 and M9
   ===========================  ================================================================
