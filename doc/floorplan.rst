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

The block is built in two outlines from one netlist. Release 2.1 keeps
the outline, pins and SRAM places of release 1.0, so that it drops into
the place of the earlier releases. Release 2.2 is a compact derivative of
release 2.1 for products whose die has no room for that outline. It has
release 2.1's RTL, synthesized netlist, function and 1.25 GHz grade, and
differs in floorplan, pins, layout and views alone. Its core is derived
again at 60 % starting utilization, and its die is 11 % smaller. Both
outlines keep the aspect ratio, the interfaces' edges and the order of the
units described here. The derivative is not a drop-in for release 2.1,
because its outline, pin places and mean clock arrivals are its own (PRFE
integration notes, section Compact derivative).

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

The routed layout of release 2.3 (run r42) is shown below, with the SRAMs
light green. A picture of the placed cells in the colour of each unit,
with the spare cells, is in the README. Release 2.3 places ``u_timing``
in the north-west, ``u_ddc`` in the west, ``u_rrc`` in the south-west,
``u_sync`` in the centre and ``u_phase`` and ``u_derot`` in the east.
Release 2.1's placement differs
from release 1.1's order above: ``u_ddc`` lies in the north-west,
``u_rrc`` in the west, ``u_timing`` in the south-west, ``u_sync`` in the
centre and north, and ``u_phase`` and ``u_derot`` in the east and
south-east. The derivative's placement (run r39) follows release 1.1's
order again, with ``u_ddc`` in the north-west (16.4, 98.3 um), ``u_rrc``
along the north (52.6, 110.3 um), ``u_timing`` in the south-west (42.0,
36.8 um), ``u_sync`` in the centre (110.2, 80.0 um) and ``u_phase`` and
``u_derot`` in the south-east (139.1, 42.3 and 142.3, 50.1 um).

.. image:: images/prfe_routed.png
   :width: 480px
   :alt: Routed layout of run r42

The layout scripts are in ``flow/``, and both builds run the same
scripts. The settings that the builds share are in
``flow/prfe/setup.tcl``, grouped by stage, and each figure below that the
flow uses is set there once. The settings that differ are the starting
utilization, the core, the pin script with its stretches, and the
placement density. They stand in ``flow/prfe/standard.tcl`` for release
2.1 and in ``flow/prfe/compact.tcl`` for the derivative, and
``setup.tcl`` reads the file of the build that ``make`` names. Every stage
is run by ``make`` (``floorplan``, ``place``, ``cts``, ``route``, ``eco``,
``finish``) and saves its database as ODB and DEF, and its netlist, in the
build folder. A stage is run again only when the content of its inputs
changes. ``make VARIANT=compact`` runs any target for the derivative, as
does ``make compact-`` followed by the target's name.

The two builds share no file that either of them writes. The table below
gives the files and folders of each.

.. table:: Files of the two builds

   ==============================  ===============================  ====================================
   Item                            Release 2.1                      Release 2.2, compact
   ==============================  ===============================  ====================================
   Settings                        ``flow/prfe/standard.tcl``       ``flow/prfe/compact.tcl``
   Make call                       ``make signoff``                 ``make compact-signoff``
   Build folder                    ``build/prfe/``                  ``build/prfe_compact/``
   Committed LEF and Liberty       ``views/``                       ``views/compact/``
   Sign-off configuration          ``signoff/prfe.toml``            ``signoff/prfe_compact.toml``
   Metal change folder             ``build/prfe_metal/``            ``build/prfe_compact_metal/``
   Metal change configuration      ``signoff/prfe_metal.toml``      ``signoff/prfe_compact_metal.toml``
   ==============================  ===============================  ====================================

Core size
=========

Release 2.1's core is 534 rows of 3,338 sites, the core of release 1.0,
which its settings ``core_rows`` and ``core_sites`` fix. Release 1.0
derived it from its synthesized netlist. Every flip-flop was counted as its
scan twin, because the swap to scan flip-flops comes after the floorplan,
and every SRAM by its LEF outline. The sum was divided by the starting
utilization of 53 %, the height was taken at the aspect ratio of 1.25 and
rounded to whole rows (0.270 um), and the width was rounded to whole sites
(0.054 um).

Releases 1.1 to 2.1 must drop into the place of release 1.0, so their
outline, pins and SRAM rows may not move, and their core is not derived
again. Release 1.1's netlist is smaller, and the same rule would have given
it a core of 529 rows. It starts at 52.02 % on the fixed core. The
floorplan script still applies the rule on every run and prints the rows
and sites that it gives, with the cell area, the SRAM area and the
utilization. Release 2.1's netlist starts at 53.33 % on the fixed core
(run r38).

Release 2.0 is synthesized at 800 ps, where synthesis upsizes the cones that
met 888.9 ps with little slack. Its synthesized area is 12,809.8 um2,
against 12,494.2 um2 for release 1.2's netlist at 888.9 ps, so it grew by
315.6 um2 (run r30). The plan left about 340 um2 of growth before the start
would exceed the floorplan check's bar of 53.5 % (design review G3). The
netlist starts at 53.40 % on the fixed core (run r34).

