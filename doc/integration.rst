..
   ----------------------------------------------------------------------
   integration.rst    Notes for integrating the PRFE block
   ----------------------------------------------------------------------

===========================
PRFE integration notes
===========================

.. sectnum::

Block
=====

PRFE is delivered as one hard macro named ``prfe``, 184.572 x 148.500 um in
release 2.1 and 174.096 x 140.130 um in the compact derivative of release
2.2, with its GDS, a LEF abstract, Liberty timing models at the slow (SS,
0.63 V, 100 C) and fast (FF, 0.77 V, 0 C) corners, the routed netlist, its
SPEF and the constraints of both modes. The ports, registers and their
timing are given in the PRFE interface specification, and the floorplan,
power grid and clock tree in the PRFE floorplan document. Unless a table
says otherwise, the figures below come from the layout of release 2.0, run
r34, which ``make signoff`` built from a clean checkout of commit 3362fa5.

Release 2.0 is the 1.25 GHz grade of release 1.2's function, with ``sclk``
at 800 ps. It drops into the place of release 1.0, as releases 1.1 and 1.2
did. Its outline, every pin shape, the supply straps, the modes and the
port budgets in picoseconds are those of release 1.0, and its abstract
passed the comparison with release 1.0's (LEF-RELEASE PASS, run r34). The
mean clock arrival at its registers moves, so the level above balances its
clock pins to release 2.0's values (section Clocks and modes).

Release 2.1 is release 2.0 with spare cells and a metal revision field in
its base layers (section Spare cells and metal revision). It keeps release
2.0's function, outline, pins, modes, port budgets and targets, and its
mean clock arrivals stay within 8 ps of release 2.0's, so it drops into
release 2.0's place without a change at the level above. Where this
document gives figures of a layout, they are release 2.0's.

Release 2.2 is a compact derivative of release 2.1, for products whose
die has no room for release 1.0's outline. It is release 2.1's RTL and
netlist with the same function, register map, modes, port budgets and
grade, in an outline of 174.096 x 140.130 um (section Compact derivative).
It is not a drop-in for release 2.1 or any earlier release, because its
outline, pin places, abstract and mean clock arrivals are its own. Where
this document gives figures without naming the derivative, they are
release 2.0's or release 2.1's.

Releases 2.3 and 2.4 are new layouts of releases 2.1 and 2.2 with three
faults of the RTL mended: a PREAMBLE change made by the defined procedure
now holds from the next segment's first window, the cut hold lasts 407
slots, and the block accepts the references that the timing unit gives
4 cycles apart across a start estimate's load (PRFE releases). Neither
adds a port, a register or a mode. Release 2.3 drops into the place of
release 2.1, with release 1.0's outline and pins and mean clock arrivals
within 8 ps of release 2.0's. Release 2.4 drops into the place of release
2.2, with release 2.2's outline and 208 pin shapes and mean clock arrivals
within 8 ps of release 2.2's (section Compact derivative). Their views
are in ``views/`` and ``views/compact/``, and no register tells them from
releases 2.1 and 2.2.

Release 1.2 (commit 1851e11, 1.125 GHz) and the releases before it are
rebuilt from their commits, and their views are in those commits (section
Rebuilding the views). Firmware tells releases apart by PARAMS.VERSION,
which reads 0x02 in releases 1.2 and 2.0 and 0x01 before. Releases 1.2 and
2.0 have the same register map, and no register shows the grade. Both read
PARAMS as 0x0000_020D, so firmware must learn the sample clock rate from
the system that it runs in. Release 2.1 reads the same value, with its
metal revision (PARAMS.REVISION) at 0x00.

Pins
====

Every signal pin sits on the edge of its interface, on M4 (west and east)
or M5 (north and south), 0.48 um apart and at least 4 um from the corners.
Release 2.1's pins stand where release 1.0 put them, and the derivative's
at places of its own on the same edges (section Compact derivative). The
table below gives the edges.

