# ----------------------------------------------------------------------
# hold_compare.tcl    Hold at FF with the flow's and sign-off's parasitics
# ----------------------------------------------------------------------

source flow/prfe/setup.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl

set ::clock_tree_built 1
set limit_ps 30.0
set output $::env(HOLD_COMPARE_OUT)

open_stage final

# ======================================================================
# Ends under the limit, once for each set of parasitics
# ======================================================================

proc hold_ends {spef} {
  read_spef $spef
  read_constraints
  sta::with_output_to_variable report {
    report_checks -path_delay min -corner ff -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $::limit_ps -format end -digits 3
  }
  set ends {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+) \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin required arrival slack]} {
      dict set ends $pin $slack
    }
  }
  if {[dict size $ends] == 0} {
    error "hold_compare: no hold end under $::limit_ps ps read with $spef"
  }
  return $ends
}

set flow_ends [hold_ends $build_dir/final.spef]
set signoff_ends [hold_ends $::env(HOLD_COMPARE_SPEF)]

# ======================================================================
# Difference, sign-off minus flow
# ======================================================================

set stream [open $output w]
puts $stream "end\tflow_ps\tsignoff_ps\tdifference_ps"
set differences {}
dict for {pin flow_slack} $flow_ends {
  if {![dict exists $signoff_ends $pin]} {
    continue
  }
  set signoff_slack [dict get $signoff_ends $pin]
  set difference [expr {$signoff_slack - $flow_slack}]
  lappend differences [list $difference $pin $flow_slack $signoff_slack]
  puts $stream [format "%s\t%.2f\t%.2f\t%.2f" $pin $flow_slack $signoff_slack $difference]
}
close $stream

set sorted [lsort -real -index 0 $differences]
set count [llength $sorted]
proc rank {sorted fraction} {
  return [lindex $sorted [expr {int(floor($fraction * ([llength $sorted] - 1)))}] 0]
}
puts [format "hold_compare: %d ends under %.0f ps at FF in both, of %d and %d" \
  $count $limit_ps [dict size $flow_ends] [dict size $signoff_ends]]
puts [format "hold_compare: median %+.2f ps, 1st percentile %+.2f ps, 0.1th percentile %+.2f ps" \
  [rank $sorted 0.5] [rank $sorted 0.01] [rank $sorted 0.001]]
puts [format "hold_compare: worst %+.2f ps at %s (flow %.2f, sign-off %.2f), best %+.2f ps" \
  {*}[lindex $sorted 0] [lindex $sorted end 0]]
set flow_worst [lindex [lsort -real [dict values $flow_ends]] 0]
set signoff_worst [lindex [lsort -real [dict values $signoff_ends]] 0]
puts [format "hold_compare: worst hold at FF, flow %.2f ps, sign-off %.2f ps" $flow_worst $signoff_worst]
