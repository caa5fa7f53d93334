# ----------------------------------------------------------------------
# flat_ports.tcl    Port timing of the flat netlist at one corner
# ----------------------------------------------------------------------

source flow/prfe/setup.tcl
source tests/checks/annotation.tcl

set corner    $::env(VIEW_CORNER)
set view_dir  $::env(VIEW_DIR)
set flat_file $::env(VIEW_FLAT)
set tag       [dict get $corners $corner]

# ======================================================================
# Design at one corner
# ======================================================================

foreach threshold $threshold_tags {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set pattern $lib_dir/asap7sc7p5t_${group}_${threshold}VT_${tag}_nldm_*.lib*
    read_liberty [lindex [lsort [glob $pattern]] 0]
  }
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}

read_verilog $view_dir/$design_name.v
link_design $design_name

# The same constraints as the timing model, without driving cells
set ::clock_tree_built 1
read_sdc $view_dir/sdc/${design_name}_func.sdc
read_spef $view_dir/$design_name.$corner.spef

# Only drivers with no load may lack parasitics (PRFE project checks,
# section Full-load power)
lassign [loaded_unannotated] loaded bare
if {[llength $loaded] > 0} {
  error "flat_ports: [llength $loaded] loaded drivers have no parasitics in $view_dir/$design_name.$corner.spef"
}

# ======================================================================
# Port budgets at zero
# ======================================================================

# Each port keeps the clock of its budget, with the delay set to zero
# and no uncertainty, so that slack reads as the port's own figure
# against the clock edge at the block's clock pin. Outputs carry the
# load that the constraints give them.
set output_load 4.0

set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_property $clock sources]
}

set timed {}
set asynchronous {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {$port in $clock_ports} {
    continue
  }
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -path_delay max]
    if {[llength $ends] == 0} {
      continue
    }
    set launch [get_property [lindex $ends 0] startpoint_clock]
    if {$launch eq "NULL" || $launch eq ""} {
      lappend asynchronous $name
    } else {
      lappend timed [list $name input [get_name $launch]]
    }
  } else {
    set ends [find_timing_paths -to $port -path_delay max]
    if {[llength $ends] > 0} {
      lappend timed [list $name output [get_name [get_property [lindex $ends 0] endpoint_clock]]]
    }
  }
}

set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_load $output_load [all_outputs]
foreach entry $timed {
  lassign $entry name direction clock
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $name]
  } else {
    set_output_delay 0 -clock $clock [get_ports $name]
  }
}

# An asynchronous input (srst_n) is bounded by a delay limit that skips
# clock latency, which a timing model cannot hold. Its model arcs are
# plain setup checks to each clock, so the limit is taken out here and
# the port is timed against one clock at a time further below.
foreach name $asynchronous {
  unset_path_exceptions -from [get_ports $name]
}

# ======================================================================
# Figures
# ======================================================================

# Input: setup is the period less the setup slack, and hold is the
# negated hold slack. Output: the late arrival is the period less the
# setup slack, and the early arrival is the hold slack.
proc write_port {stream name direction clock slacks} {
  set period [get_property [get_clocks $clock] period]
  set figures {}
  foreach edge {rise fall} {
    lassign [dict get $slacks $edge] late early
    if {$direction eq "asynchronous"} {
      lappend figures setup_$edge [expr {$period - $late}]
    } elseif {$direction eq "input"} {
      lappend figures setup_$edge [expr {$period - $late}] hold_$edge [expr {-$early}]
    } else {
      lappend figures late_$edge [expr {$period - $late}] early_$edge $early
    }
  }
  puts $stream "$name $direction $clock $figures"
}

set stream [open $flat_file w]
puts $stream "corner $corner"
puts $stream "load $output_load"

proc write_ports {stream timed kind} {
  foreach entry $timed {
    lassign $entry name direction clock
    if {$direction ne $kind} {
      continue
    }
    set port [get_ports $name]
    set slacks {}
    foreach edge {rise fall} {
      dict set slacks $edge [list [get_property $port slack_max_$edge] [get_property $port slack_min_$edge]]
    }
    write_port $stream $name $direction $clock $slacks
  }
}

write_ports $stream $timed input

# Hold is not checked on an asynchronous input
foreach name $asynchronous {
  set port [get_ports $name]
  foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock $port
    set slacks {}
    foreach edge {rise fall} {
      set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay max]
      if {[llength $ends] > 0} {
        dict set slacks $edge [list [get_property [lindex $ends 0] slack] {}]
      }
    }
    if {[dict size $slacks] == 2} {
      write_port $stream $name asynchronous [get_name $clock] $slacks
    }
  }
}

# The models carry the derates of the constraints in their setup and
# hold checks, and none in their delays, which the top level derates as
# it derates any cell. Outputs are therefore read without derates.
unset_timing_derate
write_ports $stream $timed output

close $stream
puts "flat_ports: [llength $timed] ports and [llength $asynchronous] asynchronous inputs at $corner in $flat_file"
