..
   ----------------------------------------------------------------------
   power.rst    PRFE power at full, idle and partial load
   ----------------------------------------------------------------------

=================================================
PRFE phase-reference front end: power at low load
=================================================

.. sectnum::

Design
======

The block saves power at low load by clock gating at two levels, the unit
gates of ``prfe_clkctl`` and the gates that synthesis infers below them
(specification, section Clock gating and power). Its standard-cell power at
TT is measured on the layout's netlist from three testbench runs: full load
(workload), idle and partial load. The full-load figure is held to the limit
of release 2.0 (section Limits), and the idle and partial-load figures are
compared with full load against the limits of the statement of work,
section Targets.

The sign-off command measures the power of the workload alone, so the
full-load limit and the two ratios are checked by the project's own ``make
power``. The same target writes the power reports of the three runs that
are handed over.

Runs and windows
================

Each run is measured over its steady part, with ``sclk`` at 800 ps, the
period of release 2.0, and ``hclk`` at 2.5 ns. Releases 1.0 to 1.2 were
measured with ``sclk`` at 888.9 ps. The testbench prints the bounds of the
steady part as ``FIGURE`` lines. The table below gives the window of each
run.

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
instance names, split into clock, registers and logic. A unit's clock is the
power of its clock gates. Buffers of the clock tree, the ports and the
repairs belong to no unit and are listed as ``other``, so every tree buffer
is counted there. The last table of each report splits the power by cell
kind: SRAMs, clock gates, registers, buffers that drive clock nets (the
tree), inverters on register outputs, other buffers and inverters, and
other logic. Its cell counts include the tap and filler cells under other
logic.

Limits
======

The receiver's power budget is sized to the full-load figure, so the
standard-cell power of the workload run has a limit of its own. For
release 2.0 it is 30.0 mW. Release 1.1's 25.594 mW (run r27) scaled to
1.25 GHz is 28.44 mW, and 5% is added for the faster cells that the
shorter period needs, which gives 29.86 mW, rounded to 30.0 mW. Releases
1.1 and 1.2 were held to 27.3 mW, 5% below the 28.764 mW of release 1.0
(run r24). The ratios are the standard-cell power of the idle and
partial-load runs divided by that of the workload run, with the limits of
the statement of work, section Targets. The table below gives the limits as
``tests/power/power.mk`` sets them.

.. table:: Limits

   ==================  ================  =========================
   Figure              Limit             Variable
   ==================  ================  =========================
   Full load           at most 30.0 mW   ``POWER_FULL_LIMIT_MW``
   Idle / full load    at most 14%       ``POWER_IDLE_LIMIT``
   Partial / full      at most 40%       ``POWER_PARTIAL_LIMIT``
   ==================  ================  =========================

``tests/power/ratios.py`` reads the three reports and fails when the full
load or a ratio is over its limit, when a report lacks a row or a header
line, when the groups do not add up to the standard-cell total, and when the
reports come from different layouts or parasitics. It prints a table, a
line ``power_full`` with the full load in mW, one line for each ratio, and
``POWER PASS`` or ``POWER FAIL``, and writes the same to
``build/power/summary.txt``.

Results
=======

The figures below were made by ``make power`` within ``make signoff``
(run r34), on the routed layout of release 2.0 with the SPEF of its views.
The layout has 70,976 cells and 13,811 scan flip-flops. The standard-cell
figures rest on extracted parasitics. The SRAM figures rest on the SRAM
models' typical Liberty files, the only ones the kit has, and are
estimates. The check passed, and the table below gives its figures.

.. table:: Standard-cell power at TT, release 2.0 (run r34)

   ==========  ================  ============  ==========
   Run         Standard cells    Of full load  Limit
   ==========  ================  ============  ==========
   workload    29.073 mW         100%          30.0 mW
   idle        0.581 mW          2.00%         14%
   partial     8.537 mW          29.36%        40%
   ==========  ================  ============  ==========

At full load the SRAMs take another 20.981 mW (estimate). The standard-cell
power at full load is 16.642 mW of internal power, 12.310 mW of switching
power and 0.121 mW of leakage.