The derivative of release 2.2 took the core that the rule gives at 60 %,
and release 2.4 keeps that core in its settings (503 rows of 3,144 sites),
so that its outline and pins stay release 2.2's. Its netlist is
release 2.1's, whose standard cells take 11,002.1 um2 with their scan twins
and whose SRAM outlines take 2,856.8 um2. The sum of 13,858.9 um2 needs
23,098 um2 of core at 60 %. At 1.25:1 the height is the square root of
23,098 / 1.25, 135.93 um or 503.45 rows, which rounds to 503 rows
(135.810 um). The width is then 1.25 x 135.810 = 169.76 um or 3,143.75
sites, which rounds to 3,144 sites (169.776 um). The core starts at
60.11 %. With release 1.0's margin of 2.16 um on each side the die is
174.096 x 140.130 um, 24,396.1 um2. That is 11.0 % less than release 2.1's
27,409 um2 and within the derivative's die limit of 24,500 um2
(``die_area_um2`` in its sign-off limits).

The table below gives the figures of four layouts. Release 2.0's cell area
is taken back from its starting utilization. The synthesized netlist has
68,152 cells and 13,811 flip-flops in run r34, as the sign-off command
counts them, 62,551 and 13,776 in run r27, and 63,527 and 13,776 in run
r24.

.. table:: Core size

   =====================================  ======================  ======================  ======================  ============================
   Quantity                               Release 1.0 (run r24)   Release 1.1 (run r27)   Release 2.0 (run r34)   Release 2.2, compact
                                                                                                                  (run r39)
   =====================================  ======================  ======================  ======================  ============================
   Standard cells, with scan twins        10,931.7 um2            10,662.1 um2            11,021.8 um2            11,002.1 um2
   SRAM outlines (LEF)                    2,856.8 um2             2,856.8 um2             2,856.8 um2             2,856.8 um2
   Starting utilization of the rule       53 %                    53 %                    53 %                    60 %
   Core area by the rule                  26,016 um2              25,507 um2, not used    not derived             23,098 um2
   Rows by the rule, rounded              534                     529, not used           not derived             503
   Rows                                   534                     534, fixed              534, fixed              503, derived
   Sites in a row                         3,338                   3,338, fixed            3,338, fixed            3,144, derived
   Core                                   180.252 x 144.180 um    180.252 x 144.180 um    180.252 x 144.180 um    169.776 x 135.810 um
   Aspect ratio                           1.250                   1.250                   1.250                   1.250
   Utilization at the start               53.06 %                 52.02 %                 53.40 %                 60.11 %
   Core margin, each side                 2.16 um                 2.16 um                 2.16 um                 2.16 um
   Die                                    184.572 x 148.500 um    184.572 x 148.500 um    184.572 x 148.500 um    174.096 x 140.130 um
   Die area                               27,409 um2              27,409 um2              27,409 um2              24,396 um2
   =====================================  ======================  ======================  ======================  ============================

The die of release 1.0's outline meets the goal of 27,410 um2. The goal
follows the netlist with the timing unit's start line, whose estimate added
3,533 synthesized cells and 667 um2 (run r18). The cut hold's cells left
the row count, and so the outline, unchanged.

The derivative's core is 11.3 % smaller than release 2.1's, 23,057
against 25,989 um2, for the same netlist. Its cells and SRAM outlines
fill 61.5 % of the core after placement, with the spares and taps, and
62.7 % in the final layout, with the clock tree and the repair buffers as
well (run r39). Release 2.1 fills 54.7 % and 55.8 % (run r38). Section
What limits the outline gives the figures that this density moves.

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

Releases 1.1 to 2.1 keep the SRAM rows of release 1.0's core. The
derivative places its rows by the same rules on its own core. The floorplan
script takes every place from the core edges, so no coordinate is carried
over from release 2.1. The table below gives the rows of both builds.

.. table:: SRAM rows

   ===========  ==================================  ===============  ============================
   Row          Masters, west to east               Width            Place
   ===========  ==================================  ===============  ============================
   South        fakeram7_256x34, fakeram7_256x32    71.43 um         East end 26.85 um from the core's east edge
   North-east   fakeram_256x64                      51.80 um         Flush with the north and east edges
   ===========  ==================================  ===============  ============================

The 27 um left east of the south row keeps room for ``u_derot`` beside the
stream pins and gives the row piece there its taps. The north-east row is moved
down to a multiple of the M4 pitch, so its top edge stands at most 0.048 um
below the core edge. Each SRAM is fixed, and a placement blockage covers the
SRAM and its keep-out.

The table below gives the lower left corner of each SRAM outline in die
coordinates. Every SRAM is 42 um high.