.. table:: Pins by edge

   =====  ======  =====  ===============================================
   Edge   Layer   Pins   Ports
   =====  ======  =====  ===============================================
   West   M4      27     ``sclk``, ``srst_n``, ``adc_*``
   East   M4      66     ``m_axis_*``
   North  M5      95     ``hclk``, ``hresetn``, ``ahb_*``
   South  M5      18     ``scan_*``
   =====  ======  =====  ===============================================

The supply pins are the block's M9 straps, 28 of ``VDD`` and 28 of ``VSS``
(26 of each in the derivative), 1.6 um wide and running north to south
over the whole block. The abstract
obstructs M1 to M9 over the block's area outside the pins, so the level
above routes no signal across the block and connects its grid to the M9
straps from above.

Clocks and modes
================

The block has two clocks, asynchronous to each other, and two modes. The
constraints of each mode are in ``constraints/`` and, as the timer holds
them, in the views (``prfe.func.sdc``, ``prfe.shift.sdc``). The table below
gives the clocks of release 2.0. Releases 1.0 to 1.2 ran ``sclk`` at
888.9 ps in mode func.

.. table:: Clocks

   =========  ======  ===============  ===============  ===========================
   Clock      Edge    Mode func        Mode shift       Uncertainty, setup / hold
   =========  ======  ===============  ===============  ===========================
   ``sclk``   West    800 ps           10 ns            27 ps / 8 ps
   ``hclk``   North   2.5 ns           10 ns            75 ps / 8 ps
   =========  ======  ===============  ===============  ===========================

The clock trees are inside the block. The table below gives their
insertion delay, measured from the pin to every register and SRAM clock pin
of the final layout (``make clock-check``, run r34). The Liberty models in
``views/`` are release 2.0's. They were written from run r33, whose layout
run r34 rebuilt unchanged, and they carry the same latency in their port
arcs.

.. table:: Clock insertion delay and skew (run r34)

   ======  ========  ===================  ==========  ===================  ==========
   Corner  Mode      ``sclk`` insertion   ``sclk``    ``hclk`` insertion   ``hclk``
                                          skew                             skew
   ======  ========  ===================  ==========  ===================  ==========
   SS      both      242.5 to 270.1 ps    27.6 ps     88.2 to 95.3 ps      7.1 ps
   FF      both      144.4 to 165.9 ps    21.5 ps     50.9 to 55.6 ps      4.7 ps
   ======  ========  ===================  ==========  ===================  ==========

The level above balances its clock pins to the mean clock arrival at the
flip-flops of each clock. Release 2.0's means are given below, and ``make
clock-check`` fails when release 2.1's layout moves one of them by more
than 8 ps at SS or FF in either mode. The derivative is held to its own
means instead (section Compact derivative). The table gives the mean of the
clock check, derates included, and the mean that the sign-off command
reports at the registers with its own extraction, as its clock latency. The
two are measured differently and are compared only with their own kind.

.. table:: Mean clock arrival of release 2.0, mode func (run r34)

   =========  ======  ==============  ==================
   Clock      Corner  Clock check     Sign-off command
   =========  ======  ==============  ==================
   ``sclk``   SS      256.5 ps        236.2 ps
   ``sclk``   TT      not measured    176.8 ps
   ``sclk``   FF      155.0 ps        143.9 ps
   ``hclk``   SS      90.9 ps         83.1 ps
   ``hclk``   TT      not measured    60.7 ps
   ``hclk``   FF      52.7 ps         48.5 ps
   =========  ======  ==============  ==================

Both modes share one tree, and the clock check holds shift mode to the same
values. The clock check's means were first measured on the views of run
r33, and run r34 gave the same.

Releases 1.1 and 1.2 were held within 8 ps of release 1.0's means, so a
level above that was balanced for release 1.0 took them unchanged. Release
2.0 does not keep that window. Its ``hclk`` arrives 12.2 ps later than
release 1.0's at SS, by the clock check, so the level above must balance
its clock pins to release 2.0's values. The table below gives the means of
the earlier releases and the change of release 2.0 from release 1.0.
Release 1.2 kept release 1.1's tree.

