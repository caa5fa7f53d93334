..
   ----------------------------------------------------------------------
   checks.rst    Project checks beside the sign-off command
   ----------------------------------------------------------------------

===================
PRFE project checks
===================

.. sectnum::

Reset to known outputs
======================

The four-state reset run powers the block up from an unknown state and
checks that no control output is unknown once the resets have been released.
The testbench ``tests/reset/prfe_reset_tb.sv`` drives the block as a system
would at power-up. Both clocks run from time 0 (``sclk`` at 0.8 ns,
``hclk`` at 2.5 ns), each with a start phase drawn from the seed.
``srst_n`` is low for 20 ns from time 0. ``hresetn`` is low for one rising
edge of ``hclk`` and is released at the falling edge after it. These are the
minimum lengths that the specification gives in its section Clock and reset
control, and they are the testbench parameters ``SRST_NS`` and
``HRST_CYCLES``.
``adc_valid``, ``scan_en`` and ``scan_mode`` are low throughout, and the
AHB inputs are idle except for one read. Every register and every SRAM word
starts unknown.

The outputs are read at falling clock edges, where a netlist has settled as
well. The table below lists what is checked and from when.

.. table:: Checks of the reset run

   ====================  ==================================  ==========================================
   Output                Read at                             Must be known
   ====================  ==================================  ==========================================
   ``m_axis_tvalid``     Every falling edge of ``sclk``      From the release of ``srst_n`` to the end
   ``m_axis_tlast``      Every falling edge of ``sclk``      From the release of ``srst_n`` to the end
   ``ahb_hreadyout``     Every falling edge of ``hclk``      From the release of ``hresetn`` to the end
   ``ahb_hresp``         Every falling edge of ``hclk``      From the release of ``hresetn`` to the end
   ``ahb_hrdata``        End of STATUS and REFUSED reads     All 32 bits
   ====================  ==================================  ==========================================

The STATUS register (0x034) is read 8 ``hclk`` cycles after both resets have
been released, and REFUSED (0x05C) right after it. Each read must end within
64 wait states with an OKAY response, and REFUSED must read 0. The run then
goes on for 512 ``sclk`` cycles and ends with a line ``RESET-X PASS`` or
``RESET-X FAIL``. Each problem is also reported as an error with its time
and the values seen, and the simulator then exits with a non-zero code.
``make reset-x`` fails on that code, and also when the log holds no
``RESET-X PASS`` line, so a crash, a missing file or the 5 us time-out fails
the run.

The units' assertions are held off until both resets have been released.
Their disable condition is the synchronized reset, which is unknown until the
synchronizer has filled, so they would fire on the first edges. From the
release on, a failing assertion fails the run.

``make reset-x`` runs the RTL through ``tests/reset/rtl.f``. A netlist runs
through ``tests/reset/netlist.f``, selected by ``RESET_FILES``, with the
netlist in ``RESET_NETLIST``. The seed is ``SIM_SEED``.

The run does not cover a reset of one domain alone, a reset in mid-traffic,
or a random start state. The testbench runs sreset, hreset and resets_both
cover those. The data outputs (``m_axis_tdata``, ``ahb_hrdata`` outside the
read) and ``scan_out`` are not checked, and the run has no cell delays.

``make reset-x-broken`` deletes the reset of ``m_axis_tlast`` from a copy of
the RTL under ``build/checks/reset_broken/`` and requires the run to fail on
that output. It fails with the line below.

.. code-block:: text

   20.644 ns: stream control unknown after reset: m_axis_tvalid 0, m_axis_tlast x

SLVT share
==========

``tests/checks/slvt_share.py NETLIST --limit 32`` counts the cells of a
synthesized or final netlist and fails when the SLVT cells are more than 32%
of them, the SLVT limit of the statement of work, section Targets. The limit
is passed by the caller, and a share of exactly 32% passes. The counts
follow the hierarchy down from the top module. The table below gives what is
counted.

.. table:: Cells of the SLVT share

   ======================================  ==========================================
   Instance master                         Counted as
   ======================================  ==========================================
   ``*_ASAP7_75t_SL``                      SLVT cell, and one of all cells
   ``*_ASAP7_75t_R``, ``*_ASAP7_75t_L``    One of all cells
   ``TAPCELL*``, ``FILLER*``, ``DECAP*``   Not counted
   ``fakeram*``                            Not counted
   ======================================  ==========================================

The script also fails on a netlist that it cannot read, on a master of no
kind in the table, and on a netlist without standard cells. It judges the
netlist that it is given, by cell count and not by area.

The script also prints a table of the counted cells, the SLVT cells and
the share of each unit (``u_ddc`` to ``u_clkctl``), found by the first part
of each instance name. Cells outside every unit, such as port, clock tree
and repair buffers, form one more row named ``other``. The limit applies to
the whole netlist only, and the table shows where the SLVT cells are.

It was seen to fail on a copy of a placed netlist in which every RVT cell had
been renamed to its SLVT twin (72.01% of 73,901 cells), on a small netlist
with 9 SLVT cells of 25 (36%), and on one with an unknown master. The same
small netlist with 8 SLVT cells of 25 (32%) passes.

Scan shift
==========

The scan shift run checks every chain of the scanned netlist from its scan
input to its scan output. ``tests/checks/scan_chains.py`` first traces the
chains through the netlist. From ``scan_in[k]`` it follows the net through
buffers and inverters to the one scan input (``SI``) of a scan flop that it
reaches, goes on from that flop's ``QN``, and stops at ``scan_out[k]``. A
chain inverts when its flops and inverters add up to an odd number, because
the scan flops have only ``QN``. The trace fails when a chain is cut, forks,
loops, holds no flop or ends at another scan output, and when any flop of the
netlist is on no chain. It writes the chain lengths and inversions to
``build/checks/scan/scan_chains.svh`` and the order of each chain to
``scan_chains.txt`` beside it.

The testbench ``tests/scan/prfe_scan_tb.sv`` holds ``scan_mode`` and
``scan_en`` at 1, runs ``sclk`` and ``hclk`` together at the 10 ns shift
period and shifts twice the longest chain plus 16 bits into every chain.
Each chain gets its own pseudo-random sequence, salted from the seed. After
shift n, the output of a chain of length L must equal the bit shifted in at
shift n - L, inverted when the chain inverts. Every chain is compared over at
least its own length, so every bit compared has passed every flop of its
chain. The run prints one line a chain with its length and the bits compared
and wrong, and ends with ``SCAN-SHIFT PASS`` or ``SCAN-SHIFT FAIL``. A wrong
or unknown output bit fails the run, and ``make scan-shift`` fails as the
reset run does.

``make scan-shift`` reads the netlist in ``SCAN_NETLIST``, by default
``build/prfe/final.v``, the final netlist after the clock tree, hold repair
and the ECO stage. The trace follows the clock-tree, hold and port buffers
and the inverters that these stages put on the chains, and reports their
number for each chain. ``make signoff`` runs it on the final netlist.

The run does not cover capture, the shift at speed, chain balance or the
split of the chains by clock. It has no cell delays, so a race between a
flop late in the clock tree and its neighbour's output is not ruled out,
only not seen.

``make scan-shift-broken`` ties the scan input of the middle flop of chain
``SCAN_CUT_CHAIN`` (3 by default) low in a copy of the netlist. The trace of
that copy must fail on the cut, and a shift of the copy with the intact chain
lengths must fail on that chain alone. On the final netlist of the frozen
RTL (run r16, 8 chains of 1,768 to 1,769 flops and 96 flops, 1,088 buffers
on the chains) the trace reported the line below, and the shift found 879
wrong bits on chain 3 and none on the others. A hold buffer on chain 0 tied
low by hand was also found.

.. code-block:: text

   scan chains FAIL: chain 3 is cut after u_sync.line[15][5]$_DFFE_PP_

Scan enable
-----------

