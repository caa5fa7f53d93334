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
would at power-up. Both clocks run from time 0 (``sclk`` at 0.8889 ns,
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
   ``ahb_hrdata``        End of the STATUS read              All 32 bits
   ====================  ==================================  ==========================================

The STATUS register (0x034) is read 8 ``hclk`` cycles after both resets
have been released. The read must end within 64 wait states with an OKAY
response. The run then goes on for 512 ``sclk`` cycles and ends with a line
``RESET-X PASS`` or ``RESET-X FAIL``. Each problem is also reported as an
error with its time and the values seen, and the simulator then exits with a
non-zero code. ``make reset-x`` fails on that code, and also when the log
holds no ``RESET-X PASS`` line, so a crash, a missing file or the 5 us
time-out fails the run.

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

Kit models
==========

The runs use the kit's own Verilog models, copied at run time into
``build/checks/kit/`` by ``tests/checks/cell_models.py``. The kit models only
the RVT cells, so the copy repeats every cell model under its LVT and SLVT
names, which have the same function. The SRAM models OR each write into the
old word, and the copies write plainly, as the macros do. The script fails
when a model file is missing or the write line is not found exactly once.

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
is missing or cannot be read.

``make check-views-broken`` moves ``m_axis_tvalid`` to the west edge in a
copy of the LEF and shifts one setup arc of ``adc_valid`` by 50 ps in a
copy of the SS model, and requires each to fail. Both failed on the views
of the frozen RTL.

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

Faults
======

Each own check that ``make signoff`` or CI runs has a ``[[fault]]`` in
``signoff/prfe.toml``, which the sign-off command plants in a copy of the
project and its build. The table below lists them.

.. table:: Faults of the own checks

   =========================  ==========================================  ========================================
   Fault                      Damage                                      Check that must fail
   =========================  ==========================================  ========================================
   floorplan_channel          SRAM channel set to 12.42 um                ``make check-floorplan``
   clock_leaf_resistance      One leaf net's SS resistance ten times      ``make clock-check``
   idle_without_gating        Idle activity replaced by full load         ``make power``
   reset_tlast                Reset of ``m_axis_tlast`` removed           ``make reset-x``
   scan_chain_cut             One link of chain 3 cut in the netlist      ``make scan-shift``
   slvt_everywhere            Every cell swapped to SLVT                  SLVT share
   view_pin_moved             ``m_axis_tvalid`` moved to the west edge    ``make check-views``
   pending_sine_entry         One sine table entry one too high           Pending comparison
   pending_row_kept           A pending row whose case passes             Pending comparison
   =========================  ==========================================  ========================================

Mutants
=======

The sign-off command draws its mutants from the RTL and judges them by the
bench runs. Before the start line was added, the survivors were a unit
clock gate enable (``busy_qbuf``), bit 16 of the sync window energy, the
sync line's write without its valid, and two conditions of the derotator
(``near_end``, ``first_ram``). The run ``preamble_echo`` kills the window
energy mutant. The line-write and ``first_ram`` mutants were each shown
equivalent by a k-induction run on a copy of their unit, under an
assumption about the neighbouring unit that the bench checks in all its
runs but that is not proved, so they count as survivors. ``busy_qbuf``
changes only a state that no bench run reaches, and ``near_end`` only a
block of one reference without a released symbol, which no run was built to
reach. Both stay survivors. The counts of the sign-off run on the final
RTL are given in the README.

Runs
====

The table below lists the last runs of these checks and their results. The
own checks of run r21 ran within ``make signoff`` from a clean checkout.

.. table:: Runs

   ==========================================  =================================  ==================================================
   Check                                       Input                              Result
   ==========================================  =================================  ==================================================
   ``make reset-x``                            RTL, run r21                       RESET-X PASS
   SLVT share                                  Final netlist, run r21             5.63% of 66,260 cells, pass
   ``make scan-shift``                         Final netlist, run r21             Pass, 8 chains, 3,922 shifts
   ``make scan-shift-broken``                  Final netlist of run r16, cut      Fails on chain 3, as it must
   ``make clock-check``                        Views of run r21                   Pass, SS and FF, both modes
   ``make check-views``                        Views of run r21                   Pass, 41 items
   ``make check-views-broken``                 Views of the frozen RTL, damaged   Both damaged views fail, as they must
   ``make -f tests/units.mk unit-check``       Commit 35211fc, CI                 Every case passes, no pending row of its own
   ``pending-check-broken``                    Eight bad inputs, CI               Each judged as required
   Faults of the sign-off command              Run r21                            9 of 9 turn their check from pass to fail
   ==========================================  =================================  ==================================================
