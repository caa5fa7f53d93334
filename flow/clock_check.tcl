# ----------------------------------------------------------------------
# clock_check.tcl    Clock insertion delay, skew and slew limits
# ----------------------------------------------------------------------

source flow/prfe/setup.tcl

# ======================================================================
# Limits
# ======================================================================

set insertion_limit 350.0
set skew_limit      80.0

# ======================================================================
# Design
# ======================================================================

set corner   $::env(CLOCK_CORNER)
set mode     $::env(CLOCK_MODE)
set view_dir $::env(VIEW_DIR)
set tag      [dict get $corners $corner]
set faults   0

proc fault {text} {
  incr ::faults
  puts "FAIL  $text"
}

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

set ::clock_tree_built 1
set mode_sdc [file join [file dirname $sdc_file] ${design_name}_$mode.sdc]
read_sdc $mode_sdc
read_spef $view_dir/$design_name.$corner.spef

# The timer passes no rising edge through a clock gate whose test enable
# is held at 1, so in shift mode the gated registers would have no clock.
# The cases on the test pins, which reach the gates' test enables, are
# dropped for the measurement. The clock network's delays stay as they are.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports $test_ports]
}

# A loaded net that the file lacks would be timed as ideal wire. Outputs
# that drive nothing (the spare carry of an adder) have no net to annotate.
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  fault "$corner $mode: the parasitic annotation report was not read"
}
set unannotated 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr unannotated
    puts "unannotated: $name"
  }
}
if {$unannotated > 0} {
  fault "$corner $mode: $unannotated loaded drivers have no parasitics"
}

# ======================================================================
# Insertion delay and skew
# ======================================================================

# Latency is the late arrival of the rising edge at each register and
# SRAM clock pin, with the derates. Skew is the spread of those arrivals
# over all sinks of the clock, whether or not a path joins them.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks [all_registers -clock_pins -clock $clock]
  if {[llength $sinks] == 0} {
    fault "$corner $mode: clock $name reaches no register"
    continue
  }

  set latest -1e30
  set earliest 1e30
  set ranges [dict create registers {1e30 -1e30} sram {1e30 -1e30}]
  set unclocked 0
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e20} {
      if {[incr unclocked] <= 10} {
        puts "unclocked: [get_full_name $pin]"
      }
      continue
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
    set kind registers
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
      set kind sram
    }
    lassign [dict get $ranges $kind] low high
    dict set ranges $kind [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
  }
  if {$unclocked > 0} {
    fault "$corner $mode: $name has no arrival at $unclocked of [llength $sinks] sinks"
    continue
  }
  set skew [expr {$latest - $earliest}]

  puts [format "clock %-5s %s %-5s sinks %6d  insertion %6.1f to %6.1f ps  skew %5.1f ps" \
    $name $corner $mode [llength $sinks] $earliest $latest $skew]
  puts "      latest at $latest_pin"
  puts "      earliest at $earliest_pin"
  dict for {kind range} $ranges {
    lassign $range low high
    if {$low < 1e20} {
      puts [format "      %-9s %6.1f to %6.1f ps" $kind $low $high]
    }
  }
  if {$latest > $insertion_limit} {
    fault [format "%s %s %s: insertion delay %.1f ps is over %.0f ps" $name $corner $mode $latest $insertion_limit]
  }
  if {$skew > $skew_limit} {
    fault [format "%s %s %s: skew %.1f ps is over %.0f ps" $name $corner $mode $skew $skew_limit]
  }
}

# ======================================================================
# Slew on the clock network
# ======================================================================

# The tree is walked from each clock port through buffers, inverters and
# gates to the register and SRAM clock pins, and every pin on the way is
# read. Only a limit that the constraints set on clock paths is held.
set sdc_text ""
foreach file [list $mode_sdc [file join [file dirname $sdc_file] ${design_name}_common.sdc]] {
  set handle [open $file]
  append sdc_text [read $handle]
  close $handle
}
set slew_limit ""
foreach line [split $sdc_text \n] {
  if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
    if {![regexp {\s([0-9]+(?:\.[0-9]*)?)(?:\s|$)} $line -> slew_limit]} {
      fault "$corner $mode: clock slew limit not read from: $line"
    }
  }
}

set registers [dict create]
foreach pin [all_registers -clock_pins] {
  dict set registers [get_full_name $pin] 1
}
set worst 0.0
set worst_pin ""
set checked 0
foreach clock [all_clocks] {
  set pins [get_property $clock sources]
  set seen [dict create]
  while {[llength $pins] > 0} {
    set pin [lindex $pins 0]
    set pins [lrange $pins 1 end]
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set slew [get_property $pin slew_max]
    incr checked
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew_limit ne "" && $slew > $slew_limit} {
      fault [format "%s %s: clock slew %.1f ps at %s is over %.1f ps" $corner $mode $slew $name $slew_limit]
    }
    if {[dict exists $registers $name]} {
      continue
    }
    if {[get_property $pin direction] eq "input" && [string first / $name] >= 0} {
      foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        lappend pins $output
      }
    } else {
      # A port's net carries the port's name in the flat netlist
      if {[string first / $name] < 0} {
        set net [get_nets -quiet $name]
      } else {
        set net [get_nets -quiet -of_objects $pin]
      }
      if {$net ne ""} {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          lappend pins $load
        }
      }
    }
  }
}
if {$slew_limit eq ""} {
  set slew_limit_text "none set on clock paths"
} else {
  set slew_limit_text [format "%.1f ps" $slew_limit]
}
puts [format "clock slew %s %s: %d pins, worst %.1f ps at %s, limit %s" \
  $corner $mode $checked $worst $worst_pin $slew_limit_text]

# ======================================================================
# Verdict
# ======================================================================

if {$faults > 0} {
  puts "clock_check: $corner $mode FAILED with $faults faults"
  exit 1
}
puts "clock_check: $corner $mode passed"