.. table:: Mean clock arrival of earlier releases, mode func

   =========  ======  =======================================  =======================================
   Clock      Corner  Clock check: 1.0, 1.1, change of 2.0     Sign-off command: 1.0, 1.1, change of
                                                               2.0
   =========  ======  =======================================  =======================================
   ``sclk``   SS      258.0, 254.7, -1.5 ps                    236.2, 234.8, 0.0 ps
   ``sclk``   TT      not measured                             177.9, 174.7, -1.1 ps
   ``sclk``   FF      157.9, 152.2, -2.9 ps                    145.8, 141.3, -1.9 ps
   ``hclk``   SS      78.7, 83.9, +12.2 ps                     73.0, 76.1, +10.1 ps
   ``hclk``   TT      not measured                             52.8, 55.6, +7.9 ps
   ``hclk``   FF      45.5, 48.6, +7.2 ps                      42.2, 44.5, +6.3 ps
   =========  ======  =======================================  =======================================

Release 1.0's figures come from run r24 and release 1.1's from run r27.

The limits are 350 ps of insertion delay and 80 ps of skew on ``sclk``. In
mode ``func``, ``scan_en`` and ``scan_mode`` must be held low. In mode
``shift`` both are high, every clock gate passes the clock, and the chains
shift at 100 MHz.

Port budgets
============

The outside delays below are part of the specification and are those of
release 1.0 in picoseconds. The shorter period of release 2.0 is taken from
the block's side of each ``sclk`` path. Each delay is counted
from the rising edge of the port's clock at the block's registers, that is,
from the mean clock arrival inside the block, which the Liberty models
carry. Each ADC input goes straight into a capture register beside its pin,
each stream output comes straight from a register beside its pin, and the
AHB and scan outputs leave through a port buffer beside their pins.

.. table:: Port budgets, mode func

   ===============  =========  ============  =============
   Ports            Edge       Input delay   Output delay
   ===============  =========  ============  =============
   ``adc_*``        West       355 ps
   ``m_axis_*``     East                     445 ps
   ``ahb_*``        North      1.1 ns        1.25 ns
   ``hresetn``      North      1.1 ns
   ``scan_*``       South      355 ps        445 ps
   ===============  =========  ============  =============

Every input is constrained as driven by a BUFx4 cell and every output as
loaded with 4 fF, the input of such a buffer and about 18 um of M4 wire. In
mode ``shift`` the tester has 2 ns at each chain end, and the functional
budgets stay as they are. The Liberty models are written from the
functional constraints without the driving cell, so that the level above
adds its own drivers. ``make check-views`` holds each model's port arcs to
flat timing of the netlist and SPEF at the same corner, within 2 ps or 1%,
or up to 2% of the clock period on the safe side.

Resets
======

``srst_n`` is asynchronous and active low. It resets the sample domain and
must be held low for at least 20 ns with both clocks running. While it is
low the stream is silent and every AHB access to a sample-domain register
ends with an ERROR response. ``hresetn`` is the AHB reset. It must be
released synchronously to ``hclk`` and held low for at least one ``hclk``
cycle. While it is low the data path keeps running on its configuration,
and a register access in flight completes. At power-up both resets must be
applied. The four-state reset run checks these minimum lengths.

Scan
====

The block is fully scanned in eight chains, each from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 6 hold 1,959 or 1,960 ``sclk`` flip-flops each
and invert, and chain 7 holds the 96 ``hclk`` flip-flops and does not invert,
so no chain crosses a clock domain and none needs a lockup latch. No chain
ends on a synchronizer's first stage. ``scan_en`` selects shift and
``scan_mode`` opens every unit clock gate. ``scan_en`` reaches its 13,811
flip-flops through a buffer tree that placement builds inside the block.
The scan shift simulation passed on all eight chains of the final netlist,
with 3,936 shifts at 10 ns (run r34).

Spare cells and metal revision
==============================

Release 2.1 is built so that a fix found after its masks are made needs
new masks of metal and vias only. Its base layers carry spare cells and
the tie pairs of the metal revision, which release 2.0 does not have.

Metal revision
--------------

PARAMS bits 23:16 (REVISION) give the metal revision of the die. Release
2.1 reads 0x00. Each bit comes from a pair of tie cells side by side, one
tie-high and one tie-low, with the bit's net on one of them. A metal-only
change raises REVISION with its fix by moving bit nets to the other cell of
their pairs, so firmware can tell which metal version it runs on, while
VERSION stays that of the register map (PRFE interface specification,
section Register map).