The trace also follows scan enable. From ``scan_en`` it follows the net
through buffers and inverters and counts the inversions, and every flop on
a chain must have its ``SE`` pin on a net of that tree with an even count.
A flop whose scan enable is unconnected, tied by a tie cell or a constant,
on a net that ``scan_en`` does not reach, or inverted fails the trace,
which names the flop, its chain and the cause. Such a flop loads its data
input in shift, so its chain reads back constants from that flop on while
the path of scan inputs is intact (PRFE design review, row H2). The trace
prints the number of flops that ``scan_en`` reaches and the buffers and
inverters of its tree, 14,003 flops and 601 cells in release 2.1.

The fault ``scan_enable_tied`` moves the scan enable of the middle flop of
chain 3 onto a tie-low cell of its own, in a copy of the final netlist
(``tests/scan/tie_enable.py``). In release 2.1 that flop is a spare
flip-flop, which is the case of row H2. The trace then failed with the
line below.

.. code-block:: text

   scan chains FAIL: 1 of 14003 chain flops do not shift with scan_en, first spare_c58_dff_0 on chain 3: scan enable is tied low by scan_enable_tie

Kit models
==========

The runs use the kit's own Verilog models, copied at run time into
``build/checks/kit/`` by ``tests/checks/cell_models.py``. The kit models only
the RVT cells, so the copy repeats every cell model under its LVT and SLVT
names, which have the same function. The SRAM models OR each write into the
old word, and the copies write plainly, as the macros do. The script fails
when a model file is missing or the write line is not found exactly once.

Checks of each build
====================

Release 2.1 and the compact derivative of release 2.2 are checked by the
same targets, and ``make VARIANT=compact`` runs each of them on the
derivative's build folder (PRFE floorplan document, section Design). A
check that holds a value of one release takes it per build, from a table
of its own selected by the build, and never from the settings that it
checks. A build that the table does not list fails the check. The table
below gives what differs.

.. table:: Checks that differ between the builds

   =================================  ==================================  ===================================
   Check                              Standard (2.1, 2.3)                 Compact (2.2, 2.4)
   =================================  ==================================  ===================================
   ``make check-floorplan``           Core of 534 rows of 3,338 sites,    Core of 503 rows of 3,144 sites,
                                      start at most 53.5 %                start 59.5 % to 60.5 %
   ``make check-lef-release``         Release 1.0's abstract at commit    ``views/compact/prfe.lef``, and the
                                      e302da9                             pin plan of release 1.0
   ``make clock-check``               Release 2.0's mean arrivals         The derivative's own mean arrivals
   Fault ``spare_cluster_removed``    Cluster picked by query             Cluster picked by query
   Faults on the ``sclk`` tree        Leaf and root picked by query       Leaf and root picked by query
   Sign-off configuration             ``signoff/prfe.toml``               ``signoff/prfe_compact.toml``
   Metal change configuration         ``signoff/prfe_metal.toml``         ``signoff/prfe_compact_metal.toml``
   =================================  ==================================  ===================================

``make signoff`` builds the layout to GDS and views, runs the project's
checks (``make signoff-checks``) and then the sign-off command with the
build's configuration. Every step runs, and any failure fails the target.
The rehearsed metal change and its configurations belong to the layouts of
releases 2.1 and 2.2 and run at commit e946b27. ``make compact-signoff`` does the same for the
derivative. CI runs the derivative through global placement, its
floorplan check, ``check-floorplan-broken`` below, the pin plan check on
its placed DEF, and the sign-off command's early checks on that DEF with
the derivative's configuration.

Floorplan
=========

``make check-floorplan`` is described in the PRFE floorplan document,
section Checks. For releases 1.1 to 2.1 it holds the core to release
1.0's 534 rows of 3,338 sites, both in the settings
``core_rows`` and ``core_sites`` and in the rows and sites of the
database. The starting utilization may now be at most 53.5 %, where
release 1.0 needed 53 % within 0.5 points, because a netlist smaller than
release 1.0's keeps the core and starts lower (52.02 % in run r27).
Release 2.0's netlist, synthesized at 800 ps, starts at 53.40 % (run r30),
close to that bound (design review G3). A floorplan built at 533 rows
failed the check on both the setting and the outline:

.. code-block:: text

   FAIL  setting core_rows is 533, the target is 534
   FAIL  core is 180.252 x 143.910 um, 533 rows of 3338 sites, aspect 1.253

The derivative is held to 503 rows of 3,144 sites in the database, with
settings that read ``derive`` or those numbers, and to a start of 60 %
within 0.5 point either way, since its core is derived from the netlist as
release 1.0's was. The check prints a line ``pass`` or ``FAIL`` for each
setting and target, and ends with ``check_floorplan: floorplan passed`` or
``FAILED with`` the number of faults, and the same for the placed stage.
On the derivative's layout of run r39 the floorplan stage passed with the
lines below among others.

.. code-block:: text

   pass  setting core_rows is derive, the database must have 503
   pass  core is 169.776 x 135.810 um, 503 rows of 3144 sites, aspect 1.250
   pass  utilization at the start is 60.11 %, the core derived at 60 %

``make VARIANT=compact check-floorplan-broken`` shows that the
derivative's targets are held. It copies ``flow/`` and ``tools/`` to
``floorplan_broken/`` in the build folder, sets the copy's compact
settings to release 2.1's core of 534 rows of 3,338 sites, runs the
floorplan stage there on the derivative's synthesized netlist, and runs
the check with the derivative's targets on that floorplan. It passes only
when the check fails on both the core and the starting utilization, and
it fails when run for release 2.1, when the synthesized netlist is
missing, and when the copy's settings were not changed. On the netlist
of run r39 the check failed with the lines below.

.. code-block:: text

   FAIL  setting core_rows is 534, the target is 503
   FAIL  setting core_sites is 3338, the target is 3144
   FAIL  core is 180.252 x 144.180 um, 534 rows of 3338 sites, aspect 1.250
   FAIL  utilization at the start is 53.33 %, under the target
   check_floorplan: floorplan FAILED with 4 faults

The fault ``floorplan_channel`` is unchanged, and both configurations
plant it.

Spare cells
===========

``make spare-check`` reads the final layout (``build/prfe/final.def``), its
netlist (``final.v``) and the kit's cell LEFs, and checks the spare
clusters that placement puts in (PRFE floorplan document, section Spare
cells). A spare is found by its name, ``spare_cNN_KIND_K``, where NN is the
cluster and KIND one of the kinds below. The table gives the cells of each
kind and their number in a cluster. Only the clusters within reach of the
register unit's ``hclk`` registers hold ``hdff``, so its number applies to
those alone. Every spare must be LVT, since a metal change cannot move a
cell to another threshold, and any drive of its family is accepted.

.. table:: Spare kinds

   =========  ============  ===========
   Kind       Cell          Per cluster
   =========  ============  ===========
   ``dff``    SDFHx1        2
   ``hdff``   SDFHx1        2
   ``inv``    INVx4         2
   ``buf``    BUFx4         2
   ``dly``    HB4xp67       2
   ``nand2``  NAND2x1       2
   ``nor2``   NOR2x1        2
   ``and2``   AND2x2        1
   ``or2``    OR2x2         1
   ``xor2``   XOR2x1        1
   ``aoi22``  AOI22x1       1
   ``oai22``  OAI22x1       1
   ``tiehi``  TIEHIx1       1
   ``tielo``  TIELOx1       1
   =========  ============  ===========

For each kind the check finds the largest Manhattan distance from a cell
centre to the centre of the nearest spare of that kind. For ``hdff`` the
cells are the ``hclk`` registers, and for the other kinds all standard
cells but fillers, taps and the spares themselves. The check fails in each of
the cases below:

* a kind is missing, or a cluster holds fewer of a kind than the table
  gives,
* a spare is of another family, is not LVT or is not fixed,
* the largest distance of a kind is over the bar, ``SPARE_BAR_UM`` (20 um),
* an input of a spare gate is on anything but its cluster's ties, or
  its output drives a load,
* the data input of a spare flip-flop is off its cluster's ties, its scan
  enable fails the rule of the chain check, it is on no chain, or its clock
  is not below a unit gate of the ``sclk`` tree (``dff``) or not on the
  ``hclk`` tree (``hdff``),
