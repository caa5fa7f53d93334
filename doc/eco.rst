..
   ----------------------------------------------------------------------
   eco.rst    Release 1.2 ECO on release 1.1's layout
   ----------------------------------------------------------------------

==========================
PRFE release 1.2 ECO
==========================

.. sectnum::

Release 1.2 adds the REFUSED counter at 0x05C and raises the register map
version to 0x02 (PRFE interface specification). Release 1.1 is signed off,
so the change is made as a functional ECO on its routed database. Release
1.1's RTL, testbench, case data, constraints, flow scripts and synthesis
settings stay as they are, and make rebuilds release 1.1's database from
them exactly. Release 1.2 is a patch of that RTL, a copy with the patch
applied, and a script of layout steps on release 1.1's final database.

Sources
=======

Every change of release 1.2 to the RTL, the model and the tests is a patch
in ``eco/`` or a new file under ``eco/new/``. ``make eco-src`` copies the
repository's design, test, model, constraint, flow and tool files to
``build/prfe_eco/src``, applies ``eco/rtl.patch`` and then the other
patches in name order, and copies ``eco/new/`` over the copy. Every run on
the patched design is a make call inside that copy.

.. table:: Files of release 1.2

   ==============================  ===============================================
   File                            Contents
   ==============================  ===============================================
   ``eco/rtl.patch``               REFUSED, its event and version 2
   ``eco/tb.patch``                The testbench's expected PARAMS and 0x05C
   ``eco/tests.patch``             Unit benches and the reset run
   ``eco/model.patch``             REFUSED in the reference model
   ``eco/new/``                    The case ``refused``, its generator and bench
   ``eco/formal/``                 Miter of release 1.1's and 1.2's register unit
                                   and frame gate
   ``eco/layout/``                 Gate modules and layout steps of the ECO
   ``eco/design.json``             The patched design, for the sign-off command
   ``signoff/prfe_eco.toml``       Sign-off configuration of release 1.2
   ==============================  ===============================================

The RTL change is local. The frame gate registers the same-cycle term that
refused a frame for the cut hold (the missed-frame condition with the cut
hold nonzero) beside the missed-frame event, in ``gate_refused``, and
again beside the output event, in ``ev_refused``, so REFUSED and MISSED
count the same frame in the same cycle. The register unit's sample side
counts it as its eighth counter, with the counters' write select, and its
host side takes word 0x017 into the sample-side range.

Gates
=====

The ECO's logic is written as three small modules in ``eco/layout/``, one
for each side, whose ports are the nets that the ECO taps and the D pins
that it takes over. Synthesis maps each on its own with the block's cell
choices (``make eco-logic``), and ``eco/layout/fragment.py`` turns each
netlist into a list of cells for the layout script.

.. table:: Estimate of the added logic, from the patch

   ===========================  =====  ===============================================
   Part                         Cells  Contents
   ===========================  =====  ===============================================
   Frame gate                       5  Cut hold nonzero, event and its reset
   Register unit, sample side     173  32-bit incrementer with clear, write select,
                                       read data for word 0x017
   Register unit, host side        18  Decode of 0x05C as a sample-side access, PARAMS
                                       bits 8 and 9
   Scan flip-flops                 35  ``gate_refused``, ``ev_refused``, the write
                                       select and the 32-bit count
   Clock leaf buffers               2  One for each cluster
   Total                          233
   ===========================  =====  ===============================================

The plan's estimate was 33 flip-flops and about 200 cells. The patch
has two more flip-flops: the event is registered twice, so that it meets
MISSED's event in the same cycle and opens the register unit's clock gate
through it, and the count's clear takes a write select register like the
other counters. Synthesis of the whole patched RTL, which is the reference
of the equivalence check, gives the register unit 108 cells and 33
flip-flops more than release 1.1, and the frame gate two flip-flops more.

Layout steps
============

The steps run on release 1.1's final database (``build/prfe/final.odb``)
and each saves its database in ``build/prfe_eco``.