The table below compares the three runs with release 1.1 (run r27) and
release 1.2 (run r29), both at 888.9 ps.

.. table:: Standard-cell power at TT by release, mW

   ==========  ================  ================  ================
   Run         Release 1.1       Release 1.2       Release 2.0
               (run r27)         (run r29)         (run r34)
   ==========  ================  ================  ================
   workload    25.594            25.614            29.073
   idle        0.427 (1.67%)     0.427 (1.67%)     0.581 (2.00%)
   partial     7.444 (29.08%)    7.449 (29.08%)    8.537 (29.36%)
   ==========  ================  ================  ================

Full load rises by 3.479 mW, 13.6%, from release 1.1. The clock rate
alone accounts for 11.1% and would give 28.44 mW. The remaining 0.63 mW
comes mainly from the cones that synthesis upsized for 800 ps, 315.6 um2
more area (PRFE floorplan document, section Core size), and from the SLVT
cells of the layout (section Threshold voltage). The split of full load by
group agrees, with logic rising more than the clock rate and registers
about as much.

.. table:: Standard-cell power at full load by group, release 1.1 against release 2.0, mW

   ==========  ===========  ===========  ========  ========
   Group       Release 1.1  Release 2.0  Change    Change
               (run r27)    (run r34)              (%)
   ==========  ===========  ===========  ========  ========
   Clock       4.483        5.085        +0.602    +13.4
   Registers   9.377        10.489       +1.112    +11.9
   Logic       11.733       13.500       +1.767    +15.1
   All         25.594       29.073       +3.479    +13.6
   ==========  ===========  ===========  ========  ========

Idle rises by 0.154 mW, where the clock rate alone would add 0.047 mW, so
the idle ratio rises from 1.67% to 2.00%. The idle run of release 2.0 was
not split by group. Leakage does not fall with activity, and at 0.121 mW at
full load it is a larger part of the idle figure than of full load. The
partial-load ratio moves from 29.08% to 29.36%.

The table below gives the full load of each unit. ``other`` holds every
buffer of the clock tree, the trunk ahead of the unit gates included, and
the port and repair buffers.

.. table:: Standard-cell power at full load by unit, release 1.1 against release 2.0, mW

   ==========  ===========  ===========  ========  ========
   Unit        Release 1.1  Release 2.0  Change    Change
               (run r27)    (run r34)              (%)
   ==========  ===========  ===========  ========  ========
   u_rrc       7.438        8.431        +0.993    +13.4
   u_ddc       4.086        4.818        +0.732    +17.9
   u_timing    4.092        4.773        +0.681    +16.6
   u_sync      2.510        2.960        +0.450    +17.9
   u_phase     2.014        2.286        +0.272    +13.5
   u_derot     0.228        0.263        +0.035    +15.4
   u_clkctl    0.133        0.108        -0.025    -18.8
   u_qbuf      0.076        0.080        +0.004    +5.3
   u_regs      0.027        0.037        +0.010    +37.0
   other       4.989        5.318        +0.329    +6.6
   all         25.594       29.073       +3.479    +13.6
   ==========  ===========  ===========  ========  ========

The units of the front end rise most, ``u_ddc``, ``u_timing`` and
``u_sync`` by about 17% to 18%, and ``u_rrc`` by the most in mW. These
hold the mixer, filter and interpolator paths that synthesis upsized.
``other`` rises less than the clock rate, which fits the smaller number of
hold buffers of release 2.0 (PRFE floorplan document, section Hold repair
margin). The unit rows of release 2.0 sum to 29.074 mW, from rounding.

Release 2.1
-----------

Release 2.1 adds 192 spare scan flip-flops (180 on ``sclk``, 12 on
``hclk``) and 1,530 spare gates and ties, and its tree has an SLVT root
buffer. The spare gates and ties never switch. The spare flip-flops are
clocked from their unit's gate, so they stop with the unit at idle, but
at full load each clock pin toggles with its unit. ``make power`` on the
routed layout of release 2.1 gave the figures below, with the same
testbench runs and windows as release 2.0.

