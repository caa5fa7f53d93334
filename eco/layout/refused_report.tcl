# ----------------------------------------------------------------------
# refused_report.tcl    REFUSED ECO: figures for the run record
# ----------------------------------------------------------------------

source eco/layout/common.tcl

set ::clock_tree_built 1
open_eco final
read_spef $eco_dir/final.spef
set block [ord::get_db_block]
set report [open $eco_dir/eco_report.txt w]

# ======================================================================
# Cells added, by kind
# ======================================================================

set kinds [dict create]
set new_cells [read_names $eco_dir/new_cells_repaired.txt]
foreach name $new_cells {
  dict incr kinds [[[find_inst $name] getMaster] getName]
}
puts $report [format "%-28s %6d" "cells added" [llength $new_cells]]
foreach kind [lsort [dict keys $kinds]] {
  puts $report [format "  %-26s %6d" $kind [dict get $kinds $kind]]
}

# ======================================================================
# New clock leaves
# ======================================================================

foreach net_name {clknet_eco_refused_u_sync clknet_eco_refused_u_regs} {
  set net [$block findNet $net_name]
  set driver [net_driver $net]
  set node [[[$driver getInst] findITerm A] getNet]
  set sinks 0
  set slew 0.0
  set early 1e9
  set late 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr sinks
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set slew [expr {max($slew, [get_property $pin slew_max])}]
    set arrival [get_property $pin arrival_max_rise]
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
  }
  puts $report [format "%-28s %s (%s) on %s" "leaf $net_name" [[$driver getInst] getName] \
    [[[$driver getInst] getMaster] getName] [$node getName]]
  puts $report [format "  %-26s %6d" sinks $sinks]
  puts $report [format "  %-26s %6.1f ps" "slew, worst corner" $slew]
  puts $report [format "  %-26s %6.1f to %.1f ps" "arrival, slow corner" $early $late]
}

# ======================================================================
# Worst paths through the new cells
# ======================================================================

set through {}
foreach name $new_cells {
  set cell [get_cells [string map {[ \\[ ] \\]} $name]]
  lappend through {*}[get_pins -of_objects $cell -filter "direction == output"]
}
puts $report ""
puts $report "worst setup and hold through the new cells"
close $report
report_checks -through $through -path_delay max -group_path_count 3 -digits 1 -format end >> $eco_dir/eco_report.txt
report_checks -through $through -path_delay min -group_path_count 3 -digits 1 -format end >> $eco_dir/eco_report.txt
puts "eco: report in $eco_dir/eco_report.txt"