.. table:: SRAM places

   ===================================  =================  =============  =======================  =====================
   Instance                             Master             Orientation    Release 2.1 (run r38)    Release 2.2 (run r39)
   ===================================  =================  =============  =======================  =====================
   ``u_phase.u_fwd_ram0.u_macro``       fakeram7_256x34    MY             84.132, 2.160 um         73.656, 2.160 um
   ``u_phase.u_fwd_ram1.u_macro``       fakeram7_256x34    R0             111.456, 2.160 um        100.980, 2.160 um
   ``u_phase.u_smooth_ram0.u_macro``    fakeram7_256x32    MY             120.474, 2.160 um        109.998, 2.160 um
   ``u_phase.u_smooth_ram1.u_macro``    fakeram7_256x32    R0             147.204, 2.160 um        136.728, 2.160 um
   ``u_qbuf.u_sym_ram0.u_macro``        fakeram_256x64     MY             130.518, 104.304 um      120.042, 95.952 um
   ``u_qbuf.u_sym_ram1.u_macro``        fakeram_256x64     R0             165.618, 104.304 um      155.142, 95.952 um
   ===================================  =================  =============  =======================  =====================

In the derivative the south row spans x = 73.656 to 145.088 um, and its
east end stands 26.85 um from the core's east edge at 171.936 um, as in
release 2.1. The north-east row spans x = 120.042 to 171.862 um and
y = 95.952 to 137.952 um, 0.018 um below the core's top edge. In release
2.1 the rows span x = 84.132 to 155.564 um (south) and x = 130.518 to
182.338 um with y = 104.304 to 146.304 um (north-east).

Pins
====

Release 1.0 placed its pins by interface. Each interface had one edge, and
the pins were assigned within the stretch of each edge given below, outside
the spans of the SRAM rows, 0.48 um apart and 4 um from the corners.
Horizontal pins are on M4 and vertical pins on M5. The stretches are
fractions of the die edge from its west or south end.

.. table:: Pin placement of release 1.0

   =========  ======  ===============================================  ======================
   Edge       Pins    Ports                                            Stretch of the edge
   =========  ======  ===============================================  ======================
   West       27      ``sclk``, ``srst_n``, ``adc_*``                  20 % to 80 %
   East       66      ``m_axis_*``                                     8 % to 60 %
   North      95      ``hclk``, ``hresetn``, ``ahb_*``                 6 % to 60 %
   South      18      ``scan_*``                                       4 % to 40 %
   =========  ======  ===============================================  ======================

In release 2.1 every signal pin stands where release 1.0 put it.
``flow/prfe/pins.tcl`` places each pin on its layer with the centre and
size that it has in the abstract committed at release 1.0 (commit
e302da9). The file is generated by ``flow/pin_table.py`` and written again
by ``make pin-table``, and ``make check-lef-release`` compares the built
abstract with release 1.0's (PRFE project checks, section Views). Release
2.0's abstract has the same outline and 208 pins (run r34), 206 signal
pins and the two supplies, whose pins are the M9 straps.

Each ADC capture register and each stream output register is moved beside its
pin after global placement, together with the port buffer and the inverters
between them, and is then legalized. Only buffers and inverters may stand
between such a register and its pin. The placement stage fails when a register
ends up more than 15 um from its pin, counted along x and y, and reports the
largest distance (``port_register_um``), 4.9 um in release 1.1 (run r27)
and 6.1 um in the derivative (run r39, ``m_axis_tdata[61]``).
The pins lie 2.16 um outside the core.

Pins of the derivative
----------------------

Release 1.0's pins at their fixed places lie outside the derivative's die.
Its north pins stand at y = 148.458 um and its east pins at x = 184.53 um,
beyond the derivative's edges at 140.130 and 174.096 um. Release 1.0's
order along each edge came from the pin placer and not from bus order, so
it cannot be derived again and is kept as it is. ``make pin-table`` also
writes ``flow/prfe/pin_order.tcl`` from release 1.0's abstract, with each
edge's pins in their order along the edge, and the derivative's pin
script, ``flow/prfe/pins_stretched.tcl``, places them from it.

The derivative keeps each pin on its interface's edge and layer, with
release 1.0's size, within the same stretch of the shorter edge. Each pin
keeps the share of the stretch that it had in release 1.0 and is put on
the nearest slot of release 1.0's grid, 0.204 + k x 0.48 um from the edge's
west or south end, but at least one slot past the pin before it. Pins that
this pushes past the end of the stretch are pushed back from that end. The
order along each edge is then release 1.0's, and neighbours stand at least
0.48 um apart. The table below gives the pins of the derivative as the pin
plan check reads them from its abstract (run r39). Places are the pin
centres, counted from the edge's south end (west and east) or west end
(north and south).

.. table:: Pins of the derivative (run r39)

   =====  ======  =====  ===================================  ======================  ======================
   Edge   Layer   Pins   Ports                                Stretch                 Pins
   =====  ======  =====  ===================================  ======================  ======================
   West   M4      27     ``sclk``, ``srst_n``, ``adc_*``      28.026 to 112.104 um    82.284 to 112.044 um
   East   M4      66     ``m_axis_*``                         11.210 to 84.078 um     18.924 to 82.764 um
   North  M5      95     ``hclk``, ``hresetn``, ``ahb_*``     10.446 to 104.458 um    10.764 to 93.324 um
   South  M5      18     ``scan_*``                           6.964 to 69.638 um      7.404 to 69.324 um
   =====  ======  =====  ===================================  ======================  ======================

