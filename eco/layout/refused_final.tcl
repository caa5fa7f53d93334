# ----------------------------------------------------------------------
# refused_final.tcl    REFUSED ECO: filler, final database and netlist
# ----------------------------------------------------------------------

source eco/layout/common.tcl

set ::clock_tree_built 1
open_eco eco_repair
set block [ord::get_db_block]

# ======================================================================
# Filler
# ======================================================================

# Rows of the new cells, with their extents
set new_cells [read_names $eco_dir/new_cells_repaired.txt]
set covered [dict create]
foreach name $new_cells {
  set box [[find_inst $name] getBBox]
  dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
}

# Release 1.1's filler goes back wherever no new cell covers it, under
# its old name
set restored 0
set removed {}
set handle [open $eco_dir/start_filler.txt]
while {[gets $handle line] >= 0} {
  lassign $line name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  set right [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $covered $y]} {
    foreach extent [dict get $covered $y] {
      lassign $extent left_new right_new
      if {$x < $right_new && $left_new < $right} {
        set free 0
        break
      }
    }
  }
  if {!$free} {
    lappend removed $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
close $handle
write_names $eco_dir/filler_removed.txt $removed
puts "eco: filler kept $restored, removed [llength $removed] under new cells"

# Only the gaps around the new cells are left to fill
filler_placement -prefix eco_filler_ $filler_cells
set refilled 0
foreach inst [$block getInsts] {
  if {[string match eco_filler_* [$inst getName]]} {
    incr refilled
  }
}
puts "eco: filler added $refilled"

global_connect
check_placement -verbose

# ======================================================================
# Checks
# ======================================================================

check_macros
check_supplies

# ======================================================================
# Final database
# ======================================================================

save_stage final

extract_parasitics -ext_model_file $extraction_rules
write_spef $eco_dir/final.spef
read_spef $eco_dir/final.spef
report_wire_length -summary > $eco_dir/final.wire.rpt
report_stage final [dict create cells_added [llength $new_cells] filler_removed [llength $removed] \
  filler_added $refilled]