* a standard cell is not placed, a spare of the netlist is not in the DEF,
  or a file cannot be read.

It prints the clusters, the spares by kind with their area and its share of
the standard-cell area, and the largest distance of each kind with the cell
at that distance. The report ``build/prfe/checks/spare_check.txt`` adds a
line for each cluster with its place and the unit gate that clocks its
spare flip-flops. The figures of release 2.1 are below.

.. table:: Spare check on release 2.1

   ====================================  ============================================
   Figure                                Value
   ====================================  ============================================
   Clusters                              90, 6 of them with ``hclk`` spare flip-flops
   Spare cells                           1,722
   Spare area                            219.6 um2, 1.92% of the standard-cell area
   Largest distance, any kind            19.0 um (``tielo``), bar 20 um
   Largest distance, ``hdff``            11.0 um from an ``hclk`` register
   ====================================  ============================================

The fault ``spare_cluster_removed`` deletes one cluster from the DEF. The
cluster is picked on the layout as built, by
``tests/faults/pick_spare_cluster.py``, so that a renumbered fabric cannot
leave the fault on a cluster whose loss the check would not see. The
script selects the cells and spares as the spare check does, takes each
cluster out in turn, and prints the name prefix of the one whose removal
leaves a cell farthest from a spare of some kind (``spare_c06``), with the
eight worst removals on its error output. It fails when no removal takes
that distance over the bar, because the fault could then not fail the
check, and when it cannot read the layout. Up to release 2.1's run r38
the fault named cluster 36, beside the register unit, and the check failed
without it on ``u_sync._19275_``, 24.3 um from the nearest ``dff``.

On both builds the script picks cluster 6. Without it a hold buffer lies
33.1 um (release 2.1, run r38) or 33.0 um (derivative, run r39) from the
nearest tie-low cell. On the derivative the check then failed on every
kind but ``hdff`` and on the 19 spares that the netlist holds and the DEF
no longer places, first with the line below.

.. code-block:: text

   SPARES FAIL: hold2542 is 30.078 um from the nearest dff, over the bar of 20 um

On the derivative's final layout of run r39 the check passed with 86
clusters, 1,642 spares of 208.6 um2 (1.83 % of the standard-cell area),
every kind within 17.3 um of every cell and an ``hdff`` within 10.6 um of
every ``hclk`` register. The first layout of that run failed it on
``u_regs.u_host.xfer_wdata[31]``, 22.9 um from the nearest ``hdff``,
which led to the last placement step of the clusters (PRFE floorplan
document, section Spare cells).

Metal revision
==============

``make revision-check`` reads the final layout and its netlist, and
``make revision-check-synth`` the synthesized netlist, where placement is
not checked. Both take the expected value of REVISION from
``REVISION_VALUE`` in ``rtl/prfe_pkg.sv``, so a layout that lags the RTL
fails. For each of the eight bits the check requires the following:

* both cells of the pair, ``u_hi`` a tie-high and ``u_lo`` a tie-low cell,
* a load on the output of exactly one of them,
* a path from that cell's net, through at most 16 cells of logic, to the
  data input of ``u_regs.u_host.hrdata_q[16 + b]``,
* on the layout, both cells in one row, abutting or one site apart.

The levels of the driving cells must give the expected value. The check
prints a row for each bit with the driving cell, its net, the read register
and the placement, with whether the pair is fixed. It ends with
``REVISION PASS`` or ``REVISION FAIL``, and fails on a netlist or DEF that
it cannot read. On release 2.1 both targets passed, the first with the line
below.

.. code-block:: text

   REVISION PASS: 0x00 from 8 tie pairs into the read selection, placed side by side

The fault ``revision_pair_folded`` removes both cells of bit 3 from a copy
of the final netlist and drives the bit's net from a tie cell of the kind
that synthesis maps (``tests/checks/fold_revision.py``). With
``--to constant`` the script instead ties the net's loads to the constant,
as synthesis folds it. The check failed on a copy of the final netlist
with the tie and on a copy of the synthesized netlist with the constant,
both with the line below.

.. code-block:: text

   REVISION FAIL: bit 3: u_hi is missing

The flow's endpoint check, which fails on an unconstrained endpoint, also
meets the pairs. The timer takes each tie's constant and stops at the other
input of the gate that the bit net feeds, which is then an endpoint
without a required time. The check lists such a pin as held by a revision
tie when an input of its cell is driven by a cell of ``u_revision``, and
does not count it as unconstrained. Release 2.1 has five such pins.

Clock insertion and skew
========================

``flow/clock_check.tcl`` (``make clock-check``) is described in the PRFE
floorplan document, section Clock tree. Every warning and error of its
timer sessions is copied to a message file, and any line that matches none
of two listed patterns fails the check: the kit's adders' output-to-output
arc, which the timer drops, and the fillers and taps, which have no timing
model. The 37 warnings that earlier runs printed, ``object NULL not
found``, came from the open carry outputs of full adders, whose net the
timer returns as the string NULL. A copy of the views with one filler
renamed to an unknown cell failed the check on the unexpected warning.

Mean clock arrival
------------------

The level above balances its clock pins to the mean clock arrival that
the integration notes give for the build. The clock check therefore also
takes the mean late arrival of the rising edge at the flip-flops of each
clock, SRAM clock pins left out, and compares it with the build's
reference at the same corner and mode. The references stand in a table of
the script's own, selected by the build. Release 2.1 is held to release
2.0's means (PRFE integration notes, section Clocks and modes), so that a
level above balanced for release 2.0 takes it unchanged. The derivative
is not a drop-in, and is held to its own means, measured by the same
script on its final layout of run r39 (PRFE integration notes, section
Compact derivative). The check prints a line ``clock mean`` for each
clock, corner and mode, with the number of flip-flops, the mean, the
reference with its release and the change. It fails when the change is
more than 8 ps either way, when a clock has no flip-flop, when no
reference is set for the corner and mode, and when the build has no
table. On the derivative's views of run r39 it passed at SS and FF, with
lines such as the one below.

.. code-block:: text

   clock mean sclk  ss func   13887 flip-flops   252.7 ps, release 2.2  252.7 ps, change  +0.0 ps, window 8 ps

Releases 1.1 and 1.2 were held to release 1.0's means instead, measured on
the views of run r24: ``sclk`` 258.0 ps and ``hclk`` 78.7 ps at SS,
157.9 ps and 45.5 ps at FF, equal in both modes. On the views of run r27
the means moved from them by -3.3 ps (``sclk``) and +5.2 ps (``hclk``) at
SS, and by -5.7 ps and +3.1 ps at FF. Release 2.0's clock pins are
balanced anew at the level above, so its own means replace release 1.0's.

The fault ``clock_root_resistance`` triples the resistance of the root net
of ``sclk`` (``clknet_0_sclk``) in the SS parasitics. Every ``sclk``
register is then delayed alike, so the skew and insertion delay stay within
their limits and only the mean moves out of its window. On release 1.0's
views, against release 1.0's means, it failed the check with the line
below.

.. code-block:: text

   FAIL  sclk ss func: mean clock arrival 291.5 ps at the flip-flops is +33.5 ps off release 1.0's 258.0 ps, over 8 ps

The fault ``clock_leaf_resistance`` multiplies the resistance of one leaf
net of ``sclk`` at SS until its registers arrive late enough to break the
skew limit. Release 2.1's configuration names its nets
(``clknet_leaf_9_sclk`` by 600, ``clknet_0_sclk`` by 3). The derivative's
configuration picks both on its own netlist with
``tests/faults/pick_clock_net.py``, so that a rebuilt tree cannot leave a
fault on a net that is gone. For the leaf the script follows
``adc_data0[0]`` through buffers and inverters to the data input of its
capture register and takes that register's clock net. It fails when the
net is below a clock gate, is not driven by one clock buffer or reaches
anything but register clock pins. For the root it takes the net that the
one buffer below the ``sclk`` port drives, and fails when the port drives
more or fewer buffers. It prints the net's name, and its wire when given
the SPEF. On the layout of run r39 the leaf is ``clknet_leaf_8_sclk``,
which clocks six registers with 413 ohm and 0.65 fF of wire, and a factor
of 1,000 took the ``sclk`` skew at SS to 244.5 ps. The root is
``clknet_0_sclk``, driven by the SLVT root buffer, and a factor of 3 moved
the mean out of the derivative's window.