The 206 signal pins lie inside the die, each on its edge and stretch. The
supply pins are the M9 straps, 26 of ``VDD`` and 26 of ``VSS`` over the
narrower die, against 28 of each in release 2.1. The pin plan check holds
the built abstract and the placed DEF to these rules, and the abstract
check holds the derivative's abstract to the one committed for it (PRFE
project checks, section Views).

Taps
====

Tap cells are placed every 50 um along each row, staggered by 25 um on
neighbouring rows, with a tap at each end of every row piece. A well belongs
to two rows, so along each well a tap comes every 25 um. No cell is then more
than 12.5 um from a tap along a well, or 25 um within its own row, against the
limit of 30 um.

The derivative follows the same rule on its own rows. It has 1,028 taps
along the rows and 2,312 at the ends of the row pieces, 3,340 in all,
against 3,765 in release 2.1 (runs r39 and r38).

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

The derivative's grid has the same layers, widths and pitches, so the
same argument holds for every SRAM in its new place. Its narrower die
holds 26 M9 straps of each net.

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

   ========  ==========  ==================  ===========================  ===========================  =========================
   Chain     Clock       Ports               Flip-flops, 2.0 (run r34)    Flip-flops, 2.1 (run r38)    Flip-flops, 2.2 (run r39)
   ========  ==========  ==================  ===========================  ===========================  =========================
   0 to 6    ``sclk``    ``scan_in[0:6]``    1,959 or 1,960 each          1,985 each                   1,983 or 1,984 each
   7         ``hclk``    ``scan_in[7]``      96                           108                          104
   ========  ==========  ==================  ===========================  ===========================  =========================

In releases 2.1 and 2.2 the chains also hold the spare flip-flops
(section Spare cells), 180 on ``sclk`` and 12 on ``hclk`` in release 2.1
and 172 and 8 in the derivative.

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
an ungated flip-flop of the register unit's ``hclk`` side, and those of the
last placement step below, hold two ``hclk`` scan flip-flops as well, in a
fourth row. Every input of a spare gate is on its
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

The clusters are placed in four steps. Each of the three SRAM pin channels
takes two, a quarter of the macro height in from either end, since the
channel's registers and hold buffers lie up to 42 um from its open end.
A staggered grid of 17 um pitch then covers the rest. A grid point outside
the core is taken in to its edge, and a point with no standard cell or pin
within 17 um is left out. Next, a cluster goes to every cell or pin still
farther than 17 um from a cluster centre. Each cluster is placed on the
free sites nearest its point. The pitch leaves 3 um for the extent of a
cluster and for the cells that the timing-driven placement moves, against
the reach bar of 20 um that the spare check holds (PRFE project checks,
section Spare cells).

Last, ``hclk`` is followed through the clock gates to every register of
``u_regs``, and each register still farther than 17 um from every
``hclk`` spare flip-flop gets a cluster of its own with ``hclk`` spare
flip-flops, the farthest first. The earlier steps measure only from the
ungated ``hclk`` flip-flops. In the derivative these lie at the west end of
the host interface, and its first layout of run r39 failed the spare check
on a register behind a clock gate at the east end
(``u_regs.u_host.xfer_wdata[31]``, 22.9 um from the nearest ``hclk``
spare flip-flop). The last step adds one cluster to the derivative and none
to release 2.1, whose placed layout is unchanged from run r38.

The table below gives the fabric of both builds.

.. table:: Spare fabric

   ============================================  =======================  =====================
   Figure                                        Release 2.1 (run r38)    Release 2.2 (run r39)
   ============================================  =======================  =====================
   Clusters                                      90                       86
   Clusters in SRAM channels                     6                        6
   Clusters with ``hclk`` spare flip-flops       6                        4
   Spare cells                                   1,722                    1,642
   Spare area, share of the standard cells       219.6 um2, 1.92 %        208.6 um2, 1.83 %
   Largest distance to a spare of any kind       19.0 um (tie-low)        17.3 um (tie-high)
   Largest distance to an ``hclk`` spare flop    11.0 um                  10.6 um
   ============================================  =======================  =====================

The distances are taken from every standard cell, and in the last row from
the ``hclk`` registers alone. The share is of the standard-cell area that the
spare check counts, 11,386.4 um2 in the derivative. The derivative keeps
the pitch of 17 um, so its smaller core holds fewer clusters.

The fabric is larger than the plan's estimate of about 50 clusters and
110 um2, which took a reach of 20 um at the cluster centres. Here the
grid's reach leaves room for the cluster's extent and for the moves of
later placement within the same bar. Starting utilization stays the
synthesized netlist's (section Core size). The spares are layout cells
like the taps and the tree, and take about one point of the placed
utilization (219.6 of about 20,800 um2 of free core in release 2.1).

Placement
=========