Spare cells
-----------

The spares stand in clusters, placed and fixed after the first global
placement, with the filler laid around them as usual. The table below gives
the spare fabric of release 2.1.

.. table:: Spare cells of release 2.1

   ==========================  =========================================================
   Item                        Release 2.1
   ==========================  =========================================================
   Clusters                    90, two in each SRAM pin channel, the others on a
                               staggered grid of 17 um pitch and near any cell left
                               beyond 17 um of the grid
   Cells in a cluster          19, in three rows about 3 um wide, and 2 ``hclk`` spare
                               flip-flops in a fourth row in the 6 clusters within
                               reach of the register unit's ``hclk`` registers
   Spare cells                 1,722, all LVT, 219.6 um2 (1.92% of the standard cells)
   Reach                       A spare of each kind within 19.0 um of any standard
                               cell, an ``hclk`` spare flip-flop within 11.0 um of
                               any ``hclk`` register
   ==========================  =========================================================

A cluster holds two scan flip-flops (SDFHx1), two INVx4, two BUFx4, two
hold-delay cells (HB4xp67), two NAND2x1, two NOR2x1, an AND2x2, an OR2x2,
an XOR2x1, an AOI22x1, an OAI22x1, a TIEHIx1 and a TIELOx1. The inputs of
a spare gate are on its cluster's ties (NOR2, OR2 and OAI22 on the
tie-high, the others on the tie-low), and its output is open. A spare
flip-flop has its data input on the tie-low, its scan enable on
``scan_en``, and its scan input and output stitched in a chain like any
other chain flop. Its clock comes from below the unit gate
``u_clkctl.u_icg_<unit>``, beside the leaf gates, of the unit that holds
most cells near the cluster, and the ``hclk`` spare flip-flops are on
``hclk``. A spare taken into use is therefore already scanned and
clocked with the registers around it. In release 2.1 chains 0 to 6 hold
1,985 ``sclk`` flip-flops each and chain 7 holds 108 ``hclk`` flip-flops,
12 of them spares.

The spares are layout cells like the taps and the tree. The starting
utilization is the synthesized netlist's, as before, and the spare area is
reported beside it.

Clock arrival
-------------

The spare flip-flops add sinks below the unit gates, which moved the mean
clock arrivals. A trial tree at the clock tree stage, with an LVT root
buffer, put the mean ``sclk`` arrival 15.3 ps (SS) and 11.1 ps (FF) later
than release 2.0's. Release 2.1 therefore drives the root with an SLVT
buffer (BUFx12f_ASAP7_75t_SL), which brought the trial tree's means to
within 2.6 ps of release 2.0's on both clocks at SS and FF and its
full-load power at that stage from 30.390 mW to 29.889 mW, under the limit
of 30.0 mW. ``make clock-check`` holds the mean arrivals of the final
layout within 8 ps of release 2.0's values in section Clocks and modes, at
SS and FF in both modes, so the level above keeps the balance that it has
for release 2.0. On release 2.1's final layout (run r38) the means are
-0.9 ps (SS) and +4.6 ps (FF) from release 2.0's on ``sclk`` and +7.5
and +6.7 ps on ``hclk``.

Metal-only change
-----------------

A metal-only change of release 2.1 may reconnect pins and reroute nets in
metal and vias. It adds, removes, moves and resizes no cell, filler
included, and keeps the ports, pins, pin order, outline and power grid, so
the LEF abstract and the footprint do not change. It uses only spares that
are free, whose inputs still sit on their cluster's ties, and only nets
that it touches are rerouted. Timing is met with the spares alone, and a
short path into a spare flip-flop is padded at FF with its cluster's
hold-delay cells.

