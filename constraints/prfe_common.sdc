# ----------------------------------------------------------------------
# prfe_common.sdc    Ports, crossings and derates of both modes
# ----------------------------------------------------------------------

set sclk_period [get_property [get_clocks sclk] period]
set hclk_period [get_property [get_clocks hclk] period]

# ======================================================================
# On-chip variation
# ======================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ======================================================================
# Port drive and load
# ======================================================================

# Every input is driven by a BUFx4, the port buffer of the block beside
# this one. Every output carries 4 fF, which is that buffer's input pin
# (0.5 fF) and about 18 um of M4 (0.19 fF/um) up to it.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set sclk_arrival [at_mean_arrival sclk]
set hclk_arrival [at_mean_arrival hclk]

# ======================================================================
# Sample clock: ADC, west edge
# ======================================================================

set adc_inputs [get_ports {adc_valid adc_data0[*] adc_data1[*]}]
set_input_delay {*}$sclk_arrival -max 355 $adc_inputs
set_input_delay {*}$sclk_arrival -min 0   $adc_inputs

# ======================================================================
# Sample clock: symbol stream, east edge
# ======================================================================

set stream_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast}]
set_output_delay {*}$sclk_arrival -max 445 $stream_outputs
set_output_delay {*}$sclk_arrival -min 0   $stream_outputs

# ======================================================================
# Fabric clock: AHB-Lite, north edge
# ======================================================================

# hresetn is released on an hclk edge, so it is timed with the bus
set ahb_inputs [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$hclk_arrival -max 1100 $ahb_inputs
set_input_delay {*}$hclk_arrival -min 0    $ahb_inputs

set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_output_delay {*}$hclk_arrival -max 1250 $ahb_outputs
set_output_delay {*}$hclk_arrival -min 0    $ahb_outputs

# ======================================================================
# Asynchronous reset
# ======================================================================

# srst_n goes only into the reset synchronizers of both clocks. It must
# reach them within one period of the faster clock, so that both domains
# see an edge at most one cycle apart.
set_max_delay [expr {min($sclk_period, $hclk_period)}] -ignore_clock_latency -from [get_ports srst_n]

# Hold is meaningless on an input that has no clock
set_false_path -hold -from [get_ports srst_n]

# ======================================================================
# Clock crossings
# ======================================================================

# sclk and hclk are asynchronous. Every crossing ends in a two-stage
# synchronizer, or in a held word that a synchronized flag qualifies two
# or more destination edges later. One destination period bounds the
# skew between bits of such a word.
set_max_delay $hclk_period -ignore_clock_latency -from [get_clocks sclk] -to [get_clocks hclk]
set_max_delay $sclk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks sclk]

# Synchronizers take care of hold between the domains
set_false_path -hold -from [get_clocks sclk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks sclk]