Placement runs in this order: a first global placement, the revision pairs
and spare clusters (section Spare cells), scan stitching, port buffers,
timing-driven global placement, the port registers, design repair, detailed
placement, setup repair and a final detailed placement. The placement
density is 0.62 in release 2.1 and 0.70 in the derivative (section
Placement density). Timing is taken at the slow corner with the functional
constraints, ideal clocks, 5 % derates and 27 ps of uncertainty on
``sclk``. The flow stops on an unconstrained endpoint, on a constraint that
matches no object, on an illegal or unfixed SRAM and on an unconnected
supply pin. The worst paths of each clock are written to
``place.paths.rpt`` and the stage's figures to ``place.figures``.

The placed ``sclk`` slack must not be worse than -40 ps, 5 % of the period
of 800 ps (-44 ps at release 1.2's 888.9 ps). In run r38 placement gives
+29.4 ps on ``sclk`` with 11,363.7 um2 of cells, spares included, 8.0 % of
them in SLVT. In the derivative (run r39) it gives +27.3 ps with
11,334.2 um2 of cells, 7.0 % of them in SLVT. In run r34 (release 2.0) it
gave +31.4 ps with 11,152.9 um2, 5.8 % in SLVT. In release 1.1 (run r27)
it gave +34.2 ps with 3.8 % in SLVT. The port registers
and the cells between them and their pins are held FIRM once the first
legalization has placed them, because setup repair once moved a stream
output register 9 um inward (run r22).

The port buffer of every output that has no port register, the AHB outputs
and the scan outputs, is moved beside its pin before repair. The timing
model of the block leaves out the net from the last cell to the pin, and on
the layout of the frozen RTL that net made the models' clock-to-output up to
41.5 ps optimistic at ``scan_out[7]`` and 8.1 ps at ``ahb_hrdata[9]``.

Placement density
-----------------

The density setting is the target that the global placer spreads the
cells to. The placer raises a target below the uniform density, the cell
area over the free area, to that density on its own, so a setting only
takes effect above it. Each build's setting therefore keeps the same
headroom over its own uniform density. The placer reports the uniform
density of release 2.1's timing-driven placement as 0.5045, and its
setting of 0.62 stands 11.55 points above it. The derivative's denser core
gives 0.5748 at the first placement and 0.5818 at the timing-driven one,
and its setting of 0.70 stands 11.8 points above the latter. The density and
the first routes' overflow by region show at placement and global route
whether the setting holds, before any detailed route (section What limits
the outline).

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
from the build's own reference, so that the level above keeps the balance
that it was given. Release 2.1 is held to release 2.0's means (PRFE
integration notes, section Clocks and modes), and the derivative to its own
(PRFE integration notes, section Compact derivative). In shift mode the
cases on ``scan_en`` and ``scan_mode`` are lifted for the measurement,
because the timer passes no clock edge through a gate whose test enable is
held at 1. The check also walks each tree from its port to the sinks and
reads the slew at every pin on the way. The constraints set no
``set_max_transition -clock_path``, so that slew is reported and not
judged.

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

The derivative keeps release 2.1's tree settings, the SLVT root buffer
included. It is not a drop-in for another release, so its means are not
held to another release's. They were measured by the clock check on the
final layout of run r39, are given in its integration notes and Liberty
models, and are set in the check, which holds every later build of the
derivative within 8 ps of them. The table below gives both references.

Releases 2.3 and 2.4 are new layouts of the two builds, and each netlist
change moved the means by up to 13 ps (run r42). The tree stage therefore
sets them. A buffer that alone loads an ``hclk`` clock gate's output is
removed, and the gate, upsized to ICGx8DC, drives the leaves, and a gate
that a buffer below the root buffer clocks takes that buffer's input.
Then each trunk, the buffers of the four levels below the port that every
path passes, takes SLVT, LVT or RVT per level, slower from the root down.
Of the nine such choices the stage keeps the one whose mean arrival at
the flip-flops, estimated from the placement, lies closest to the build's
reference plus the drop from that estimate to the extracted final layout
(24.3 ps on ``sclk`` and 8.5 ps on ``hclk``, as two layouts of run r42
gave it). The chosen trunk lay within 1.6 ps of its goal on both builds,
and the final means within 5.2 ps of the reference.

.. table:: Mean clock arrival at the flip-flops, reference of each build

   ==========  ========  ============================  =====================
   Clock       Corner    Release 2.1: release 2.0's    Release 2.2 (run r39)
   ==========  ========  ============================  =====================
   ``sclk``    SS        256.5 ps                      252.7 ps
   ``sclk``    FF        155.0 ps                      156.0 ps
   ``hclk``    SS        90.9 ps                       84.5 ps
   ``hclk``    FF        52.7 ps                       50.1 ps
   ==========  ========  ============================  =====================

The derivative's means are taken over 13,887 ``sclk`` and 104 ``hclk``
flip-flops, and are equal in both modes. Its first layout of run r39 gave
256.3 and 158.3 ps on ``sclk`` and 82.3 and 49.5 ps on ``hclk``. The
cluster that the last spare step added (section Spare cells) moved them by
-3.6 to +2.2 ps, and the final layout's means are the reference.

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