The change is kept beside the release, whose files stay as they are. Its
RTL, testbench and test changes are patches in ``metal/``, which ``make
metal-src`` applies to a copy of the project under ``build/prfe_metal/src``
(``build/prfe_compact_metal/src`` for the derivative). The rehearsal below
was made on the layouts of releases 2.1 and 2.2, and its targets run at
commit e946b27. Releases 2.3 and 2.4 are new layouts, so the Makefile no
longer includes ``metal/metal.mk`` and ``metal/layout.mk``, ``make
signoff`` and CI no longer run the change, and its files stay in the tree
as they were. The table below
lists the targets that build and check the change. With
``VARIANT=compact`` each makes the same change on the derivative's final
database, in its own folder.

.. table:: Targets of a metal-only change

   ==========================  ============================================================
   Target                      Step
   ==========================  ============================================================
   ``make metal-synth``        Synthesizes the patched RTL, the reference of equivalence
   ``make metal-layout``       Makes the change on the release's final database
   ``make metal-gds``          Writes the GDS of the changed layout
   ``make metal-checks``       Revision check at the new value, scan shift of the changed
                               netlist
   ``make metal-tests``        The patched benches and unit benches, and the copies on
                               which they must fail
   ``make metal-signoff``      All of the above, then the sign-off command on the change
   ==========================  ============================================================

The layout step (``flow/prfe/metal.tcl``) starts from the release's final
database as make builds it, release 2.1's or the derivative's. It takes
free spares by cluster, disconnects their inputs from the ties and connects
them, moves the REVISION nets to the other cell of their pairs, destroys
the wires of the touched nets alone and reroutes them, and fails when any
cell was added, removed, moved or resized. The change is signed off by the
sign-off command with a configuration of its own,
``signoff/prfe_metal.toml`` on release 2.1 and
``signoff/prfe_compact_metal.toml`` on the derivative. Each includes the
locked limits unchanged, the derivative's with its die limit as well,
starts its frozen table from its release's final database, keeps ports,
pins, pin order, outline and base layers, and runs the patched testbench.

A change is rehearsed on release 2.1 and again on the derivative, by the
same patches and layout step, as a test of the spares and not as a release.
It raises REVISION from 0x00 to 0xFF, which moves all eight bits, and takes
STATUS.LOCKED one ``sclk`` cycle late and reads it as 1 only while CTRL.RUN
is set. A spare flip-flop of a cluster clocked from the sync unit's gate
takes the lock register ``u_sync.u_gate.locked`` through one spare
inverter, so that the path from a register of a gated unit into a spare
flip-flop is exercised at FF. Its output goes through a spare buffer to a
spare NOR2 (or OR2, by the polarity at the read selection) beside the
register unit, which joins it with RUN and drives the read-selection pin
that the lock drove. The cluster's two delay cells go ahead of the flop
where its hold slack on placement estimates is under 10 ps, and the
rehearsal takes them in any case, so that they are tried. The patched
testbench reads PARAMS as 0x00FF_020D and, in its lock run, reads LOCKED
with RUN set, cleared and set again.

The layout step reports the spares used, the nets rerouted, the delay
cells taken and the router's markers, and the setup at SS and hold at FF
of the changed paths before and after the change (``metal.changed.rpt``
in the change's folder). The frozen check of the sign-off command gives
the cells added, removed and moved against the release's database.

Compact derivative
==================

Release 2.2 is built from release 2.1's RTL, whose synthesized netlist it
shares, in a smaller outline. Its function, register map, modes, clocks,
port budgets, resets and metal revision are release 2.1's, and PARAMS
reads 0x0000_020D with REVISION at 0x00. Its spare cells and scan chains
follow release 2.1's rules on its own layout (86 spare clusters, chains 0
to 6 of 1,983 or 1,984 ``sclk`` flip-flops and chain 7 of 104 ``hclk``
flip-flops, run r39). The floorplan, pins, layout and views are its own.
The level above must therefore place it by its own abstract, time it with
its own Liberty models and balance its clock pins to its own mean
arrivals, and cannot take it into a place made for release 2.1. The PRFE
floorplan document derives its outline (section Core size) and its pins
(section Pins).

Outline
-------

The derivative keeps release 2.1's aspect ratio of 1.25, its core margin
and the interfaces' edges. Its core is derived from the netlist at 60 %
starting utilization, where release 2.1 keeps release 1.0's core at 53 %.
The table below compares the two outlines (runs r38 and r39).

