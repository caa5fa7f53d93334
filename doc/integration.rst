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

PRFE is delivered as one hard macro named ``prfe``, 184.572 x 148.500 um,
with its GDS, a LEF abstract, Liberty timing models at the slow (SS, 0.63 V,
100 C) and fast (FF, 0.77 V, 0 C) corners, the routed netlist, its SPEF and
the constraints of both modes. The ports, registers and their timing are
given in the PRFE interface specification, and the floorplan, power grid
and clock tree in the PRFE floorplan document. Unless a table says
otherwise, the figures below come from the layout of release 1.1, run r27,
which ``make signoff`` built.

Release 1.1 drops into the place of release 1.0. Its outline, every pin
shape, the supply straps, the modes and the port budgets are those of
release 1.0, and the mean clock arrival at its registers stays within 8 ps
of release 1.0's, so the level above keeps the balance that it was given.

Release 1.2 drops into the place of release 1.1 in the same way. It is an
ECO on release 1.1's layout that adds the REFUSED counter and moves no pin,
macro or cell, and its clock latency, port budgets and supplies are release
1.1's (PRFE release 1.2 ECO). Its LEF and Liberty models stand in
``views/release_1_2``, and its GDS, netlist and SPEF are built in
``build/prfe_eco``. Firmware tells the two releases apart by
PARAMS.VERSION, 0x02 for release 1.2.

Pins
====

Every signal pin sits on the edge of its interface, on M4 (west and east)
or M5 (north and south), 0.48 um apart and at least 4 um from the corners.
The table below gives the edges.

.. table:: Pins by edge

   =====  ======  =====  ===============================================
   Edge   Layer   Pins   Ports
   =====  ======  =====  ===============================================
   West   M4      27     ``sclk``, ``srst_n``, ``adc_*``
   East   M4      66     ``m_axis_*``
   North  M5      95     ``hclk``, ``hresetn``, ``ahb_*``
   South  M5      18     ``scan_*``
   =====  ======  =====  ===============================================

The supply pins are the block's M9 straps, 28 of ``VDD`` and 28 of ``VSS``,
1.6 um wide and running north to south over the whole block. The abstract
obstructs M1 to M9 over the block's area outside the pins, so the level
above routes no signal across the block and connects its grid to the M9
straps from above.

Clocks and modes
================

The block has two clocks, asynchronous to each other, and two modes. The
constraints of each mode are in ``constraints/`` and, as the timer holds
them, in the views (``prfe.func.sdc``, ``prfe.shift.sdc``).

.. table:: Clocks

   =========  ======  ===============  ===============  ===========================
   Clock      Edge    Mode func        Mode shift       Uncertainty, setup / hold
   =========  ======  ===============  ===============  ===========================
   ``sclk``   West    888.9 ps         10 ns            27 ps / 8 ps
   ``hclk``   North   2.5 ns           10 ns            75 ps / 8 ps
   =========  ======  ===============  ===============  ===========================

The clock trees are inside the block. The level above balances its clock
pins to the insertion delays below, measured from the pin to every register
and SRAM clock pin of the final layout (``make clock-check``, run r27). The
Liberty models carry the same latency in their port arcs.

.. table:: Clock insertion delay and skew (run r27)

   ======  ========  ===================  ==========  ===================  ==========
   Corner  Mode      ``sclk`` insertion   ``sclk``    ``hclk`` insertion   ``hclk``
                                          skew                             skew
   ======  ========  ===================  ==========  ===================  ==========
   SS      both      234.2 to 275.4 ps    41.1 ps     81.9 to 86.5 ps      4.6 ps
   FF      both      139.6 to 163.7 ps    24.1 ps     47.0 to 50.5 ps      3.5 ps
   ======  ========  ===================  ==========  ===================  ==========

The mean clock arrival at the flip-flops of each clock is held within 8 ps
of release 1.0's at SS and FF in both modes, and ``make clock-check`` fails
outside that window. The table below gives the mean of the clock check,
derates included, and the mean that the sign-off command reports at the
registers with its own extraction, for both releases (release 1.0 in run
r24, release 1.1 in run r27). The two means are measured differently and
are compared only with their own kind.

.. table:: Mean clock arrival, release 1.0 against release 1.1, mode func

   =========  ======  ======================================  ======================================
   Clock      Corner  Clock check: 1.0, 1.1, change           Sign-off command: 1.0, 1.1, change
   =========  ======  ======================================  ======================================
   ``sclk``   SS      258.0, 254.7, -3.3 ps                   236.2, 234.8, -1.4 ps
   ``sclk``   TT      not measured                            177.9, 174.7, -3.1 ps
   ``sclk``   FF      157.9, 152.2, -5.7 ps                   145.8, 141.3, -4.5 ps
   ``hclk``   SS      78.7, 83.9, +5.2 ps                     73.0, 76.1, +3.1 ps
   ``hclk``   TT      not measured                            52.8, 55.6, +2.8 ps
   ``hclk``   FF      45.5, 48.6, +3.1 ps                     42.2, 44.5, +2.3 ps
   =========  ======  ======================================  ======================================

The largest move is 5.7 ps, of ``sclk`` at FF. The shift mode gives the
same figures, since both modes share one tree.

The limits are 350 ps of insertion delay and 80 ps of skew on ``sclk``. In
mode ``func``, ``scan_en`` and ``scan_mode`` must be held low. In mode
``shift`` both are high, every clock gate passes the clock, and the chains
shift at 100 MHz.

Port budgets
============

The outside delays below are part of the specification. Each is counted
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
``scan_out[k]``. Chains 0 to 6 hold 1,954 or 1,955 ``sclk`` flip-flops each
and invert, and chain 7 holds the 96 ``hclk`` flip-flops and does not invert,
so no chain crosses a clock domain and none needs a lockup latch. No chain
ends on a synchronizer's first stage. ``scan_en`` selects shift and
``scan_mode`` opens every unit clock gate. ``scan_en`` reaches its 13,776
flip-flops through a buffer tree of 380 buffers inside the block after
placement. The scan shift simulation passed on all eight chains of the
final netlist (run r27).

Power
=====

The supplies are ``VDD`` and ``VSS``. The standard-cell rails on M1 and M2
reach the M9 straps through via stacks, with an M8 mesh between the
straps, and every SRAM is crossed by at least one strap of each net. The
static drop limit of 3% of the supply per rail applies to the chip. The
block's own drop, with the M9 straps fed over their whole length and the
SRAMs taken at the power that the specification gives them, is listed in
the README with its run. The rest of the 3% is left to the supply network
above the block, whose drop adds to the block's.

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
