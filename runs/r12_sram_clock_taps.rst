..
   ----------------------------------------------------------------------
   r12_sram_clock_taps.rst    SRAM clock pins tapped early or balanced
   ----------------------------------------------------------------------

==============================================
Run r12: SRAM clock pins, early taps or tree
==============================================

Every SRAM input needs 50 ps of hold at every corner. Two ways of meeting it
were taken through the whole flow on the same netlist of 64,918 cells (17
filter taps) and the same floorplan. In run r12a the six SRAM clock pins were
taken off their gated clock nets before the tree was built and hung back on
the unit gate's output net (``u_clkctl.u_icg_phase`` and
``u_clkctl.u_icg_qbuf``) once it was, ahead of the unit subtree. In run r12b
they stayed on the tree and were balanced with the flip-flops, and hold
repair padded their inputs. The setting is ``sram_clock_tap`` in
``flow/prfe/setup.tcl``.

The early taps did clock the SRAMs early, but they also slowed every
flip-flop of ``u_phase`` and ``u_qbuf``. The four phase SRAMs and about 100
um of wire along the south edge now hung on the gate's output net, which
also drives the top of the phase subtree. The slew there rose to 209 ps,
and every branch below it started late. The clock measurement of the flow
read this on the final layout at SS in the functional mode:

.. code-block:: text

   clock sclk  ss func  sinks  13562  insertion  204.0 to  338.1 ps  skew 134.1 ps
         latest at u_phase.fwd_wdata[28]$_DFFE_PP_/CLK
         earliest at u_phase.u_fwd_ram1.u_macro/clk
   FAIL  sclk ss func: skew 134.1 ps is over 80 ps
   clock slew ss func: 17548 pins, worst 208.7 ps at clkbuf_2_1__f__0003_/A, limit none set on clock paths

The flip-flops of ``u_phase`` arrived at 293 to 338 ps and those of
``u_qbuf`` at 293 to 314 ps, against 233 to 259 ps for every other unit.
Hold repair then had to pad the paths between the late units and the rest.

.. table:: SRAM clock taps, same netlist and floorplan

   ===============================  ============  ============
   Figure                           r12a, early   r12b, tree
   ===============================  ============  ============
   Buffers on SRAM inputs (cts)     5             18
   Hold buffers added at cts        1,206         507
   Hold buffers added at grt        705           1,169
   Setup WNS at cts, sclk           5.9 ps        15.4 ps
   Setup WNS routed, sclk           31.2 ps       35.5 ps
   Hold WNS routed, sclk            7.1 ps        6.1 ps
   Cell area routed                 11,535 um2    11,602 um2
   sclk insertion, SS               204 to 338    237 to 267
   sclk skew, SS                    134.1 ps      30.3 ps
   SRAM clock arrival, SS           204 to 245    250 to 258
   ===============================  ============  ============

The tree keeps the skew within its limit and costs 13 more buffers on the
SRAM inputs, so the SRAM clock pins stay on the tree (``sram_clock_tap
tree``). An early tap that does not load the gate's output, such as a
buffer of its own beside the SRAM row, was not tried. It could save those 13
buffers only if its offset stayed inside the 80 ps skew limit, since the
measurement counts the SRAM clock pins among the sinks.

The hold buffers added at global route depend on the setup repair there,
which resized about 12,000 cells in both runs and moved many to SLVT (5.7 %
of the cells in r12a, 12.6 % in r12b). They are not a measure of the SRAM
choice. The skew and insertion figures come from ``flow/clock_check.tcl`` on
extracted parasitics. Setup and hold were not taken through the sign-off
command in r12a.
