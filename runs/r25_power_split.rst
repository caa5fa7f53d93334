..
   ----------------------------------------------------------------------
   r25_power_split.rst    Power split at the clock tree stage
   ----------------------------------------------------------------------

============================================
Run r25: power split at the clock tree stage
============================================

Release 1.0 draws 28.764 mW of standard-cell power at full load (run
r24), and release 1.1 aims at 27.3 mW. Before the target was spent, each
source of saving was measured on a layout: release 1.0's RTL (commit
e302da9) and the RTL without the operand isolation (commit fdcc1bd), each
through the clock tree stage with the released tree and with one trial
tree, and ``make power`` at TT on wires estimated from placement. The
trial tree takes clusters of up to 64 sinks within 80 um, where the
released one takes 20 within 40 um. Every layout ran at 4 or 8 threads
from the same floorplan, and the simulation activity is that of each
layout's own netlist.

Results
=======

The table gives the standard-cell power of the three bench runs and the
split of full load by group, in mW.

.. table:: Power at the clock tree stage, TT, estimated wires

   ====  ===============================  ========  =====  ===========  =====  =========  ======
   Case  Netlist and tree                 Full      Idle   Partial      Clock  Registers  Logic
   ====  ===============================  ========  =====  ===========  =====  =========  ======
   A     Release 1.0, released tree       29.265    0.477  8.949        7.899  9.511      11.855
   C     Release 1.0, trial tree          29.292    0.481  9.006        8.011  9.495      11.785
   B     Without isolation, released      29.076    0.492  8.892        7.650  9.519      11.907
   D     Without isolation, trial tree    28.789    0.455  8.755        7.450  9.514      11.825
   E     B with synthesis priced for      25.978    0.442  7.578        4.693  9.422      11.863
         power, released tree
   ====  ===============================  ========  =====  ===========  =====  =========  ======

Full load by unit, with the clock gates and tree buffers of each unit in
the second column, is given below for the cases that decided. Clock tree
buffers outside the units' gates are counted as other, and the row others
holds ``u_clkctl``, ``u_derot``, ``u_qbuf`` and ``u_regs``.

.. table:: Full load by unit, mW

   ==========  ==============  ==============  ==============
   Unit        A               B               E
   ==========  ==============  ==============  ==============
   other       5.576 / 4.423   6.307 / 4.947   4.513 / 4.021
   u_ddc       4.464 / 0.412   4.121 / 0.169   4.111 / 0.037
   u_rrc       8.191 / 0.767   7.688 / 0.402   8.105 / 0.035
   u_timing    4.821 / 0.766   4.855 / 0.749   4.147 / 0.149
   u_sync      3.125 / 0.717   3.082 / 0.646   2.574 / 0.152
   u_phase     2.499 / 0.535   2.455 / 0.479   2.045 / 0.113
   others      0.590 / 0.279   0.568 / 0.259   0.482 / 0.187
   all         29.265 / 7.899  29.076 / 7.650  25.978 / 4.693
   ==========  ==============  ==============  ==============

The operand isolation gives 0.19 mW on a layout (A to B), against 1.4 mW
on synthesized netlists without a tree. Its 127 gates go, but the 1,000
flip-flops behind them become sinks of the tree, which then needs 101
more buffers (243 to 344), so the downconverter and filter lose 0.61 mW
of clock power and the tree outside them gains 0.52 mW. The trial tree
gives 0.29 mW on the changed RTL (B to D) and costs 0.03 mW on release
1.0's (A to C). Both together reach about 28.5 mW, so the target is out of
reach by these two alone.

Next levers
===========

A split of the same reports by cell kind named the next levers. The
figures are those of case B at full load.

.. table:: Full load of case B by cell kind, mW

   ======================================  ======  ======
   Kind                                    Cells   Power
   ======================================  ======  ======
   Registers                               13,776  9.519
   Other logic                             39,247  8.513
   Clock tree buffers                      344     4.947
   Clock gates                             1,623   2.703
   Inverters on register outputs           4,941   0.853
   Inverters on data                       7,495   1.272
   Buffers on data                         1,840   1.269
   ======================================  ======  ======

Hold buffers take 0.08 mW in all (645 cells, most on scan inputs and SRAM
pins, which switch little at full load), and the placer's slew and
rebuffering repairs 1.25 mW (1,186 cells). The capture registers at the
ADC pins switch with the samples at full load and draw power only at
idle. The clock network was the largest share: 1,623 leaf gates, one for
each bank of eight or more bits, each with its own enable, with the whole
tree above them toggling in every cycle. Synthesis priced for switching
power from the workload run's activity shares gates between registers of
like enables and places 281 gates higher in the tree, where one gate for
each bank gave 1,615 (case E, both counts without the eight unit gates). At full
load the clock network falls by 2.96 mW and the total by 3.10 mW, with
registers and logic unchanged. That synthesis was taken for release 1.1.

Two settings of the layout were tried on case B and dropped. Placement
and repair priced for power with random inputs, and placement that gives
slack beyond the target to area and power, each raised full load by about
0.3 mW (buffers on data rose from 1.27 to 1.9 mW).

Not measured
============

The trial tree was not tried on case E, because E met the target with the
released tree, which also keeps the clock latency within its window. The
figures are estimates from placement, and those of the routed layout are
in the record of run r26.