.. table:: Outlines of releases 2.1 and 2.2

   ==========================  ======================  ====================
   Item                        Release 2.1             Release 2.2, compact
   ==========================  ======================  ====================
   Die                         184.572 x 148.500 um    174.096 x 140.130 um
   Die area                    27,409 um2              24,396 um2
   Core                        180.252 x 144.180 um    169.776 x 135.810 um
   Rows and sites              534 of 3,338 sites      503 of 3,144 sites
   Core margin, each side      2.16 um                 2.16 um
   Utilization at the start    53.33 %                 60.11 %
   M9 supply straps            28 of each supply       26 of each supply
   ==========================  ======================  ====================

The six SRAMs stand in the same two rows, in the south and in the
north-east corner, flush with the core edges of the smaller core. The
supply straps are 1.6 um wide and run north to south over the whole
block, as in release 2.1, and the abstract obstructs M1 to M9 over the
block's area outside the pins.

Pins
----

The derivative has release 2.1's 206 signal pins, each on its
interface's edge and layer with release 1.0's size. Along each edge the
pins keep the order of release 1.0's abstract, at least 0.48 um apart on
release 1.0's grid, within the same share of the edge as release 1.0's pin
plan. Their places differ from release 2.1's, whose north and east pins lie
outside the derivative's die. The table below gives each edge, with the
stretch and the span of the pin centres counted from the edge's south end
(west and east) or west end (north and south).

.. table:: Pins of the derivative by edge

   =======  =======  ======  ==================================  ======================  ====================
   Edge     Layer    Pins    Ports                               Stretch                 Pin centres
   =======  =======  ======  ==================================  ======================  ====================
   West     M4       27      ``sclk``, ``srst_n``, ``adc_*``     28.026 to 112.104 um    82.284 to 112.044 um
   East     M4       66      ``m_axis_*``                        11.210 to 84.078 um     18.924 to 82.764 um
   North    M5       95      ``hclk``, ``hresetn``, ``ahb_*``    10.446 to 104.458 um    10.764 to 93.324 um
   South    M5       18      ``scan_*``                          6.964 to 69.638 um      7.404 to 69.324 um
   =======  =======  ======  ==================================  ======================  ====================

Every pin's place is given by the derivative's abstract,
``views/compact/prfe.lef``. The port budgets in picoseconds, the drive and
load of each port and the modes are those of section Port budgets.

Clock arrival
-------------

The derivative has no window against another release's mean clock
arrivals. Its means at the flip-flops were measured by the clock check on
its final layout (run r39) and are given below. Release 2.4 is held to
them too. The level above balances
the derivative's clock pins to these values, and ``make VARIANT=compact
clock-check`` fails a later build of the derivative that moves one of them
by more than 8 ps at SS or FF in either mode. The means include derates,
as in section Clocks and modes, and are equal in both modes.

.. table:: Mean clock arrival of the derivative, both modes (run r39)

   ==========  ========  ============  ===========
   Clock       Corner    Flip-flops    Clock check
   ==========  ========  ============  ===========
   ``sclk``    SS        13,887        252.7 ps
   ``sclk``    FF        13,887        156.0 ps
   ``hclk``    SS        104           84.5 ps
   ``hclk``    FF        104           50.1 ps
   ==========  ========  ============  ===========

Against release 2.0's means, which release 2.1 keeps, the derivative's
``sclk`` arrives 3.8 ps earlier at SS and 1.0 ps later at FF, and its
``hclk`` 6.4 ps and 2.6 ps earlier. The derivative is nevertheless held
to its own values, which its Liberty models carry, and not to release
2.0's.

Views
-----

The derivative's views are built into ``build/prfe_compact/views/`` by
``make VARIANT=compact views``, with the same content as section
Rebuilding the views lists. ``make VARIANT=compact views-commit`` copies
its LEF and Liberty models to ``views/compact/``, where they are
committed, and the derivative's sign-off configuration compares them with
those just built. The table below lists the derivative's hand-off files.

