# ----------------------------------------------------------------------
# eco.tcl    Repair round on the routed database
# ----------------------------------------------------------------------

source flow/prfe/setup.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl

set ::clock_tree_built 1
open_stage route

extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/eco_before_repair.spef
read_spef $build_dir/eco_before_repair.spef
report_stage eco_before_repair

# ======================================================================
# Repair
# ======================================================================

remove_fillers
set before [net_snapshot]

global_route -start_incremental

# Case analysis holds the test pins in both modes, and the timer reads no
# slew on the nets behind them, such as the test enable of the unit clock
# gates. Sign-off reads it, so the cases are lifted for the design repair.
unset_case_analysis [get_ports $test_ports]
repair_design
read_constraints
repair_timing -setup -setup_margin $eco_setup_margin
repair_hold_misses $eco_hold_margin
detailed_placement

# Old wires on a changed net need not reach its new pins, so every net
# whose pins changed loses its wires before the incremental route ends.
set after [net_snapshot]
set touched [dict create]
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    dict set touched $name 1
  }
}
set removed 0
set block [ord::get_db_block]
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "eco: [dict size $touched] nets touched, $removed wires taken off"

global_route -end_incremental

# ======================================================================
# Detailed route
# ======================================================================

detailed_route \
  -bottom_routing_layer [lindex $route_layers 0] \
  -top_routing_layer [lindex $route_layers 1] \
  -output_drc $build_dir/eco.drc.rpt

# Markers that the router left, fixed supply wires included
set handle [open $build_dir/eco.drc.rpt]
set router_markers [regexp -all -line {^violation type} [read $handle]]
close $handle

check_placement -verbose
global_connect
check_supplies

# Extraction drops the router's patches, so the stage is saved first
save_stage eco

extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/eco.spef
read_spef $build_dir/eco.spef

# The port budgets count from a register clock pin near the mean arrival,
# which the constraints pick when they are read, so they are read again
# on the extracted wires before the figures are taken
read_constraints
report_stage eco [dict create eco_nets [dict size $touched] router_markers $router_markers]
