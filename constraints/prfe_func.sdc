# ----------------------------------------------------------------------
# prfe_func.sdc    Functional mode constraints
# ----------------------------------------------------------------------

# ======================================================================
# Clocks
# ======================================================================

create_clock -name sclk -period 800.0  [get_ports sclk]
create_clock -name hclk -period 2500.0 [get_ports hclk]

set_clock_uncertainty -setup 27 [get_clocks sclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks {sclk hclk}]

# The file is read again once the tree is built, and create_clock
# drops the propagation that the tree step set.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ======================================================================
# Test pins
# ======================================================================

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# Test mode off, so the unit clock gates follow their enables
set_case_analysis 0 [get_ports scan_mode]

# ======================================================================
# Ports, crossings and derates
# ======================================================================

source [file join [file dirname [info script]] prfe_common.sdc]

# ======================================================================
# Scan ports
# ======================================================================

# Scan pins carry nothing in this mode. They take the data budgets of
# their chain's clock so that the chain ends stay timed. Chain 7 holds
# the fabric-domain flops.
set scan_in_sclk  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_out_sclk [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_in_hclk  [get_ports {scan_in[7]}]
set scan_out_hclk [get_ports {scan_out[7]}]

set_input_delay  {*}$sclk_arrival -max 355  $scan_in_sclk
set_input_delay  {*}$sclk_arrival -min 0    $scan_in_sclk
set_output_delay {*}$sclk_arrival -max 445  $scan_out_sclk
set_output_delay {*}$sclk_arrival -min 0    $scan_out_sclk

set_input_delay  {*}$hclk_arrival -max 1100 $scan_in_hclk
set_input_delay  {*}$hclk_arrival -min 0    $scan_in_hclk
set_output_delay {*}$hclk_arrival -max 1250 $scan_out_hclk
set_output_delay {*}$hclk_arrival -min 0    $scan_out_hclk