.. code-block:: text

   FAIL  sclk ss func: skew 244.5 ps is over 80 ps
   FAIL  sclk ss func: mean clock arrival 275.8 ps at the flip-flops is +23.1 ps off release 2.2's 252.7 ps, over 8 ps

Views
=====

``make check-views`` compares each Liberty model with flat timing of the
final netlist and its SPEF at the same corner, one timer session a corner,
and the LEF's pins with the planned edges and layers. For each port group
(``adc_``, ``m_axis_``, ``ahb_``, ``scan_``, the resets) it compares input
setup and hold and the late and early clock-to-output, rise and fall, and
prints the worst port. The model and the flat timing come from the same
netlist and SPEF, so they may differ by 2 ps or 1%, the model's
interpolation and rounding. On the safe side, where the model is
pessimistic, up to 2% of the port's clock period is accepted, because a
pessimistic model hides no failure at the level above. The check also fails
on a model port that flat timing does not reach, a flat port that the model
lacks, a LEF pin off its edge or layer, supply pins off M9, and a view that
is missing or cannot be read. The flat timing fails when a driver with a
load has no parasitics in the SPEF, as the power check does (section
Full-load power). On a copy of release 2.1's views with the SS SPEF cut
after 100 nets it failed with "flat_ports: 77214 loaded drivers have no
parasitics".

``make check-views-broken`` moves ``m_axis_tvalid`` to the west edge in a
copy of the LEF and shifts one setup arc of ``adc_valid`` by 50 ps in a
copy of the SS model, and requires each to fail. Both failed on the views
of the frozen RTL.

Release abstract
----------------

``make check-lef-release`` holds release 2.1's built abstract
(``build/prfe/views/prfe.lef``) to the one committed at release 1.0, which
``tests/views/compare_lef.py`` reads from commit e302da9 with git. It
compares the outline (class, foreign cell, origin, size, symmetry and
site), the pin names, and for every pin its direction, use and every shape
with its layer. Numbers are compared by value. Obstructions are not
compared, since they follow the cells and wires inside the block. The
check prints one line for the outline, one for the pin count and one for
each port group and supply net, and ends with ``LEF-RELEASE PASS`` or
``LEF-RELEASE FAIL``. It fails on any difference, on a LEF that it cannot
read, and when git cannot give release 1.0's file. It reads the LEF that
is there and builds none. On the views of run r27 it passed on all 12
lines, 206 signal pins and the 28 straps of each supply.

The derivative has an outline of its own, so ``make VARIANT=compact
check-lef-release`` compares its built abstract with the one committed for
it, ``views/compact/prfe.lef``, which the script reads as a file
(``--reference``) and names release 2.2 in its lines. The same target then
runs the pin plan check below on the built abstract, and fails when either
fails. On the derivative's views of run r39 both passed, the comparison on
all 12 lines with 206 signal pins and 26 straps of each supply.

The fault ``lef_pin_moved_from_release`` mirrors ``m_axis_tvalid`` to the
west edge in the built LEF. On the LEF of run r27 the check then failed
with the line below.

.. code-block:: text

   lef-release m_axis_    66 pins, direction, use and 66 shapes on M4: m_axis_tvalid has M4 RECT 0 87.552 0.084 87.576 where release 1.0 has M4 RECT 184.488 87.552 184.572 87.576  FAIL

``make check-lef-release-broken`` makes the same damage in a copy of the
built LEF under ``lef_broken/`` in the build folder and passes only when
the check fails on that pin, and for the derivative when the pin plan
check fails on it too. On the derivative's LEF of run r39 it failed with
the lines below, among others.

.. code-block:: text

   lef-release m_axis_    66 pins, direction, use and 66 shapes on M4: m_axis_tvalid has M4 RECT 0 82.752 0.084 82.776 where release 2.2 has M4 RECT 174.012 82.752 174.096 82.776  FAIL
   pin-plan east   66 pins (m_axis_) on M4, stretch 11.210 to 84.078 um (8 % to 60 %), pins 18.924 to 52.524 um, least pitch 0.480 um, release 1.0's order: m_axis_tvalid at (0.000, 82.752) on west edge  FAIL

Pin plan
--------

The derivative's pins keep release 1.0's pin plan on shorter edges (PRFE
floorplan document, section Pins of the derivative).
``tests/views/pin_plan.py`` holds the signal pins of an abstract
(``--lef``) or a placed DEF (``--def``) to that plan. It reads release
1.0's abstract from commit e302da9 with git and takes from it each edge's
pins in their order along the edge. Every one of the 206 signal pins must
be present and inside the die, on its interface's edge, on that edge's
layer (M4 on the west and east, M5 on the north and south) and within the
edge's stretch. The stretches are a table of the script's own, as
fractions of the edge from its west or south end: 20 % to 80 % on the
west, 8 % to 60 % on the east, 6 % to 60 % on the north and 4 % to 40 %
on the south. Neighbours on an edge must stand at least 0.48 um apart,
and each edge's pins must come in release 1.0's order. The supply pins are
left out.

The check prints a line for the pin count and one for each edge, with its
stretch, the span of its pins, the least pitch and the order, and ends
with ``PIN-PLAN PASS`` or ``PIN-PLAN FAIL``. A missing or unknown pin, a
pin shape that it cannot read, a DEF without its pins, a LEF whose origin
is not 0 0, and a failure of git fail it. ``make check-pin-plan`` runs it
on the built LEF, or on the DEF that ``PIN_PLAN_VIEW`` names (CI gives
``--def build/prfe_compact/place.def``). On the derivative's abstract of
run r39 it passed with the lines below.

.. code-block:: text

   pin-plan signal pins 206, release 1.0 206  pass
   pin-plan west   27 pins (adc_, sclk, srst_n) on M4, stretch 28.026 to 112.104 um (20 % to 80 %), pins 82.284 to 112.044 um, least pitch 0.480 um, release 1.0's order  pass
   pin-plan east   66 pins (m_axis_) on M4, stretch 11.210 to 84.078 um (8 % to 60 %), pins 18.924 to 82.764 um, least pitch 0.480 um, release 1.0's order  pass
   pin-plan north  95 pins (ahb_, hclk, hresetn) on M5, stretch 10.446 to 104.458 um (6 % to 60 %), pins 10.764 to 93.324 um, least pitch 0.480 um, release 1.0's order  pass
   pin-plan south  18 pins (scan_) on M5, stretch 6.964 to 69.638 um (4 % to 40 %), pins 7.404 to 69.324 um, least pitch 0.480 um, release 1.0's order  pass
   PIN-PLAN PASS

``make check-pin-plan-broken`` makes two copies of the built LEF under
``pin_plan_broken/`` in the build folder with ``tests/views/damage_view.py``.
In the first, ``adc_data0[10]``, the first pin of the west edge, is moved
to the first free slot past ``sclk``, out of release 1.0's order. In the
second, ``scan_in[0]``, the first pin of the south edge, is moved 0.96 um
toward the corner, off the start of its stretch. The target passes only
when each copy fails on its own pin. On the derivative's LEF of run r39
the two copies failed with the lines below.

.. code-block:: text

   pin-plan west   27 pins (adc_, sclk, srst_n) on M4, stretch 28.026 to 112.104 um (20 % to 80 %), pins 82.764 to 112.044 um, least pitch 0.480 um: order differs at pin 1: adc_data0[11] where release 1.0 has adc_data0[10]  FAIL
   pin-plan south  18 pins (scan_) on M5, stretch 6.964 to 69.638 um (4 % to 40 %), pins 6.444 to 69.324 um, least pitch 0.480 um, release 1.0's order: scan_in[0] at 6.444 um off the stretch  FAIL

