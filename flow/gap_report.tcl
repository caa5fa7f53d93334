# ----------------------------------------------------------------------
# gap_report.tcl    Near-critical sclk endpoints of a stage, by unit
# ----------------------------------------------------------------------

# Reads GAP_STAGE (place, cts or later) with estimated wires and lists
# every sclk setup endpoint with less than GAP_SLACK_PS of slack: counts
# by unit, clock-gate enables apart, and the worst paths with the
# threshold flavour of each of their cells.

source flow/prfe/setup.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl

set stage    $::env(GAP_STAGE)
set limit    [expr {[info exists ::env(GAP_SLACK_PS)] ? $::env(GAP_SLACK_PS) : 50.0}]
set worst_n  [expr {[info exists ::env(GAP_PATHS)] ? $::env(GAP_PATHS) : 10}]

if {$stage ne "place" && $stage ne "floorplan"} {
  set ::clock_tree_built 1
}
open_stage $stage
estimate_parasitics -placement

proc unit_of {name} {
  if {[regexp {^(u_[a-z]+)[./]} $name -> unit]} {
    return $unit
  }
  return top
}

proc flavour_of {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} {
    return $tag
  }
  return macro
}

set paths [find_timing_paths -path_group sclk -path_delay max -group_path_count 1000000 \
             -endpoint_path_count 1 -slack_max $limit -sort_by_slack]

set buckets {0 20 50}
set counts [dict create]
set gates {}
foreach path $paths {
  set slack [get_property $path slack]
  set pin   [get_property $path endpoint]
  set name  [get_full_name $pin]
  set inst  [get_property $pin full_name]
  set cell  [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set unit  [unit_of $name]
  set kind  [expr {[string match ICG* $master] ? "gate" : "data"}]
  if {$kind eq "gate"} {
    lappend gates [list $slack $name]
  }
  foreach bar $buckets {
    if {$slack < $bar} {
      dict incr counts "$kind,$unit,$bar"
    }
  }
  dict incr counts "$kind,$unit,$limit"
}

set units {u_ddc u_rrc u_timing u_sync u_phase u_qbuf u_derot u_regs u_clkctl top}
puts [format "gap %s: sclk setup endpoints under %.0f ps of slack, by unit" $stage $limit]
puts [format "%-10s %-5s %8s %8s %8s %8s" unit kind "<0" "<20" "<50" "<$limit"]
foreach kind {data gate} {
  set totals [dict create]
  foreach unit $units {
    set row {}
    foreach bar [concat $buckets $limit] {
      set value [expr {[dict exists $counts "$kind,$unit,$bar"] ? [dict get $counts "$kind,$unit,$bar"] : 0}]
      lappend row $value
      dict incr totals $bar $value
    }
    if {[lindex $row end] > 0} {
      puts [format "%-10s %-5s %8d %8d %8d %8d" $unit $kind {*}$row]
    }
  }
  set row {}
  foreach bar [concat $buckets $limit] {
    lappend row [expr {[dict exists $totals $bar] ? [dict get $totals $bar] : 0}]
  }
  puts [format "%-10s %-5s %8d %8d %8d %8d" all $kind {*}$row]
}

puts "gap clock-gate enables under $limit ps:"
foreach gate [lsort -real -index 0 $gates] {
  puts [format "  %8.1f  %s" {*}$gate]
}

# Worst paths: cells on the data path by flavour
set worst [find_timing_paths -path_group sclk -path_delay max -group_path_count $worst_n \
             -endpoint_path_count 1 -sort_by_slack]
puts "gap worst paths: slack, cells R/L/SL, startpoint, endpoint"
foreach path $worst {
  set tally [dict create R 0 L 0 SL 0 macro 0]
  set seen {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set cname [get_full_name $cell]
    if {[lsearch -exact $seen $cname] >= 0} {
      continue
    }
    lappend seen $cname
    dict incr tally [flavour_of [get_property $cell ref_name]]
  }
  puts [format "  %8.1f  %3d/%3d/%3d  %s -> %s" [get_property $path slack] \
          [dict get $tally R] [dict get $tally L] [dict get $tally SL] \
          [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts "gap done"
