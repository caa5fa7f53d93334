# ----------------------------------------------------------------------
# refused_route.tcl    REFUSED ECO: incremental route of the new nets
# ----------------------------------------------------------------------

source eco/layout/common.tcl

set ::clock_tree_built 1
open_eco eco_place
set block [ord::get_db_block]

# ======================================================================
# Nets that the ECO changed
# ======================================================================

global_route -start_incremental

# Old wires need not reach the new pins, and a net without wires gets a
# route once one of its pins is connected again inside the incremental
# run
set eco_nets [read_names $eco_dir/touched_nets.txt]
set wires_removed 0
foreach name $eco_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: touched net $name is gone"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires_removed
  } else {
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
}
puts "eco: [llength $eco_nets] nets changed by the ECO, $wires_removed wires taken off"

global_route -end_incremental

# ======================================================================
# Detailed route
# ======================================================================

detailed_route \
  -bottom_routing_layer [lindex $route_layers 0] \
  -top_routing_layer [lindex $route_layers 1] \
  -output_drc $eco_dir/eco_route.drc.rpt

set handle [open $eco_dir/eco_route.drc.rpt]
set router_markers [regexp -all -line {^violation type} [read $handle]]
close $handle

check_placement -verbose
global_connect
check_supplies

save_stage eco_route

extract_parasitics -ext_model_file $extraction_rules
write_spef $eco_dir/eco_route.spef
read_spef $eco_dir/eco_route.spef
report_stage eco_route [dict create eco_nets [llength $eco_nets] router_markers $router_markers]