Full-load power
===============

``make power`` (PRFE power at low load, sections Limits and Results) also
fails when the standard-cell power of the workload run at TT is over
``POWER_FULL_LIMIT_MW`` in ``tests/power/power.mk``. The limit is 30.0 mW
for release 2.0, whose runs are simulated at 0.8 ns, and was 27.3 mW for
releases 1.1 and 1.2 at 888.9 ps. The summary prints a line ``power_full``
with the figure in mW, the limit and ``pass`` or ``FAIL``, and
``POWER FAIL`` follows a failure. Run r27 passed with 25.594 mW. Against
the limit of 27.3 mW, release 1.0's reports of run r24 failed it with the
line below.

.. code-block:: text

   power_full           28.764 mW  limit 27.3 mW  FAIL

The fault ``full_load_busier`` multiplies the toggle rate of every net of
the workload run by 1.5 (``tests/faults/busy_nets.py``), and the power is
analysed again without a new simulation. The ``power_full`` line is the
only one in mW and prints ``FAIL`` only over the limit, so the fault is
judged on that line alone.

The analysis reads the views' SPEF and fails when a driver that has a
load has no parasitics in it, which a SPEF of another netlist would show.
Drivers with no load are only counted: the spare carries of the adders,
and in release 2.1 the open outputs of the spare cells and of the revision
ties (1,488 such drivers). Up to release 2.0 the check allowed 1% of the
nets without parasitics, which the spares' open outputs alone exceed. The
analysis of release 2.1's netlist with release 2.0's SPEF failed with the
line below.

.. code-block:: text

   power: 274970 loaded drivers have no parasitics in .../prfe.ss.spef

Unit benches and pending rows
=============================

``make -f tests/units.mk unit-check`` runs every unit bench under
``tests/unit/`` and every test under ``tests/review/``. Each prints a line
``CASE PASS`` or ``CASE FAIL`` for every case and ends with a count.
``tests/checks/pending_cases.py`` then holds the results to
``signoff/pending``, whose own rows name their cases in
``tests/checks/pending_cases.txt``. It fails on a failing case that no row
covers, on a listed case that passes, on a part that prints no count or a
count that its lines do not give, on an exit code that contradicts the
cases, on a list entry whose row is gone, and on a folder of
``tests/unit/`` that no part runs. CI runs it. ``make -f tests/units.mk
pending-check-broken`` builds eight bad inputs and requires each to be
judged as the rules say.

With the timing unit's start line every case passes, so ``signoff/pending``
holds no row of the project's own.

Register unit bench
-------------------

The register unit's testbench (PRFE block specification, section Register
block) is the only bench that draws the phase between ``sclk`` and
``hclk``. The block testbench keeps ``hclk`` at a fixed phase to ``sclk``,
and at the ratio of 25/8 it meets only eight offsets between their edges,
so the crossing is tried over its phases here alone. The part ``regs`` of
the unit-check runs the testbench at 0.8 ns on 64 seeds, each with its own
start of ``sclk`` and offset of ``hclk``, and every access is held to the
wait state bound of its case (PRFE interface specification, section Bus
interface). The part passes only when every seed passes, and its last lines
give the largest wait states over all seeds against their bounds.
``make -C tests/unit/regs negative`` runs the two altered copies of the RTL
at the same period and passes only when both fail. A run on the RTL of
release 2.0 ended with the lines below.

.. code-block:: text

   WAIT STATES over 64 of 64 seeds: largest 9 (bound 15), free 5 (bound 7), after 6 (bound 10), reset 9 (bound 15)
   CASES 64 run, 0 failed

At 0.8889 ns the same 64 seeds also pass, with 7 wait states at most after
another access.

REFUSED case
============

The case ``refused`` drives the block through detections at the edges of
the cut hold, brings REFUSED and MISSED to different counts, writes and
reads every counter, clears MISSED and REFUSED with an event in the cycle
of the clear and in the cycle before it, and applies ``srst_n`` in
mid-count. It runs on its own bench, ``tests/bench/prfe_refused_tb.sv``,
because the locked testbench takes only its listed runs. The bench checks
every beat, the beat spacing, the latency limit of 6,400 cycles and the
counters at each point of the case. At 25/8 a free-running ``hclk``
launches writes that land on only 8 of every 25 ``sclk`` edges, so the
bench lengthens one low phase of ``hclk``, with the bus idle, before each
clear that must meet an event. It fails unless all four such clears are
made.

``make refused-tests`` runs the steps below, and fails when any of them
fails.

.. table:: Steps of make refused-tests

   ========================  ==================================================================
   Target                    Check
   ========================  ==================================================================
   ``refused-data``          The generator, with the reference model, gives the committed case
   ``refused-bench``         The bench passes on the RTL at the grade's ``sclk`` period
   ``refused-broken``        Each of four damaged copies fails on the counter that it damages
   ``refused-reset-broken``  A copy without REFUSED's reset fails the four-state reset run
   ========================  ==================================================================

The four damaged copies are REFUSED cleared by a write of FLAGGED
(``refused_decode``), FLAGGED cleared by a write of REFUSED
(``flagged_decode``), the cut hold sampled one cycle after the detection
(``refused_late``), and a write of REFUSED that loses the event of its
cycle (``refused_clear``). Each patch must change exactly one line of the
RTL. ``make signoff`` runs ``refused-reset``, the four-state reset run with
its read of REFUSED, and ``refused-tests``, and CI runs ``refused-data``
and ``refused-bench``. The sign-off command runs the bench as an extra
bench with ``+period_ns=0.8``, and two faults of its configuration
(``refused_reset.patch`` and ``refused_decode.patch``) must turn
``refused-reset`` and ``refused-bench`` from pass to fail.

A run of ``make refused-tests`` on the RTL of release 2.0 at 0.8 ns made
all four trials and passed. Each damaged copy failed with a line such as
the one below.

.. code-block:: text

   refused-broken: refused_clear fails: REFUSED cleared 0 cycles after its event: 0x05c reads 0x00000000, expected 0x00000001

Case bench cases
================

The case bench runs the case folders below, each written by
``tests/cases/generate.py`` with the reference model's beats and counters,
and each checked on every beat, the beat spacing, the latency limit and
the counters. It is built with RTL assertions, and a failed assertion fails
its run whatever the bench printed. A case names its filter length in
``info.hex``, and a case at 25 taps runs on a build from a copy of the top
level with that default, since the bench sets no parameter.

.. table:: Cases of the case bench

   ======================  ======  ==================================================================
   Case                    Taps    Content
   ======================  ======  ==================================================================
   ``eos_twice``           13      An eos on a sample with two interpolants, which must clear the
                                   cut hold
   ``eos_locked``          13      A flush of 65 fill symbols under loop shifts outside the gain
                                   bounds, so the frame is open at its eos, whose last symbol is
                                   decided on line entry 0
   ``preamble_change``     13, 25  Noise segments until the line's write pointer rests at entry 1,
                                   then RUN cleared, IDLE polled, PREAMBLE changed and RUN set, and
                                   one frame with the new preamble
   ``cut_hold``            13, 25  A ramp that holds W at 3,072, a frame cut one or two references
                                   into its second block by broken-up zero runs, and a detection
                                   on the cut hold's first free step
   ``start_load``          13, 25  A ramp that drives the integrator to its clamp, with the start
                                   estimate loaded after the acquisition, so that two references
                                   come 4 cycles apart
   ======================  ======  ==================================================================

The generator checks each case's own condition and stops otherwise: the
symbols that entered the line before the change (211), the cut's place and
W, the load's position and the closest references, and for ``eos_locked``
fewer than 68 fill symbols, the last symbol at entry 63 and the frame ended
by the eos (seen to stop at the reset shifts and with the valid dropped 7
cycles earlier). Each case at 13 taps
also runs as an extra bench of the sign-off configurations. On the RTL
before the three mends, ``preamble_change_13`` read FRAMES 0 and lost
every beat, both ``cut_hold`` cases failed ``a_free_on_acquire`` and both
``start_load`` cases failed ``a_reference_spacing``. ``preamble_change_25``
passed there too, because at 25 taps the burst's preamble is decided after
the pointer has passed entry 0, so it is a regression case only.