.. table:: Standard-cell power at TT, release 2.0 against release 2.1, mW

   ==================  ===========  ===========  ========
   Figure              Release 2.0  Release 2.1  Change
                       (run r34)    (run r38)
   ==================  ===========  ===========  ========
   Full load           29.073       29.427       +0.354
   Clock group         5.085        5.505        +0.420
   Registers group     10.489       10.654       +0.165
   Logic group         13.500       13.269       -0.231
   Idle                0.581        0.561        -0.020
   Partial load        8.537        8.737        +0.200
   ==================  ===========  ===========  ========

The spare flip-flops are the registers of ``other``, 0.278 mW at full
load, and the tree buffers of ``other`` rise by 0.460 mW, for the spares'
clock pins and the SLVT root. The units' own registers and logic draw
less on the new placement. The idle ratio is 1.91% and the partial-load
ratio 29.69%. Leakage at full load is 0.10 mW of standard cells.

Release 2.2
-----------

The compact derivative of release 2.2 has release 2.1's netlist, spares
and workload in a smaller outline (PRFE floorplan document, section Core
size). ``make power`` on its routed layout gave the figures below, with
the same testbench runs and windows.

.. table:: Standard-cell power at TT, release 2.1 against release 2.2, mW

   ==================  ===========  ===========  ========
   Figure              Release 2.1  Release 2.2  Change
                       (run r40)    (run r41)
   ==================  ===========  ===========  ========
   Full load           29.427       29.062       -0.365
   Clock group         5.505        5.360        -0.145
   Registers group     10.654       10.560       -0.094
   Logic group         13.269       13.143       -0.126
   Idle                0.561        0.513        -0.048
   Partial load        8.737        8.585        -0.152
   ==================  ===========  ===========  ========

On the shorter wires the clock group falls by 2.6 % and the registers and
logic by 0.9 % each, and ``u_rrc``, ``u_ddc`` and ``u_timing`` draw 0.10 to
0.17 mW less each. The idle
ratio is 1.77 % and the partial-load ratio 29.54 %. The derivative's first
layout of run r39, which the spare fix replaced, drew 29.519 mW, so the
placement alone moves the figure by about 0.5 mW.

Threshold voltage
=================

Synthesis maps the netlist to LVT and RVT cells only, and SLVT cells enter
through the repairs of the layout where setup needs them. SLVT in synthesis
was tried at 800 ps (run r31). It saved 179 um2 of area but lost 2 to 5 ps
of setup at every stage of the layout, and was not taken. The statement of
work allows at most 32% of the cells in SLVT. Release 2.0 has 10.91% of
its 70,976 cells in SLVT (run r34), against 4.8% in release 1.1 (run
r27). The table below gives the share by unit.

.. table:: SLVT share by unit, run r34

   ==========  ==========
   Unit        SLVT
   ==========  ==========
   u_ddc       13.4%
   u_rrc       14.5%
   u_timing    14.7%
   u_sync      7.7%
   u_phase     4.3%
   u_qbuf      1.1%
   u_derot     3.5%
   u_regs      15.7%
   u_clkctl    48% (14 of 29 cells)
   other       8.5%
   all         10.91%
   ==========  ==========

The standard cells leak 0.121 mW at full load, 0.4% of it. Run r32, which
first limited the hold repair to misses, took the SLVT share of the final
layout from 5.2% to 10.9% against run r30. Full load rose by 0.25 mW,
of which 0.04 mW was leakage.

Releases 1.0 and 1.1
====================

The figures below were made by ``make power`` within ``make signoff``
(run r27), on the routed layout of release 1.1 at 888.9 ps: 67,543 cells
and 13,776 scan flip-flops, with the SPEF of the views (258 drivers without
parasitics, under the 1% bar). All three runs passed the testbench on the
routed netlist. The SRAM figures are estimates.

.. table:: Power at TT by group, release 1.1 (run r27), extracted parasitics (SRAM figures are estimates)

   ==========  ===================  =======  =========  =======  ==============  =======  ============
   Run         Window (ns)          Clock    Registers  Logic    Standard cells  SRAMs    Of full load
                                    (mW)     (mW)       (mW)     (mW)            (mW)
   ==========  ===================  =======  =========  =======  ==============  =======  ============
   workload     5,873.6 - 20,204.3  4.483    9.377      11.733   25.594          18.958   100%
   idle         5,842.7 - 23,622.5  0.225    0.087      0.115    0.427           0.773    1.67%
   partial        851.7 - 22,704.2  1.720    2.790      2.933    7.444           12.843   29.08%
   ==========  ===================  =======  =========  =======  ==============  =======  ============

