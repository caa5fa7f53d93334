..
   ----------------------------------------------------------------------
   power.rst    PRFE idle and partial-load power
   ----------------------------------------------------------------------

=================================================
PRFE phase-reference front end: power at low load
=================================================

.. sectnum::

Design
======

The block saves power at low load by clock gating at two levels, the unit
gates of ``prfe_clkctl`` and the leaf gates on register banks (specification,
section Clock gating and power). Its standard-cell power at TT is measured on
the layout's netlist from three testbench runs: full load (workload), idle and
partial load. The idle and partial-load figures are then compared with full
load against the limits of the statement of work, section Targets.

The sign-off command measures the power of the workload alone, so the two
ratios are checked by the project's own ``make power``. The same target
writes the power reports of the three runs that are handed over.

Runs and windows
================

Each run is measured over its steady part, with ``sclk`` at 888.9 ps and
``hclk`` at 2.5 ns. The testbench prints the bounds of that part as
``FIGURE`` lines. The table below gives the window of each run.

.. table:: Measuring windows

   ==========  ======================================  ===========================================
   Run         Window (``FIGURE`` lines)               Contents
   ==========  ======================================  ===========================================
   workload    ``load_start_ns`` to ``load_end_ns``    Steady full load, between the first and last
                                                       output symbols that the vectors mark steady
   idle        ``idle_start_ns`` to ``idle_end_ns``    20,000 cycles after the drain, with
                                                       ``STATUS.IDLE`` set and no register access
   partial     ``partial_start_ns`` to                 Three whole periods of one frame (25%) and
               ``partial_end_ns``                      a gap three times as long with
                                                       ``adc_valid`` low
   ==========  ======================================  ===========================================

Switching activity
==================

The activity comes from the layout's netlist, run in the simulator with the
kit's cell and SRAM models, four-state and without cell delays. The models
are copied at run time into ``build/power/kit/`` by
``tests/checks/cell_models.py``. Each run is made twice from the same
testbench and vectors:

1. The whole run, which must end with ``BENCH PASS``. ``tests/power/window.py``
   takes the window from its ``FIGURE`` lines and checks the run's name and
   its ``sclk`` period.
2. The run again, with the activity of every net of ``dut`` recorded as SAIF
   from the window's start, and stopped at the window's end. It must stop at
   the window's end, at most half a clock period before it, and report no
   testbench error up to there.

The testbench itself writes no file. The recording is switched on by the
simulator's command line in ``tools/power.mk``.

``tests/power/saif_nets.py`` turns the SAIF into one line a net: the toggle
rate in transitions a second and the share of time at 1. It checks that the
record spans the window. Toggles to and from an unknown value are not
counted.

Power analysis
==============

``tests/power/power.tcl`` computes the power in OpenROAD at TT, with the
kit's TT Liberty files for the RVT, LVT and SLVT cells and the SRAMs' own
Liberty files. It reads the functional-mode constraints
(``constraints/prfe_func.sdc``), whose case analysis holds ``scan_en`` and
``scan_mode`` at 0. The wires are taken from one of two sources:

- Extracted: the routed netlist and its SPEF, ``POWER_NETLIST`` and
  ``POWER_SPEF``, by default those of the hand-off views. The script fails
  when more than 1% of the drivers have no parasitics, which is what a SPEF
  of another netlist gives. A good one leaves out a few hundred outputs that
  drive no wire, such as unused carry outputs of adders.
- Estimated: with ``POWER_SPEF`` empty, the netlist and DEF of a placed stage
  (``POWER_STAGE``, by default ``cts``), with the kit's layer resistance and
  capacitance and ``estimate_parasitics -placement``. Figures from this
  source are estimates.

The simulator's SAIF lists the nets of the block, while ``read_saif`` looks
for cell pins, so the script gives every pin of each net that net's rate and
duty with ``set_power_activity``. It fails when a signal net of the layout
has no figure or a figure names no net, and when the output of any clock gate
takes the clock's own rate instead of its recorded one.

The table below lists what is counted.

.. table:: Power counted

   ============================================  =====================================
   Group of the OpenROAD report                  Counted as
   ============================================  =====================================
   Sequential (flip-flops, clock pins included)  Standard cells
   Combinational                                 Standard cells
   Clock (tree buffers and clock gates)          Standard cells
   Macro (the six SRAMs)                         Reported apart, not in the ratios
   Pad                                           None in the block
   ============================================  =====================================

For each group, internal, switching and leakage power are added. Every
report also lists the power of each unit, found from the prefix of the
instance names. Buffers of the clock tree, the ports and the repairs, which
belong to no unit, are listed as ``other``.

Limits
======

The ratios are the standard-cell power of the idle and partial-load runs
divided by that of the workload run. The table below gives the limits of the
statement of work, section Targets, as ``tests/power/power.mk`` sets them.