Faults
======

Each own check that ``make signoff`` or CI runs has a ``[[fault]]`` in
``signoff/prfe.toml``, which the sign-off command plants in a copy of the
project and its build, except the checks whose passing result is itself a
failure. The formal suite has its planted faults and witnesses, and
``bench-line-mutant`` was seen to fail when given case eos_twice (section
Runs). The derivative's configuration,
``signoff/prfe_compact.toml``, has the same faults on the derivative's
build folder, each run with ``VARIANT=compact``. Every fault that names a
layout object finds it by query on the build's own layout, except the two
clock faults of release 2.1, whose nets are those of its layout of run
r38. The table below lists the faults.

.. table:: Faults of the own checks

   ============================  ===========================================  ==========================
   Fault                         Damage                                       Check that must fail
   ============================  ===========================================  ==========================
   floorplan_channel             SRAM channel set to 12.42 um                 ``make check-floorplan``
   clock_leaf_resistance         One leaf net's SS resistance 600 times       ``make clock-check``
                                 (release 2.1), the ADC capture leaf's
                                 1,000 times (derivative)
   clock_root_resistance         ``sclk`` root net's SS resistance three      ``make clock-check``
                                 times
   idle_without_gating           Idle activity replaced by full load          ``make power``
   full_load_busier              Full-load toggle rates 1.5 times             ``make power``
   reset_tlast                   Reset of ``m_axis_tlast`` removed            ``make reset-x``
   scan_chain_cut                One link of chain 3 cut in the netlist       ``make scan-shift``
   scan_enable_tied              Scan enable of one chain 3 flop tied low     ``make scan-shift``
   spare_cluster_removed         The spare cluster picked by query removed    ``make spare-check``
                                 from the DEF
   revision_pair_folded          Tie pair of REVISION bit 3 folded            ``make revision-check``
   slvt_everywhere               Every cell swapped to SLVT                   SLVT share
   view_pin_moved                ``m_axis_tvalid`` moved to the west edge     ``make check-views``
   lef_pin_moved_from_release    ``m_axis_tvalid`` moved to the west edge     ``make check-lef-release``
   refused_reset                 Reset of REFUSED's count removed             ``make refused-reset``
   refused_decode                REFUSED's clear decoded without address      ``make refused-bench``
                                 bit 2
   pending_sine_entry            One sine table entry one too high            Pending comparison
   pending_row_kept              A pending row whose case passes              Pending comparison
   ============================  ===========================================  ==========================

Mutants
=======

The sign-off command draws 30 mutants over all modules and 20 in control
logic, and judges them by the twelve counted bench runs. A release counts
no extra bench. The table below lists every mutant that survived the bench
in the final draw or an earlier one, and how each was settled.

.. table:: Surviving mutants and how they were settled

   =========================================  ========================================  ======================================
   Mutant                                     Settled by                                Result
   =========================================  ========================================  ======================================
   Sync window energy bit 16 stuck at 0       Bench run regs, whose second burst        Killed in a counted run
                                              echoes its first preamble in the
                                              quantum slots
   Derotator ``near_end`` inverted            Bench run gaps, a frame of one            Killed in the draws up to release
                                              reference whose block becomes ready       2.2; survivor 107 of the draw of
                                              after it is the derotator's entry,        releases 2.3 and 2.4, argued below
                                              under a later frame's flush; then a       and not proved
                                              written argument
   Sync ``held_eos``: ``in_eos`` stuck at 0   Written argument                          Survivors 30 and 108 of the draw of
   in its set term, and its value after                                                 releases 2.3 and 2.4, not proved
   ``hold_input`` stuck at 1
   Derotator ``first_ram`` load condition     Formal proof on the phase unit and the    Equivalent, proved with every input
   inverted                                   derotator together                        free; the sign-off command still
                                                                                        counts it as a survivor
   Sync line write with its enable stuck at   Case eos_locked on the case bench, a      Killed by ``bench-line-mutant``; not
   1 (earlier draws only)                     frame open at its eos                     in the draw of releases 2.3 and 2.4
   qbuf clock gate enable ``busy_qbuf``       Written argument, monitors in the bench   Survivor, not proved
   inverted                                   runs and in 200 random stimuli
   Timing ``second_eos`` stuck at 0           Case eos_twice on the case bench, an      Killed in an extra run; the sign-off
                                              eos on a sample with two interpolants     command counts it as caught
   CORDIC busy without the terms of stages    Written argument, monitors in the bench   Survivor, not proved
   0 to 11 and of the results                 runs and in eos_twice
   =========================================  ========================================  ======================================

The draw of releases 2.3 and 2.4 caught 28 of 30 mutants over all modules
and 17 of 20 in control logic with the design's own bench (runs r45 and
r46), with survivors 17 (``busy_qbuf``), 30 and 108 (``held_eos``), 92
(``first_ram``) and 107 (``near_end``).

``held_eos`` is the eos that the sync unit's input register keeps behind a
held symbol. A symbol is held only across a start estimate's load, and an
eos comes at least 55 samples after it, since the trigger sample and the
23 after it carry no fill, the load comes 64 samples after the trigger,
and a flush gives 96 fill samples before its eos. No input reaches the two
mutants' changes, which is argued and not proved.

With ``near_end`` inverted, a symbol away from a block's end also needs
the block closed, and one near it does not. Every release comes after its
block is closed: a release waits for 400 later symbols, more than a block
holds, so the next reference has closed the block's tail, or for a flush,
which follows the ``frame_end`` that closes it. The two conditions then
agree, which is argued and not proved. The frame of run gaps that killed
the mutant in earlier draws no longer kills it on releases 2.3 and 2.4,
and no other test was found that tells the two apart.

The ``first_ram`` proof is described in the folder of the formal proofs
(Formal mutant proofs). It composes the phase unit, the derotator and the
clock control, cuts only data (CORDIC, gain units, SRAM read data), leaves
the references, events, configuration and store signals free, and assumes
only a reset in the first cycle. It shows that the mutant's register equals
``first_ram`` at every read. Inputs that start blocks with both forward RAMs
busy do not break it, because a backward pass waits for a free smoothed RAM
and can therefore never come round to the derotator's entry. It has a
planted fault that makes it fail (``make -f tests/formal/formal.mk
formal-bad``) and a witness that its claim is not vacuous.

The sync line write with its enable stuck at 1 was held equivalent by a
proof until the write pointer was set to 0 at eos. From then on the mutant
rewrites line entry 0 after an eos while the ended segment's last steps can
still read it at the gate. Those steps are dropped only if the flush has
cut the frame, at its 68th fill symbol. A flush gives 159 filled samples to
the interpolator, so a timing step frozen above about 4,820 gives fewer
symbols, and the frame is still open at the eos. Case ``eos_locked`` sets
loop shifts KP = 18 and KI = 7, which the TIMING register accepts but which
lie outside the timing unit's gain bounds, and gets 65 fill symbols with
the segment's last symbol at entry 63. On a copy of the RTL with the mutant
its last eight beats differ and FLAGGED reads 37 instead of 36. ``make -f
tests/bench.mk bench-line-mutant`` requires that failure, and it fails
itself when given case eos_twice, which the mutant passes. The proof was
removed from the formal suite. The frame then ends at the eos, and its
last decided symbol is the one after the first filled slot, within the
fill rule's allowance of four slots, so the flush adds no symbol made of
flush zeros. Within
the bounds, a monitor in a copy of the RTL saw at least 75 fill symbols
before every eos of the thirteen bench runs, and a model sweep of the
eos_twice frame (restart gaps of 1 to 16 cycles, drop points from 40 to 200
cycles, +-200 ppm, the reset shifts and KP = 19, KI = 12) gave at least 79.
The monitor and the sweep script are not committed.