Every limit of release 1.1 was met: 25.594 mW against 27.3 mW, 1.67%
against 14% and 29.08% against 40%. The partial load is a little above its
duty of 25%, because the back end drains its last 400 symbols after each
frame. Its bursts start on their preamble, so each burst is one frame of
256 pairs, and the drain weighs more than with the lead-in of 160 pairs
that the bursts of run r16 carried (28.29% then).

Release 1.0 was measured in the same way on its own layout (``make
signoff`` from a clean checkout of commit e302da9, run r24, 67,109 cells,
397 drivers without parasitics), and its excerpt is committed as
``runs/r24_power.txt``. The table below compares the two releases by group,
with the same windows.

.. table:: Standard-cell power at TT by group, release 1.0 against release 1.1, mW

   ==========  =============  ================  ================  ========
   Run         Group          Release 1.0       Release 1.1       Change
                              (run r24)         (run r27)
   ==========  =============  ================  ================  ========
   workload    Clock          7.631             4.483             -3.148
   workload    Registers      9.413             9.377             -0.036
   workload    Logic          11.720            11.733            +0.013
   workload    All            28.764            25.594            -3.170
   idle        Clock          0.252             0.225             -0.027
   idle        All            0.458             0.427             -0.031
   partial     Clock          3.038             1.720             -1.318
   partial     All            8.771             7.444             -1.327
   ==========  =============  ================  ================  ========

Full load falls by 3.170 mW, 11.0%, and nearly all of it is clock power.
Registers and logic together change by 0.023 mW. The idle ratio rises from
1.59% to 1.67%, because full load fell by more than idle, and the
partial-load ratio falls from 30.49% to 29.08%.

The table below gives the standard-cell power of release 1.1 by unit.
``other`` holds every buffer of the clock tree, the trunk ahead of the unit
gates included, and the port and repair buffers.

.. table:: Standard-cell power by unit, run r27, mW

   ==========  ========  ======  ======  ======  ========  ======
   Unit        workload  clock   idle    clock   partial   clock
   ==========  ========  ======  ======  ======  ========  ======
   u_rrc       7.438     0.032   0.018   0.000   1.987     0.011
   u_timing    4.092     0.142   0.018   0.002   1.136     0.046
   u_ddc       4.086     0.034   0.067   0.001   1.037     0.012
   u_sync      2.510     0.146   0.014   0.003   0.712     0.046
   u_phase     2.014     0.104   0.008   0.002   0.560     0.045
   u_derot     0.228     0.027   0.001   0.001   0.078     0.012
   u_clkctl    0.133     0.127   0.014   0.008   0.071     0.065
   u_qbuf      0.076     0.010   0.000   0.000   0.026     0.005
   u_regs      0.027     0.007   0.014   0.002   0.017     0.003
   other       4.989     3.854   0.272   0.205   1.819     1.476
   ==========  ========  ======  ======  ======  ========  ======

The full load of each unit in both releases is compared below.

.. table:: Standard-cell power at full load by unit, release 1.0 against release 1.1, mW

   ==========  ===========  ===========  ========  ===========  ===========
   Unit        Release 1.0  Release 1.1  Change    Clock, 1.0   Clock, 1.1
               (run r24)    (run r27)              (run r24)    (run r27)
   ==========  ===========  ===========  ========  ===========  ===========
   u_rrc       7.990        7.438        -0.552    0.745        0.032
   u_timing    4.740        4.092        -0.648    0.741        0.142
   u_ddc       4.348        4.086        -0.262    0.382        0.034
   u_sync      3.081        2.510        -0.571    0.694        0.146
   u_phase     2.447        2.014        -0.433    0.510        0.104
   u_derot     0.291        0.228        -0.063    0.086        0.027
   u_clkctl    0.131        0.133        +0.002    0.125        0.127
   u_qbuf      0.101        0.076        -0.025    0.026        0.010
   u_regs      0.035        0.027        -0.008    0.014        0.007
   other       5.600        4.989        -0.611    4.308        3.854
   all         28.765       25.594       -3.171    7.631        4.483
   ==========  ===========  ===========  ========  ===========  ===========