The port budgets count from a register clock pin near the mean clock
arrival, which the timer picks when the constraints are read. The figures
of the routed, ECO and final stages are therefore taken after the
constraints are read again behind the extracted parasitics (commit
e6579bd). Read before them, the derivative's first final figure gave
0.6 ps of hold from ``scan_in[3]`` to ``u_phase.fwd_capture[15]/SI``,
where the same session with the constraints read again gives 4.1 ps. Only
the figures changed, and release 2.1's final layout stayed equal to run
r38's.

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

In the derivative (run r39) global routing used 17.84 % of the tracks,
against 16.44 % in release 2.1 (run r38). Its first routes were 671
tracks over the adjusted capacity on 573 gcell edges, against 461 on 389
in release 2.1, and no edge stayed over after the extra rounds. The
tightest region asked for 74 % of what detailed routing can fill there,
against 70 % in release 2.1. The detailed router ended with no marker.
The table below compares the two final layouts in the flow's timing.

.. table:: Final layouts in the flow

   ==========================  =====================  =====================
   Figure                      Release 2.1 (run r38)  Release 2.2 (run r39)
   ==========================  =====================  =====================
   Cells                       72,693                 72,354
   Cell area                   11,650.3 um2           11,594.9 um2
   Utilization of the core     55.8 %                 62.7 %
   SLVT cells                  9.1 %                  6.5 %
   Setup WNS, ``sclk``         +18.5 ps               +20.5 ps
   Hold WNS                    +4.1 ps                +4.0 ps
   ==========================  =====================  =====================

The utilization counts the SRAM outlines with the cells, as at the start.
Release 2.1's slacks are those recorded in run r38, before the final
figures read the constraints again.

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

Shorter wires shorten hold paths at FF, so the difference was measured
again on two more layouts, release 2.1's (run r38) and the
derivative's (run r39), by ``flow/hold_compare.tcl`` with the method of run
r32. The script reads the final database and times every hold end with less
than 30 ps at FF, once with the flow's parasitics and once with those given
in ``HOLD_COMPARE_SPEF``, reading the constraints again after each set. It
prints the number of ends, the median, the 1st and 0.1th percentiles, the
worst and best differences, and writes every end to ``HOLD_COMPARE_OUT``.
The table below gives the sign-off slack minus the flow's on the three
layouts.

.. table:: Hold slack at FF, sign-off minus flow

   ==================  =======================  =======================  =====================
   Statistic           Release 2.0 (run r32)    Release 2.1 (run r38)    Release 2.2 (run r39)
   ==================  =======================  =======================  =====================
   Ends                13,427                   13,938                   13,964
   Median              -0.44 ps                 -0.43 ps                 -0.45 ps
   1st percentile      -1.7 ps                  -1.61 ps                 -1.67 ps
   0.1th percentile    -2.8 ps                  -2.01 ps                 -2.27 ps
   Worst               -3.5 ps                  -2.97 ps                 -2.96 ps
   Best                +3.2 ps                  +1.43 ps                 +3.94 ps
   ==================  =======================  =======================  =====================

The worst end is ``u_derot.rotate_phase[0]/SI`` in release 2.1 and the
address input ``addr_in[4]`` of ``u_phase.u_fwd_ram0.u_macro`` in the
derivative. Neither later layout loses more than run r32 did, so the margin
of 3.5 + 0.5 = 4 ps covers both and is kept. On the derivative's final
layout the flow's timer ends at +4.0 ps of hold and the sign-off command's
timing at +1.9 ps at FF, 2.1 ps apart and within the margin.

The table below gives the hold buffers that each repair inserted.

.. table:: Hold buffers by repair

   =========================  ===========  ===========  ===========  ===========  ===========  ===========
   Repair                     Release 1.0  Release 1.1  800 ps,      Release 2.0  Release 2.1  Release 2.2
                              (run r24)    (run r27)    padded       (run r34)    (run r38)    (run r39)
                                                        (run r30)
   =========================  ===========  ===========  ===========  ===========  ===========  ===========
   Clock tree stage           not counted  not counted  769          429          572          436
   Global routes              not counted  not counted  1,231        91           35           42
   After detailed routing     293          1,111        1,142        170          174          251
   All                                                  3,142        690          781          729
   =========================  ===========  ===========  ===========  ===========  ===========  ===========

Run r30 is release 1.2's RTL at 800 ps with release 1.2's flow. With the
repair of misses the final flow slack for setup rose from +21.1 ps (run
r30) to +34.1 ps, and the sign-off command's from +26.1 to +39.2 ps at SS.

In the derivative the repair after detailed routing inserts 77 more
buffers than in release 2.1, and the repair at the clock tree stage 136
fewer. Neither change was traced to its paths.

GDS and views
=============

``flow/gds.py`` (``make gds``) streams ``final.def`` into ``final.gds`` with
KLayout, the platform's layer map and the kit's cell layouts. The SRAMs have
no layout in the kit and stay empty cells, which the sign-off checks treat as
black boxes. The DEF reader puts the block pins on the pin datatype alone
(251), so each pin shape is also copied to the drawn metal (datatype 0) of
its layer, where the wires that end on it are traced.

