# ----------------------------------------------------------------------
# route.tcl    Global route, repair and detailed route
# ----------------------------------------------------------------------

source flow/prfe/setup.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl

set ::clock_tree_built 1
open_stage cts

# ======================================================================
# Global route
# ======================================================================

set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]
foreach {layers share} $route_adjustment {
  set_global_routing_layer_adjustment $layers $share
}

global_route -verbose -congestion_iterations $route_congestion_rounds \
  -congestion_report_file $build_dir/grt.congestion.rpt

estimate_parasitics -global_routing
report_stage grt_before_repair

# ======================================================================
# Repair on global routes
# ======================================================================

global_route -start_incremental

# Case analysis holds the test pins in both modes, and the timer reads no
# slew on the nets behind them, such as the test enable of the unit clock
# gates. Sign-off reads it, so the cases are lifted for the design repair.
unset_case_analysis [get_ports $test_ports]
repair_design
read_constraints
repair_timing -setup -setup_margin $route_setup_margin
repair_hold_misses $route_hold_margin
detailed_placement
global_route -end_incremental

check_placement -verbose
estimate_parasitics -global_routing
report_stage grt
save_stage grt

# ======================================================================
# Detailed route
# ======================================================================

detailed_route \
  -bottom_routing_layer [lindex $route_layers 0] \
  -top_routing_layer [lindex $route_layers 1] \
  -output_drc $build_dir/route.drc.rpt

# Markers that the router left, fixed supply wires included
set handle [open $build_dir/route.drc.rpt]
set router_markers [regexp -all -line {^violation type} [read $handle]]
close $handle

set antenna_count [check_antennas -report_file $build_dir/route.antenna.rpt]

# ======================================================================
# Reports
# ======================================================================

# Extraction drops the router's patches, so the stage is saved first
save_stage route

extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef

# The port budgets count from a register clock pin near the mean arrival,
# which the constraints pick when they are read, so they are read again
# on the extracted wires before the figures are taken
read_constraints
report_wire_length -summary > $build_dir/route.wire.rpt
report_stage route [dict create antennas $antenna_count router_markers $router_markers]