The clock gates of the units fall from 3.323 to 0.629 mW and the tree
buffers from 4.308 to 3.854 mW (section Clock gates). The unit rows sum to
28.765 mW in release 1.0 where the group table gives 28.764 mW, from
rounding. In release 1.0 the timing unit spent 4.740 mW at full load
against 4.416 mW on the layout of the frozen RTL (run r16), about 0.3 mW
for its start line and estimate, which are clocked only at the start of a
segment and while a sample enters the line.

Clock gates
===========

Synthesis infers the gates below the unit gates from the registers'
enables. Release 1.0 put one gate on each bank of eight or more bits that
shares an enable. Release 1.1 prices switching power in synthesis, from the
activity of the workload run on the RTL. Registers whose enables are true
in the same cycles then share one gate, which stands higher in the unit's
subtree than a gate for each bank, so the tree below it stops with it. The
unit gates of ``prfe_clkctl`` stay as they were. Release 2.0 keeps this
pricing, with the activity of the workload run at 800 ps, and its gates
were not counted by unit. The table below gives the gates of the
synthesized netlists of releases 1.0 and 1.1 by unit, the unit gates
included.

.. table:: Clock gates by unit, synthesized netlists

   ==========  =================  =================
   Unit        Release 1.0        Release 1.1
               (run r24)          (run r27)
   ==========  =================  =================
   u_sync      525                97
   u_timing    404                65
   u_phase     311                54
   u_rrc       201                3
   u_regs      104                34
   u_ddc       92                 6
   u_derot     73                 15
   u_qbuf      32                 7
   u_clkctl    8                  8
   all         1,750              289
   ==========  =================  =================

Release 1.1 infers 281 gates, against 1,742 in release 1.0 and 1,615 once
the operand isolation was removed (1,623 gate cells with the unit gates,
run r25). The 281 gates cover 12,337 register bits, about 44 bits a gate,
and 156 bits in small sets have no gate of their own. Release 1.0's gates
covered 13,318 bits and left 179. The bits with an enable fell by about
1,000 because the operand registers lost theirs (section Operand
isolation). Each gate switches its clock pin in every cycle that its
branch is clocked, whether it is enabled or not, so fewer gates save
power at full load. Fewer gates also leave more registers below each one,
and the tree builder adds buffers below the gates to keep its clusters of
20 sinks, so the ``sclk`` tree has 998 buffers against 239 in release 1.0
(PRFE floorplan document, section Clock tree).

The table below splits the standard-cell power of release 1.1 by cell
kind. The clock network is the tree buffers and the gates. Release 1.0's
reports have no such split.

.. table:: Standard-cell power by cell kind, run r27, mW

   ====================================  ======  ==========  ======
   Kind                                  Cells   Full load   Idle
   ====================================  ======  ==========  ======
   Clock tree buffers                    1,006   3.854       0.205
   Clock gates                           289     0.629       0.020
   Registers                             13,776  9.377       0.087
   Inverters on register outputs         4,952   0.832       0.005
   Other inverters                       7,198   0.965       0.006
   Other buffers                         4,221   1.512       0.068
   Other logic                           36,101  8.425       0.037
   All                                   67,543  25.594      0.427
   ====================================  ======  ==========  ======

The report counts 422,013 cells of other logic, of which 385,912 are tap
and filler cells. At full load the clock network spends
4.483 mW against 7.631 mW in release 1.0, 3.148 mW less. The gates take
0.629 mW of it against 3.323 mW, and the tree buffers 3.854 mW against
4.308 mW, although there are 1,006 of them against 243.

Synthesis priced for power was measured before it was taken. At the clock
tree stage, on estimated wires and the released tree settings, it lowered
full load from 29.076 to 25.978 mW, 3.10 mW, with registers and logic
unchanged (run r25). On the routed layouts full load fell by 3.170 mW from
release 1.0, the removal of the operand isolation included.