.. table:: Views of the derivative

   ==============================  ==================================
   View                            File
   ==============================  ==================================
   LEF abstract                    ``views/compact/prfe.lef``
   Liberty at SS, 0.63 V, 100 C    ``views/compact/prfe.ss.lib``
   Liberty at FF, 0.77 V, 0 C      ``views/compact/prfe.ff.lib``
   GDS                             ``build/prfe_compact/final.gds``
   Netlist, SPEF of each corner    ``build/prfe_compact/views/``
   Constraints of each mode        ``build/prfe_compact/views/*.sdc``
   ==============================  ==================================

The LEF and Liberty models in ``views/`` stay release 2.1's. The
derivative's rehearsed metal-only change is made on its own final
database in ``build/prfe_compact_metal/`` and signed off with its own
configuration (section Metal-only change).

Power
=====

The supplies are ``VDD`` and ``VSS``. The standard-cell rails on M1 and M2
reach the M9 straps through via stacks, with an M8 mesh between the
straps, and every SRAM is crossed by at least one strap of each net. The
static drop limit of 3% of the supply per rail applies to the chip. The
block's own drop, with the M9 straps fed over their whole length and the
SRAMs taken at the power that the specification gives them, is 0.84% on
``VDD`` and 0.78% on ``VSS`` (run r34). The rest of the 3% is left to the
supply network above the block, whose drop adds to the block's.

At full load and TT the standard cells draw 29.073 mW and the SRAMs about
20.981 mW (run r34, SRAM figure an estimate), against 25.614 mW of
standard-cell power for release 1.2 (run r29). The idle and partial-load
figures are given in PRFE power at low load, section Results.

Keep-outs and halos
===================

Inside the block, every SRAM has a keep-out of 2 um on each side, free of
rows and cells, and the core stands 2.16 um inside the die on every side,
which the pins use. The block needs no halo of its own, because its edge
holds no cells. A placement halo of 2 um around the block at the level
above keeps that level's cells off the block's pins.

Estimates
=========

The kit gives the SRAMs only typical views, with one Liberty file that the
slow and fast corners both read. The SRAM read and setup arcs in the timing
figures, the SRAM power in the power reports and the SRAM currents in the
static drop therefore rest on typical data and are estimates. The SRAMs
have no layout in the GDS, which holds them as empty cells.

Rebuilding the views
====================

Every view is built by make from a clean checkout. The table below lists
the targets.

.. table:: Views

   ==========================================  ==================================  ==============================
   View                                        Target                              File
   ==========================================  ==================================  ==============================
   GDS                                         ``make gds``                        ``build/prfe/final.gds``
   LEF abstract                                ``make views``                      ``build/prfe/views/prfe.lef``
   Liberty, SS and FF (one session each)       ``make views``                      ``build/prfe/views/prfe.*.lib``
   Netlist, SPEF of each corner                ``make views``                      ``build/prfe/views/``
   Constraints of each mode                    ``make views``                      ``build/prfe/views/*.sdc``
   Committed copies of the LEF and Liberty     ``make views-commit``               ``views/``
   ==========================================  ==================================  ==============================

The committed LEF and Liberty files open with a line that says they are
generated, and the sign-off command compares them with those just built.
With ``VARIANT=compact`` the same targets build the derivative's views
into ``build/prfe_compact/`` and commit them to ``views/compact/``
(section Compact derivative).

Earlier releases are rebuilt by ``make signoff`` from a clean checkout of
their commits, and their committed LEF and Liberty models are in those
commits. Releases 2.1 and 2.2 are both built from main. The table below
lists them.

.. table:: Releases

   =======  ========  ==========  ==========================================================
   Release  Commit    ``sclk``    Committed LEF and Liberty models
   =======  ========  ==========  ==========================================================
   1.0      e302da9   888.9 ps    ``views/``
   1.1      9969601   888.9 ps    ``views/``
   1.2      1851e11   888.9 ps    ``views/release_1_2/``, built there after release 1.1
   2.0      3362fa5   800 ps      ``views/``
   2.1      afeb4e5   800 ps      ``views/``, also built by ``make signoff`` on main
   2.2      8153e89   800 ps      ``views/compact/``, built by ``make compact-signoff``
   =======  ========  ==========  ==========================================================