``flow/prfe/views.tcl`` (``make views``) writes the hand-off views to
``views/`` in the build folder. Each timing model is written in a session
that loads one corner alone, from a copy of the functional constraints
without ``set_driving_cell``. With both corners loaded the fast model would
take the slow corner's clock-to-output, and a driving cell would add the
slow port buffer's delay to every arc.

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
``views/``, and ``make VARIANT=compact views-commit`` copies the
derivative's to ``views/compact/``, where they are committed. Each opens
with a line that says that it is generated by ``make views``, and each
build's sign-off configuration compares its own committed files with those
just built. ``make check-views`` holds the models' port timing to flat
timing of the same netlist and SPEF, and the LEF's pins to the plan (PRFE
project checks, section Views). The views in ``views/`` are release
2.1's. Those in ``views/compact/`` were copied from the derivative's build
of run r39.

The platform has one set of extraction rules, so both SPEF files hold the
same parasitics, and neither the flow nor the views time the fast corner
with minimum RC. The sign-off command extracts its own corners.

What limits the outline
=======================

The derivative's runs record what limits a smaller outline, so that a
later outline can be chosen from figures rather than from a sweep of
outlines. The figures below come from the derivative's layouts of run r39
and from release 2.1's of run r38.

``flow/outline_report.tcl`` reports the cell density and the first global
routes' overflow by region. It divides the core into tiles of 10 um and
takes the cell area of each tile over its free row area, the rows less the
SRAMs and their keep-outs. Each tile is named after the unit that holds
most of its cell area, or as an SRAM pin channel when it lies between the
two SRAMs of a pair. The overflow is the number of gcell edges over their
adjusted capacity in a global route without extra rounds on the database
of the clock tree stage. The table below gives the derivative's density by
region after placement.

.. table:: Cell density by region after placement, derivative (run r39)

   ===================  =======  ========  =================  ============
   Region               Tiles    Mean      90th percentile    Densest tile
   ===================  =======  ========  =================  ============
   SRAM pin channels    21       56.1 %    72.9 %             73.1 %
   ``u_ddc``            15       59.6 %    71.3 %             73.0 %
   ``u_rrc``            35       66.0 %    74.0 %             78.3 %
   ``u_sync``           47       64.9 %    72.7 %             74.7 %
   ``u_timing``         47       56.7 %    71.9 %             72.9 %
   ``u_phase``          23       56.8 %    71.7 %             78.3 %
   ``u_regs``           10       57.0 %    70.7 %             70.9 %
   ``u_derot``          5        66.8 %    71.8 %             72.4 %
   ===================  =======  ========  =================  ============

Release 2.1's densest tile after placement is 70.1 %, in ``u_rrc``. The
clock tree stage adds the tree and the buffers of its setup and hold
repair, and raises the densest tiles most in ``u_sync``. The table below
gives the regions at that stage, with the overflowing edges of the first
routes in each.

.. table:: Cell density and first-route overflow by region after the clock tree

   ===================  =============================  ============  =============================  ==========
   Region               Release 2.1 (run r38)          Edges over    Release 2.2 (run r39)          Edges over
   ===================  =============================  ============  =============================  ==========
   ``u_sync``           mean 58.4 %, densest 76.5 %    24            mean 67.0 %, densest 89.9 %    87
   ``u_rrc``            mean 60.3 %, densest 72.2 %    16            mean 67.1 %, densest 78.5 %    10
   SRAM pin channels    densest 71.2 %                 0             densest 76.4 %                 2
   ``u_regs``           densest 67.6 %                 0             densest 73.1 %                 1
   ``u_timing``         densest 69.5 %                 2             densest 79.2 %                 0
   ``u_phase``          densest 69.0 %                 0             densest 79.0 %                 0
   ``u_ddc``            densest 70.1 %                 1             densest 76.0 %                 0
   All regions                                         43                                           100
   ===================  =============================  ============  =============================  ==========

In the derivative the 90th percentile of the ``u_sync`` tiles is 75.3 %
at that stage. The flow's global route reports the overflow of its very
first routes, before any rerouting (section Routing). That count is
larger, and the two counts are compared only with their own kind.

The table below gives the figures of the two layouts that the outline
moves, in the flow and in the sign-off command's timing. The sign-off
figures of the derivative come from a trial of the sign-off command's
timing, clock and electrical checks alone on its final layout.

.. table:: Figures that the outline moves

   ===========================================  =========================  ========================
   Figure                                       Release 2.1 (run r38)      Release 2.2 (run r39)
   ===========================================  =========================  ========================
   Die area                                     27,409 um2                 24,396 um2
   Utilization after placement, final           54.7 %, 55.8 %             61.5 %, 62.7 %
   Tracks used by global routing                16.44 %                    17.84 %
   Flow's first routes over capacity            461 tracks on 389 edges    671 tracks on 573 edges
   Tightest region, of what routing can fill    70 %                       74 %
   Wire length at global route                  473,752 um                 458,643 um, first layout
   Setup at SS, sign-off command                +24.1 ps                   +25.6 ps
   Hold at FF, SS and TT, sign-off command      +2.9, +14.5, +7.5 ps       +1.9, +11.8, +8.4 ps
   Hold buffers after detailed routing          174                        251
   Full-load standard-cell power at TT          29.427 mW                  29.519 mW, first layout
   ===========================================  =========================  ========================