.. table:: Limits

   ==================  ============  =====================
   Ratio               Limit         Variable
   ==================  ============  =====================
   Idle / full load    at most 14%   ``POWER_IDLE_LIMIT``
   Partial / full      at most 40%   ``POWER_PARTIAL_LIMIT``
   ==================  ============  =====================

``tests/power/ratios.py`` reads the three reports and fails when a ratio is
over its limit, when a report lacks a row or a header line, when the groups
do not add up to the standard-cell total, and when the reports come from
different layouts or parasitics. It prints a table and ``POWER PASS`` or
``POWER FAIL``, and writes the same to ``build/power/summary.txt``.

Results
=======

The figures below were made by ``make power`` within ``make signoff`` from a
clean checkout of commit e302da9 (run r24), on the routed layout of the RTL
with the cut hold: 67,109 cells and 13,776 scan flip-flops, with the SPEF of
the views (397 drivers without parasitics, under the 1% bar). The
standard-cell figures rest on extracted parasitics. The SRAM figures rest
on the SRAM models' typical Liberty files, the only ones the kit has, and
are estimates. All three runs passed the testbench on the routed netlist.
The excerpt is committed as ``runs/r24_power.txt``.

.. table:: Power at TT by group, extracted parasitics (SRAM figures are estimates)

   ==========  ===================  =======  =========  =======  ==============  =======  ============
   Run         Window (ns)          Clock    Registers  Logic    Standard cells  SRAMs    Of full load
                                    (mW)     (mW)       (mW)     (mW)            (mW)
   ==========  ===================  =======  =========  =======  ==============  =======  ============
   workload     5,873.6 - 20,204.3  7.631    9.413      11.720   28.764          18.958   100%
   idle         5,842.7 - 23,622.5  0.252    0.093      0.113    0.458           0.773    1.59%
   partial        851.7 - 22,704.2  3.038    2.808      2.926    8.771           12.843   30.49%
   ==========  ===================  =======  =========  =======  ==============  =======  ============

Both ratios are met: 1.59% against 14% and 30.49% against 40%. The partial
load is a little above its duty of 25%, because the back end drains its
last 400 symbols after each frame. Its bursts start on their preamble, so
each burst is one frame of 256 pairs, and the drain weighs more than with
the lead-in of 160 pairs that the bursts of run r16 carried (28.29% then).

The table below splits the standard-cell power by unit. Clock is the power
of the unit's clock gates and of the tree buffers below them. ``other``
holds the trunk of the clock tree ahead of the unit gates, and the port and
repair buffers, which belong to no unit.

.. table:: Standard-cell power by unit, run r24, mW

   ==========  ========  ======  ======  ======  ========  ======
   Unit        workload  clock   idle    clock   partial   clock
   ==========  ========  ======  ======  ======  ========  ======
   u_rrc       7.990     0.745   0.016   0.001   2.179     0.246
   u_timing    4.740     0.741   0.017   0.002   1.341     0.238
   u_ddc       4.348     0.382   0.073   0.002   1.133     0.128
   u_sync      3.081     0.694   0.017   0.005   0.891     0.217
   u_phase     2.447     0.510   0.011   0.003   0.737     0.214
   u_derot     0.291     0.086   0.001   0.000   0.106     0.039
   u_clkctl    0.131     0.125   0.018   0.012   0.070     0.064
   u_qbuf      0.101     0.026   0.000   0.000   0.042     0.013
   u_regs      0.035     0.014   0.017   0.005   0.022     0.007
   other       5.600     4.308   0.286   0.222   2.250     1.872
   ==========  ========  ======  ======  ======  ========  ======

The timing unit spends 4.740 mW at full load against 4.416 mW on the layout
of the frozen RTL (run r16), about 0.3 mW for its start line and estimate,
which are clocked only at the start of a segment and while a sample enters
the line.

Clock network at idle
---------------------

The statement of work names the clock network as the risk for the idle
limit, since leaf gating leaves it toggling. At idle it spends 0.252 mW of
the 0.458 mW of the standard cells in run r24, almost all of it in the
trunk ahead of the unit gates (0.222 mW in ``other``). An analysis of the
idle report of run r16, on the layout of the frozen RTL, put 0.221 mW of
its 0.250 mW of clock power in the 36 trunk buffers, which toggle at the
full clock rate, 0.018 mW in the 1,555 leaf gates, 0.009 mW in the eight
unit gates and 0.001 mW in the 189 buffers below the gates. The rest of the
idle power is mostly leakage (0.089 mW in run r24) and the ADC capture
registers of ``u_ddc``, which follow the noise at the ADC pins. Gating the
trunk itself could save at most about 0.2 mW, against a ratio already at
1.59%, and would spend insertion delay and skew, so it was not done.