Clock network at idle
---------------------

The statement of work names the clock network as the risk for the idle
limit, since leaf gating leaves it toggling. In release 1.1 it spends 0.225
mW at idle of the 0.427 mW of the standard cells (run r27), against 0.252 mW
in release 1.0 (run r24). The tree buffers take 0.205 mW and the 289 gates
0.020 mW, about half of that their leakage. Below a closed unit gate neither
gates nor buffers switch, so the tree's share is that of the trunk ahead of
the unit gates and of the branches to the registers that stay clocked at
idle, which toggle at the full clock rate. An analysis of the idle report of
run r16, on the layout of the frozen RTL, put 0.221 mW of its 0.250 mW of
clock power in the 36 trunk buffers. The rest of the idle power is mostly
leakage (0.087 mW in run r27) and the ADC capture registers of ``u_ddc``,
which follow the noise at the ADC pins. Gating the trunk itself could save
at most about 0.2 mW at release 1.1's clock rate, against an idle ratio of
1.67% then and 2.00% in release 2.0, and would spend insertion delay and
skew, so it was not done. Release 2.0's idle run was not split by group.

Operand isolation
-----------------

Release 1.0 held the operands of the four mixer multipliers and of the
filter taps' multipliers in registers with enables: the downconverter's
stage 1 and 2 registers and both multiplier stages, and the filter's
operand, quadrature and partial-product registers. Synthesis inferred 127
leaf gates for them, over about 1,000 flip-flops, so the multipliers saw no
new operands while no sample was taken. At full load the enables are true
in nearly every cycle, and at idle the unit gates already stop the clocks,
so the isolation saved nothing. Release 1.1 removes these enables. Each of
the registers is read only in the cycle after a load under the pipeline bit
that enabled it, so no output changes, and the counted bench runs and the
downconverter and filter unit benches pass unchanged.

What the isolation was worth was measured twice. The table below gives the
standard-cell power at full load that it added.

.. table:: Operand isolation at full load, TT (estimates)

   ============================================  ==============================  ==========
   Measurement                                   RTL compared                    Cost (mW)
   ============================================  ==============================  ==========
   Synthesized netlists, pin capacitance only,   Frozen RTL (commit 6a816bc),    1.419
   no tree                                       with and without the enables
   Clock tree stage, estimated wires, released   Release 1.0 (commit e302da9)    0.19
   tree settings (run r25)                       and commit fdcc1bd
   ============================================  ==============================  ==========

On the layout the 127 gates go, but the flip-flops behind them become sinks
of the tree, which then needs 101 more buffers (243 to 344). The
downconverter and the filter lose 0.61 mW of clock power, and the tree
outside them gains 0.52 mW. A larger trial tree of clusters of 64 sinks
within 80 um saved another 0.29 mW, so the two together reached about
28.5 mW, still above release 1.1's limit of 27.3 mW. Synthesis priced for
power was therefore taken as well (section Clock gates), and the released
tree settings were kept.

Damaged inputs
==============

``make power-broken`` feeds the check damaged inputs and requires each to
fail with its own message. The cut SPEF is tried only in the extracted mode.
It was run on the routed layout and reports of release 1.0 (run r24), and
each input failed as the table below shows. The full-load limit is tried
apart (PRFE project checks, section Full-load power).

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
value. In run r24, 51,956 nets of the partial-load run started unknown, for
25 ns in the median of its 35.5 us, while its first frame filled the
pipelines. Between 203 (workload) and 1,048 (idle) nets stayed unknown
through the whole window because their registers are never written in that
run, and counted as quiet. These counts were not taken again for releases
1.1 and 2.0.

The partial-load run tunes the NCO to a quarter of the sample rate, where
the full-load run uses about 0.23 of it (520 MHz at release 1.1's 2.25 GS/s),
so the mixer sees other data in the two runs. In release 1.1 the share of
``u_ddc`` at partial load (25% in run r27) was close to that of the other
front-end units (27% to 28%). At 28% it would have added 0.11 mW, 0.4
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
side with ``make -j3 power``, which took about six minutes on a placed
stage and seven on the routed layout of release 1.1. ``make signoff`` runs
them so.