The wires of the derivative's first layout are 3.2 % shorter than
release 2.1's. Its setup in shift mode is +7.695 ns in the same trial. At
full load its first layout draws 29.519 mW at TT with the 0.8 ns workload,
with idle at 1.81 % and partial load at 29.54 % of it.

The worst setup paths in the flow's timing of the views at SS are listed
below. In the derivative they run through ``u_rrc``, ``u_timing`` and
``u_ddc``, as in release 2.1, and none is in ``u_sync``.

.. table:: Worst setup paths at SS, flow timing of the views

   =============  ==========  ==========================================  ============
   Build          Slack       Path                                        Levels
   =============  ==========  ==========================================  ============
   Release 2.2    +20.9 ps    ``u_regs.u_sample.coef_q[6][4]`` to         17
                              ``u_rrc.g_tap[6].u_tap.partial_low[21]``
   Release 2.2    +21.6 ps    ``u_timing.window_q[0][1]`` to              19
                              ``u_timing.u_interp_q.e2_1[16]``
   Release 2.2    +21.9 ps    ``u_ddc.u_mixer_i1.product[2]`` to          21
                              ``u_ddc.u_cic_i.early_current[23]``
   Release 2.1    +18.7 ps    ``u_ddc`` mixer to CIC                      19
   Release 2.1    +19.3 ps    ``u_regs`` coefficient to ``u_rrc`` tap     16
   Release 2.1    +20.3 ps    ``u_timing.mu_1[8]`` to                     15
                              ``u_timing.u_interp_i.high_2[24]``
   =============  ==========  ==========================================  ============

In the smaller outline the figure that binds first is routing in
``u_sync``. The clock tree stage raises its densest tile to 89.9 %, and 87
of the 100 edges that overflow in the first routes lie there, ahead of
``u_rrc`` and the SRAM pin channels. The extra rounds of global routing
still clear every edge, and the detailed router ends with no marker.
Full-load power comes next, at 29.5 mW against the limit of 30.0 mW. Setup
does not limit the outline, with +25.6 ps at SS in the sign-off command's
timing. Hold at FF is watched, with 1.9 ps at sign-off against the flow's
4.0 ps. A smaller outline would therefore be judged first by the density of
``u_sync`` at the clock tree stage and by the overflow of its first routes.

Checks
======

``make check-floorplan`` holds the floorplan and placed databases and the
flow's settings to the targets below. Each failure is printed, and the check
exits with an error.

.. table:: Floorplan and scan targets

   ===========================  ================================================================
   Target                       Rule
   ===========================  ================================================================
   Core                         The build's rows and sites, below, in the settings and in the
                                database
   Outline                      Core aspect ratio 1.25 within 0.01, wider than high
   Utilization at the start     The build's bound, below, standard cells and SRAM outlines
   SRAM keep-out                At least 2 um, free of rows and cells
   SRAM rows                    Flush with a core edge within 0.3 um; pins facing 18 um or more
   SRAM orientation             R0 or MY
   Pin sides                    Each port on its interface's edge, on M1 to M7
   Chains                       Seven on ``sclk`` within 5 % of each other, one on ``hclk``
   Chain ends                   No chain crosses a domain or ends on a synchronizer's first stage
   Layers                       Signals on M1 to M7, supply wires on M1, M2, M8 and M9
   ===========================  ================================================================

The targets that differ between the builds are held in a table of the
check's own, selected by the build, and never read back from the settings
that the check holds. The table below gives them.

.. table:: Floorplan targets of each build

   ========================================  =========================  ===========================
   Target                                    Standard (2.1, 2.3)        Compact (2.2, 2.4)
   ========================================  =========================  ===========================
   Setting ``utilization``                   0.53                       0.60
   Core                                      534 rows of 3,338 sites    503 rows of 3,144 sites
   Settings ``core_rows``, ``core_sites``    534, 3338                  503, 3144
   Utilization at the start                  At most 53.5 %             59.5 % to 60.5 %
   ========================================  =========================  ===========================

Release 1.0 was held to a starting utilization of 53 % within 0.5 points,
because its core was derived from the netlist. Releases 1.1 to 2.1 keep
that core fixed, so a smaller netlist starts lower and passes, and one that
starts over 53.5 % needs a new outline and fails. In run r34 the floorplan
and placement checks passed with release 2.0's netlist on the core of 534
rows of 3,338 sites, at 53.40 % at the start, 0.10 point under the bar.
Release 1.1 started at 52.02 % (run r27), release 2.1 at 53.33 % (run
r38) and release 2.3 at 53.50 % (run r42), at the bar, with 11,046.8 um2
of standard cells.

The derivative's core was derived from the netlist at 60 %, so its start
is held to 60 % within 0.5 point either way, as release 1.0's was to 53 %.
On its layout of run r39 both checks passed, with the core of 503 rows of
3,144 sites and 60.11 % at the start. Release 2.4 keeps that core and
starts at 60.33 % (run r42). A floorplan of the derivative on release
2.1's core fails the checks (PRFE project checks, section Floorplan).