The ``busy_qbuf`` mutant changes the qbuf unit's clock only in a cycle in
which ``busy_qbuf`` is 1, ``busy_sync`` and ``busy_derot`` are 0, and reset
and the scan inputs are low. With qbuf idle and both neighbours idle its
inputs are quiet, so the opposite change (a clock while qbuf is idle) moves
no register. The argument that this state is never reached runs as
follows.

1. A pending write, an SRAM enable or a pending read of qbuf comes with
   derot busy: a word is written only after a quantum symbol has arrived
   and before that symbol is released, so ``symbol_count`` differs from
   derot's slot, and every read comes from derot's own release stages.
2. ``flush_wait`` or ``symbol_flush`` alone follows a ``frame_end`` by one
   or two cycles. If the frame that ended holds a quantum symbol, that
   symbol is still stored, because its release needs more than 400 stored
   symbols or the flush that has not yet begun.
3. The frame therefore holds only its reference 0, and the step after its
   acquisition ended it, by a cut or by the eos.
4. Within a segment the sync unit is busy in every cycle, since each beat
   keeps it busy for 12 cycles and beats come at most 7 cycles apart (the
   timing step is bounded to 0.75 to 1.25 input samples). Sync can be idle
   one or two cycles after the ``frame_end`` only if that step came from one
   of the segment's last beats, so the acquisition's triggering symbol is
   among the last three beats of the segment.
5. Those beats come from the flush, at least 300 zero cycles after the
   valid dropped and past the 192nd zero cycle, so they carry ``rok`` = 0
   and no acquisition can take place.

Steps 1, 2 and 5 follow from the RTL of qbuf, derot and the down-converter.
Step 4 rests on the bound of the beat spacing, which no proof covers. A
frame of one reference without a quantum symbol does occur (bench run gaps),
and a monitor found ``frame_end`` with an empty store and derot idle there,
but sync busy in both following cycles. Over the thirteen bench runs and 200
random stimuli, run on the RTL before the cut hold was added, the state was
never reached, and the mutant left every run's output unchanged. The bench
runs of the final RTL leave it alive as well.

The ``second_eos`` mutant loses an eos that comes with a sample giving two
interpolants, because such an eos travels with the second one. No counted
run has one. The end of a burst always pulls the timing loop's integral
down, so the step that the flush freezes is 4,096 or more and gives no
second interpolant. The case eos_twice therefore restarts the transmitter's
symbol clock 0.62 symbol late after a blanking of two cycles, 100 references
before the end of a frame's burst, which leaves the integral high when the
flush freezes it. The valid drops 140 cycles into that stretch, where the
model gives two interpolants for the eos sample, and the generator stops if
it does not. The flush cuts the frame and only the eos clears the cut hold,
so the next burst's frame is acquired only if the eos reaches the gate. On a
copy of the RTL with the mutant, and on the sign-off command's mutated
design with mutant 110 selected, the case misses the 512 beats of that
frame and reads FRAMES 1, MISSED 1, GAPS 1 and SYMBOLS 318, where 2, 0, 2
and 830 are expected. The thirteen runs of the main testbench pass on that
copy. The timing unit bench's case eos_mix, which puts an eos after every
count of interpolants, fails on it as well (597 beats from the model, 593
from the RTL), but the sign-off command does not run unit benches.

The main testbench takes only the run names that it lists, so eos_twice
runs on the case bench ``tests/bench/prfe_case_tb.sv``, a second extra
bench of the sign-off configuration. It takes any traffic case of one
segment by ``+case=``, writes the configuration with its read-back, drives
the ADC words, and checks every beat, the beat spacing, the latency limit
of 6,400 cycles and the counters. ``make -f tests/bench.mk bench-cases``
runs it, and ``bench-cases-negative`` requires each damaged copy that
``bench-negative`` makes to fail on it. All eleven fail.

The CORDIC busy mutant keeps only the terms of stages 12 to 16. It drops
those of stages 0 to 11, of the rounding stage and of the two result
flags. It changes the phase unit's clock gate only in a cycle in which such
a stage holds a pass, the rest of the phase unit is idle, and ``busy_sync``,
``busy_derot`` and reset are low. It withholds an edge of the derotator's
clock, whose gate also takes ``busy_phase``, when ``busy_qbuf`` is low as
well. STATUS.IDLE changes only where the phase gate would. The argument
that no output changes runs as follows.

1. A rotating pass is counted in the derotator's ``field_count`` from
   ``stage[6]`` until its ``rotated_valid``, so ``busy_derot`` covers it.
2. A vectoring pass starts in the cycle after ``ref_valid``, or one cycle
   later when a rotating pass takes the CORDIC first, and its dropped terms
   end at most 21 cycles after ``ref_valid``.
3. At its next step the gate follows every reference with a quantum symbol
   or a frame end, and ``symbol_delay`` or ``end_delay`` then holds
   ``busy_phase`` for 24 cycles, past the end of the pass.
4. Until that step sync is busy. Within a segment timing symbols come at
   most 12 cycles apart, also where the start estimate reloads the symbol
   flag, and each keeps sync busy for its 12 pipeline stages. An eos keeps
   sync busy until the frame end that it causes. The depth of the pipeline
   leaves no margin over the spacing.
5. The phase gate therefore never changes. The derotator's gate does, in
   the first cycles of a vectoring pass that opens a frame while every
   other unit is idle. A derotator edge there moves no register if no block
   is ready, ``spacing`` has saturated, ``depth_ok`` is 0, no flush waits at
   the release pointer and no rotation result arrives. All of this follows
   from an idle derotator except ``depth_ok``, which an idle derotator can
   hold stale only after its 11-bit store count has wrapped. That needs more
   than 1,024 stored symbols, which the assertion ``a_store_capacity``
   rules out in simulation and no proof covers.

Monitors in a copy of the RTL, run on the thirteen bench runs and
eos_twice, found the phase gate unchanged in every cycle. The derotator's
gate was changed in 78 cycles, three for each frame that started from
idle, and in none of them would a derotator edge have moved a register.
The mutant passes all fourteen runs. Steps 1 to 4 rest on reading the RTL
of the derotator, the sync gate and the timing unit, and step 5 on the
store capacity, so the mutant stays a survivor. A proof would need the
front units, sync, the phase unit, the derotator and the symbol store
together, with the store capacity proved first.

Front end against release 1.0
=============================

The formal proof ``front_miter.prove`` (folder of the formal proofs,
section Released and changed front end) shows that commit fdcc1bd, which
removed the load enables of the down-converter's stage 1 and 2 registers,
of both stages of its mixer multipliers and of the filter's operand,
quadrature and partial-product registers, changes no output. It composes
two complete copies of the clock control, the down-converter and the filter
at 13 taps, wired as in the top level, each on its own gated clocks through
the behavioural clock gate model. One copy is release 1.0's RTL, which
``tests/formal/formal.mk`` reads from commit e302da9 with ``git show`` at
run time and renames with the suffix ``_r10``. The run fails when git
cannot give a file. The other copy is the work tree. The copies share every
input, and all are free, the scan and reset inputs included. The sample
clock toggles on every solver step and the host clock at free steps. The
only assumption on the design's state is that both copies start with their
reset synchronizers in reset, beside the congruence of equal arithmetic
described below. The claim is that all 85 output bits of the two
copies (gated clocks, resets and idle of the clock control, every output of
both units) are equal in every step from the first sample clock edge on.

The claim is proved by k-induction in 2 steps with Z3, with 22 invariants:
every register of the same logic in both copies is equal, and one without a
reset whenever it is read. Every register without its load enable equals
its released twin in every cycle in which its consumer's pipeline bit is
set (``take_1`` to ``take_4`` in the down-converter, ``stage[0]`` to
``stage[2]`` in the filter). Four more invariants hold facts of the shared
pipeline control and clock gates, among them that the filter never sees an
input in the cycle after one, the only case in which the two operand loads
differ. The solvers cannot carry an equality that holds only under a
pipeline bit through a bit-blasted multiplier: a lone 16 x 8 product gave
no answer in 100 s with Yices and in 60 s with Z3, and the whole proof did
not end in 30 minutes. The miter therefore computes each block between
pipeline registers once more on each copy's operands, and the proof assumes
congruence, that equal operands give equal values. This holds for any
function and removes no behaviour, and Yosys merges these blocks with the
copies' own, which hands the solver the equal outputs. The sine tables are
kept as logic, since as ROMs they would be free memory in induction.

