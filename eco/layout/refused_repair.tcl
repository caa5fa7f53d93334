# ----------------------------------------------------------------------
# refused_repair.tcl    REFUSED ECO: repair round on the routed layout
# ----------------------------------------------------------------------

source eco/layout/common.tcl

set ::clock_tree_built 1
open_eco eco_route
set block [ord::get_db_block]

read_spef $eco_dir/eco_route.spef

# Release 1.1's cells keep their size and place, so repair can only add
# buffers and resize the new cells
set start_set [dict create]
foreach name [read_names $eco_dir/start_cells.txt] {
  dict set start_set $name 1
  [find_inst $name] setDoNotTouch 1
}

# Pins of every signal net, to find the nets that the repair touched
proc net_snapshot {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# ======================================================================
# Repair
# ======================================================================

# Only failing paths are repaired. Release 1.1's paths were signed off
# on these wires, and a hold margin just under zero keeps the repair from
# padding every narrow endpoint of the block again.
set repair_setup_margin 0
set repair_hold_margin  -0.1

set before [net_snapshot]
global_route -start_incremental

unset_case_analysis [get_ports $test_ports]
repair_design
read_constraints
read_spef $eco_dir/eco_route.spef
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin

set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_set [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

foreach name [dict keys $start_set] {
  [find_inst $name] setDoNotTouch 0
}

set after [net_snapshot]
set repaired [dict create]
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    dict set repaired $name 1
  }
}
set wires_removed 0
foreach name [dict keys $repaired] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires_removed
  }
}
puts "eco: repair touched [dict size $repaired] nets, $wires_removed wires taken off"
write_names $eco_dir/repaired_nets.txt [dict keys $repaired]

global_route -end_incremental

# ======================================================================
# Detailed route
# ======================================================================

detailed_route \
  -bottom_routing_layer [lindex $route_layers 0] \
  -top_routing_layer [lindex $route_layers 1] \
  -output_drc $eco_dir/eco_repair.drc.rpt

set handle [open $eco_dir/eco_repair.drc.rpt]
set router_markers [regexp -all -line {^violation type} [read $handle]]
close $handle

check_placement -verbose
global_connect
check_supplies

# Every cell that is not release 1.1's, filler aside
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_set [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend new_cells [$inst getName]
  }
}
write_names $eco_dir/new_cells_repaired.txt $new_cells

save_stage eco_repair

extract_parasitics -ext_model_file $extraction_rules
write_spef $eco_dir/eco_repair.spef
read_spef $eco_dir/eco_repair.spef
report_stage eco_repair [dict create eco_nets [dict size $repaired] router_markers $router_markers \
  cells_added [llength $new_cells]]