.. table:: ECO steps

   ==============  ============================  ==================================================
   Step            Script                        Work
   ==============  ============================  ==================================================
   ``eco_place``   ``refused_place.tcl``         New registers and gates, connections, clock
                                                 leaves, scan stretch, placement in free sites
   ``eco_route``   ``refused_route.tcl``         Incremental global and detailed route of the
                                                 changed nets
   ``eco_repair``  ``refused_repair.tcl``        Repair of failing paths by added buffers or new
                                                 cells' sizes, and route of what it changed
   ``final``       ``refused_final.tcl``         Filler, final database, netlist and SPEF
   ==============  ============================  ==================================================

Connections are found by query from release 1.1's register names: the cut
hold registers and the D pin of ``gate_missed`` in the frame gate, the
address, write, decode and execute registers and the read data registers'
D pins on the sample side, the transfer state, response and read data
registers' D pins on the host side, and the AHB inputs behind their port
buffers. Each reset is taken from the buffer tree of its synchronizer at
the net of equal polarity nearest to the cells that use it. A D pin that
the ECO takes over keeps its old net as an input of the new gate that now
drives it.

Each new register is placed first at the register of release 1.1 that it
mirrors, and each gate at the mean of the cells that it connects to. Filler
is taken out, release 1.1's cells are held in place, and the legalizer
places the new cells in free sites nearby. The last step puts back every
filler cell of release 1.1 that no new cell covers, under its old name, and
fills the gaps left beside the new cells with new filler.

Clock and scan
--------------

Each new register takes the clock of the module that the patch puts it in,
because equivalence compares each register's clock and takes clock gates
as enables (design review E3). The count and the write select get a leaf
buffer of their own (``clkbuf_eco_refused_u_regs``, BUFx12f) on the
``u_regs`` subtree node that feeds the leaf of the decode register, and the
two event registers one (``clkbuf_eco_refused_u_sync``, BUFx4) on the
``u_sync`` node above the leaf of ``gate_missed``. No leaf of release 1.1
takes another sink (design review E4).

The 35 new scan flip-flops are one stretch of chain 2, ahead of the first
register of the MISSED count, and each takes the scan enable net of the
register that it mirrors. No port is added.

Repair
------

Only paths that fail are repaired. Release 1.1's cells are held against
resizing, and the hold margin is set just under zero, because the router's
repair otherwise pads every endpoint of the block whose hold slack is
narrow, whether the ECO touched it or not.

Sign-off of release 1.2
=======================

``signoff/prfe_eco.toml`` includes the locked limits file unchanged and
reads the patched design through ``eco/design.json``. Its equivalence
reference is the synthesized patched RTL. Its frozen table starts from
release 1.1's final DEF and keeps ports, pins, pin order, outline and
placement. The sign-off command does not count filler among the cells
that it compares, so the table names no filler. Its goals hold the cells
added to 400 and the cells moved and removed to none.

In run r29 the frozen check found no change of ports, pins, pin order,
outline or placement, with 233 cells added, none removed, resized or moved,
and 363 nets rerouted, and the configuration gave SIGNOFF PASS.

The project's checks run on the ECO's files as on release 1.1's: clock
insertion, skew and mean arrival against release 1.0, the view check, the
abstract against release 1.0, power from the workload run on the patched
RTL, the four-state reset with REFUSED, scan shift through every chain, the
SLVT share, the unit benches and the new case on the patched RTL, and the
miter proof with its planted fault and witness.

Rebuilding
==========

``make signoff`` builds release 1.1 and signs it off, then runs
``make eco-signoff``, which synthesizes the patched RTL, runs the ECO
steps, writes the GDS and views of the ECO layout, runs the project's
checks of release 1.2 and the sign-off command on its configuration. The
steps can be run one by one with ``make eco-place``, ``eco-route``,
``eco-repair`` and ``eco-final``, each of which remakes the steps before
it when their inputs changed. ``make eco-views-commit`` copies release
1.2's LEF and Liberty models to ``views/release_1_2``.