The planted fault ``front_miter.bad`` lets the changed copy's NCO
accumulator advance in every clock cycle, not only on a take. The proof
then fails on the NCO invariant at step 5. With the claim alone, the fault
reaches the down-converter's ``out_i`` at step 19. The witness
``front_miter.toggle`` finds at step 35 a trace in which both copies agree
and both units' ``out_valid`` rise twice, with ``out_i`` and ``out_q``
changed between the two outputs. The proof took 43 to 58 s on two threads
(base case and induction), the fault 8 to 11 s and the witness 96 to 115 s
(BMC with Yices), and all formal runs together 8 min 8 s without ``-j``.
The spacing proofs of the down-converter and filter cut the multipliers and
taps as whole instances, so the ports that fdcc1bd removed change nothing
there, and they pass unchanged.

The proof leaves out the other units, whose busy flags are free, other tap
counts, scan shift, the clock gate cell beyond its behavioural model,
power-up without a reset, timing and the netlist. It takes the equality of
the products and sums from the congruence assumption instead of deriving
it. Two edits of the changed filter were tried against it, the operand
loaded from ``in_i`` alone and a tap's low coefficient half cut to 7 bits,
and induction failed for both, so the congruence assumption does not let a
changed block through.

Release 1.2 against release 1.1
===============================

Release 1.2 was built as an ECO on release 1.1's layout, and its own
checks ran on that build. A miter proof of release 1.1's and 1.2's
register unit and frame gate showed every response, wait state, read value
and output kept, apart from the read data of 0x05C and PARAMS, and failed
on its planted decode fault (design review E1). The ECO's targets ran the
checks above on the ECO layout and the patched RTL, with the faults of the
ECO's own sign-off configuration. These checks are kept with release 1.2 at
commit 1851e11, whose ``make signoff`` runs them, and their results are in
the record of run r29. They are not run on main, which holds release 1.2's
RTL with the patch applied.

Runs
====

The table below lists the last runs of these checks and their results. The
own checks of run r27 ran within ``make signoff`` from a clean checkout of
commit 9969601. Those of release 1.2 ran within ``make signoff`` from a
clean checkout of commit 1851e11 and are given in the record of run r29.
The register unit bench and the REFUSED case were run on their own on the
RTL of release 2.0 (commit 9130a05), at 0.8 ns. The spare, revision and
chain checks of release 2.1 were run on its final layout and netlist, and
the revision check also on its synthesized netlist, each on its own. The
checks of the derivative were run on its build of run r39, each on its
own, and its faults by hand on copies of that build.

.. table:: Runs

   ==========================================  =================================  ==================================================
   Check                                       Input                              Result
   ==========================================  =================================  ==================================================
   ``make reset-x``                            RTL, run r27                       RESET-X PASS
   ``make check-floorplan``                    Floorplan and placement, run r27   Pass, 52.02% at the start
   SLVT share                                  Final netlist, run r27             4.76% of 67,543 cells, pass
   ``make scan-shift``                         Final netlist, run r27             Pass, 8 chains, 3,926 shifts
   ``make scan-shift-broken``                  Final netlist of run r16, cut      Fails on chain 3, as it must
   ``make clock-check``                        Views of run r27                   Pass, SS and FF, both modes, means
                                                                                  within 5.7 ps of release 1.0's
   ``make check-views``                        Views of run r27                   Pass, 41 items
   ``make check-lef-release``                  Views of run r27                   Pass, 12 lines
   ``make check-lef-release``                  LEF of run r27, pin moved          Fails on ``m_axis_tvalid``, as it must
   ``make power``                              Routed layout, run r27             Pass, 25.594 mW, 1.67%, 29.08%
   ``make power``, limit 27.3 mW               Reports of run r24                 Fails at 28.764 mW, as it must
   ``make check-views-broken``                 Views of the frozen RTL, damaged   Both damaged views fail, as they must
   Formal proofs, ``formal``                   RTL, run r27                       6 proofs pass, the front-end miter among them
   Formal proofs, ``formal-bad``               Planted faults, run r27            Each of 6 fails its proof, as it must
   Formal proofs, ``formal-witness``           RTL, run r27                       4 witness traces found
   ``make -f tests/units.mk unit-check``       Commit 7cdad3e                     Every case passes, no pending row of its own
   ``pending-check-broken``                    Eight bad inputs, CI               Each judged as required
   Faults of the sign-off command              Run r27                            12 of 12 turn their check from pass to fail
   ``bench-cases``                             RTL after fdcc1bd                  eos_twice passes
   ``bench-cases``                             Commit 3b72d8b                     All eight cases pass, eos_locked among them
   ``bench-line-mutant``                       Commit 3b72d8b, line write mutant  eos_locked fails at beat 270, as it must
   ``bench-line-mutant``, case eos_twice       Commit 3b72d8b, line write mutant  Fails, since eos_twice passes, as it must
   Formal proofs, ``formal``                   Commit 3b72d8b                     5 proofs pass
   Formal proofs, ``formal-bad``               Commit 3b72d8b                     Each of 5 fails its proof, as it must
   ``bench-cases-negative``                    Eleven damaged copies              Each fails, as it must
   Sign-off command, mutants only              RTL after fdcc1bd, both extra      Pass, survivors 17, 92 and 109
                                               benches
   ``make -C tests/unit/regs``                 Commit 9130a05, 0.8 ns             64 seeds pass, wait states at most 9 (bound 15)
   ``make -C tests/unit/regs negative``        Commit 9130a05, 0.8 ns             Both altered copies fail, as they must
   ``make refused-tests``                      Commit 9130a05, 0.8 ns             Pass with 4 trials. The 4 damaged copies and the
                                                                                  copy without REFUSED's reset each fail
   ``make spare-check``                        Final layout, release 2.1          Pass, 90 clusters, every kind within 19.0 um
   ``make spare-check``                        Same, cluster 36 removed           Fails at 24.3 um, as it must
   ``make revision-check``                     Final layout, release 2.1          Pass, 0x00, 8 pairs side by side
   ``make revision-check-synth``               Synthesized netlist, release 2.1   Pass, 0x00
   ``make revision-check`` and ``-synth``      Same, bit 3 folded                 Each fails on bit 3, as it must
   Chain trace of ``make scan-shift``          Final netlist, release 2.1         Pass, 14,003 flops on 8 chains and ``scan_en``
   Chain trace of ``make scan-shift``          Same, one scan enable tied         Fails on chain 3, as it must
   ``make check-floorplan``, compact           Floorplan and placement, run r39   Pass, 503 rows of 3,144 sites, 60.11% at the start
   ``check-floorplan-broken``, compact         Netlist of run r39 on 534 rows     Fails on the core and 53.33%, as it must
   ``make check-lef-release``, compact         Views of run r39                   Pass, 12 lines, and PIN-PLAN PASS
   ``check-lef-release-broken``, compact       LEF of run r39, pin moved          Fails on ``m_axis_tvalid``, as it must
   ``check-pin-plan-broken``, compact          LEF of run r39, two pins moved     Each fails on its pin, as it must
   ``make clock-check``, compact               Views of run r39, mode func        Pass, SS and FF, means equal to the set ones
   ``make spare-check``, compact               Final layout, run r39              Pass, 86 clusters, every kind within 17.3 um
   ``make spare-check``, compact               Same, cluster 6 removed            Fails at 30.1 um, as it must
   Clock faults, compact                       Views of run r39                   Skew 244.5 ps and mean +23.1 ps, each fails
   ==========================================  =================================  ==================================================