Operand isolation
-----------------

The operands of the four mixer multipliers and of the filter taps' multipliers
are held in registers with enables, from which synthesis infers leaf clock
gates, so the multipliers see no new operands while no sample is taken.
What this saves was measured on the frozen RTL (commit 6a816bc) against a
copy with those enables removed (the downconverter's stage 1 and 2
registers and both multiplier stages, the filter's operand, quadrature and
partial-product registers). Both were synthesized with the project's
script, simulated in the three runs and analysed at TT with pin
capacitance only, so the figures are relative estimates, not layout
figures.

.. table:: Operand isolation, synthesized netlists at TT, mW (estimates)

   ==========  ===============  ==================  ==========
   Run         With isolation   Without isolation   Difference
   ==========  ===============  ==================  ==========
   workload    19.240           17.821              +1.419
   partial     ratio 27.60%     ratio 28.39%        +0.25 mW
   idle        equal            equal               none
   ==========  ===============  ==================  ==========

The isolation saves nothing here. The multipliers' logic spends the same
power either way (2.114 mW in ``u_ddc``), because at full load a new
sample arrives in every taken cycle, and at idle the unit gates already
stop the clocks. The 127 extra leaf gates and the gated registers cost 1.4
mW at full load and 0.25 mW at partial load. The partial-load ratio is 0.8
point lower with the isolation only because its full load is higher, which
is no saving. Synthesis estimated the worst slack 9 ps better with the
isolation than without, within its noise. Removing the enables would save
about 1.4 mW at full load. That is an RTL change with its own verification,
and it is not in this release.

Damaged inputs
==============

``make power-broken`` feeds the check damaged inputs and requires each to
fail with its own message. The cut SPEF is tried only in the extracted mode.
It was run on the routed layout and reports of section Results, and each
input failed as the table below shows.

.. table:: Damaged inputs

   ===========================================  ==================================================
   Input                                        Message
   ===========================================  ==================================================
   Workload report given as the idle one        ``power_ratio_idle 100.00% limit 14% FAIL``
   Idle report without its SRAM row             ``no Macro row in the power table``
   Idle SAIF against the workload window        ``the SAIF spans 17778.760 ns, the window``
                                                ``14330.700 ns``
   Idle activity with one net left out          ``power: 1 nets have no activity, such as``
                                                ``u_clkctl._01_``
   SPEF cut after its first 100 nets            ``power: 69197 drivers of 69263 nets have no``
                                                ``parasitics``
   ===========================================  ==================================================

A whole run that fails the testbench stops the check before any activity is
recorded. That was seen on a routed netlist of earlier RTL, which failed the
testbench in all three runs.

Not covered
===========

The simulation has no cell delays, so glitches are not counted. Nets that are
unknown at the start of a window lose the transitions out of the unknown
value. In the partial-load run 51,956 nets start unknown, for 25 ns in the
median of its 35.5 us, while its first frame fills the pipelines. Between 203
(workload) and 1,048 (idle) nets stay unknown through the whole window
because their registers are never written in that run, and count as quiet.

The partial-load run tunes the NCO to a quarter of the sample rate, where
the full-load run uses about 520 MHz, so the mixer sees other data in the two
runs. The share of ``u_ddc`` at partial load (25%) is close to that of the
other front-end units (27% to 28%). At 28% it would add 0.13 mW, half a
point of the ratio.

Only TT is measured, and only the functional mode.

Running
=======

``make power`` runs the three runs, the analysis and the comparison on the
routed layout. The runs need the layout and its views, which make builds
when they are missing. The table below lists the variables.

.. table:: Variables of make power

   =================  ===================================  ==============================================
   Variable           Default                              Use
   =================  ===================================  ==============================================
   ``POWER_SPEF``     ``build/prfe/views/prfe.ss.spef``    Extracted parasitics of ``POWER_NETLIST``
   ``POWER_NETLIST``  ``build/prfe/views/prfe.v``, or      Netlist that is simulated and analysed
                      the stage's netlist without a SPEF
   ``POWER_STAGE``    ``cts``                              Placed stage measured without a SPEF
   ``POWER_DEF``      ``build/prfe/$(POWER_STAGE).def``    Placement for the wire estimate
   ``POWER_DIR``      ``build/power``                      Logs, activity, reports and summary
   =================  ===================================  ==============================================

A placed stage is measured with ``make power POWER_SPEF=``, which gives
estimates. The kit has one set of extraction rules, so the two SPEFs of the
views differ only in the last digits of a few values, and the slow one is
used. The reports are ``build/power/RUN.power.rpt``. Runs can go side by
side with ``make -j3 power``, which takes about six minutes on a placed
stage and seven on the routed layout.
