# ----------------------------------------------------------------------
# clock_check.tcl    Clock insertion delay, skew and slew limits
# ----------------------------------------------------------------------

source flow/prfe/setup.tcl

# ======================================================================
# Limits
# ======================================================================

set insertion_limit 350.0
set skew_limit      80.0

# The level above balances its clock pins to the insertion delay that the
# integration notes give for release 2.0 (PRFE integration notes, section
# Clocks and modes), so the mean clock arrival at the flip-flops of each
# clock may move by no more than the window, either side, from that value
# at the same corner and mode. SRAM clock pins are left out of the mean;
# their range has a line of its own. Release 2.0's top-level tree is
# balanced anew, so its means replace release 1.0's (sclk 258.0 ps at SS
# and 157.9 ps at FF, hclk 78.7 and 45.5 ps).
# Means of release 2.0 (run r33), measured by this script on its views,
# in ps. The compact derivative of release 2.2 is not a drop-in, so it is
# held to its own means, measured by this script on the views of its
# final layout of run r39 and given in its integration notes.
set mean_window 8.0
set variant_means {
  standard {
    label  "release 2.0"
    means {
      ss {
        func  {sclk 256.5  hclk 90.9}
        shift {sclk 256.5  hclk 90.9}
      }
      ff {
        func  {sclk 155.0  hclk 52.7}
        shift {sclk 155.0  hclk 52.7}
      }
    }
  }
  compact {
    label  "release 2.2"
    means {
      ss {
        func  {sclk 252.7  hclk 84.5}
        shift {sclk 252.7  hclk 84.5}
      }
      ff {
        func  {sclk 156.0  hclk 50.1}
        shift {sclk 156.0  hclk 50.1}
      }
    }
  }
}
set variant $::env(FLOW_VARIANT)
if {![dict exists $variant_means $variant]} {
  puts "FAIL  variant $variant has no mean clock arrivals"
  puts "clock_check: $::env(CLOCK_CORNER) $::env(CLOCK_MODE) FAILED with 1 faults"
  exit 1
}
set release_label [dict get $variant_means $variant label]
set release_means [dict get $variant_means $variant means]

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

# ======================================================================
# Expected messages
# ======================================================================

# Every warning or error of the session is copied to a message file and
# must match one of these patterns, or the check fails.
#   1212  The kit's full and half adders time SN from their own CON
#         output, an arc that the timer drops. No adder is on a clock path.
#   198   Fillers and taps have no timing model and are read as empty boxes.
set expected_messages {
  {^Warning 1212: \S+/asap7sc7p5t_SIMPLE_(R|L|SL)VT_(SS|FF)_nldm_211120\.lib\.gz line \d+, timing group from output port\.$}
  {^Warning 198: \S+ line \d+, module (FILLER|FILLERxp5|TAPCELL)_ASAP7_75t_(R|L|SL) not found\. Creating black box for \S+\.$}
}

set message_file [file join $build_dir clock_check_${corner}_$mode.messages]
file delete $message_file
log_begin $message_file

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
  if {$name eq "" || [regexp {^Found \d+ partially unannotated drivers\.$} $name]} {
    continue
  }

  # An output left open, such as the spare carry of an adder, has no net.
  # The timer then returns the string NULL, which no query accepts.
  if {[string first / $name] < 0} {
    set net [get_nets -quiet $name]
  } else {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      fault "$corner $mode: unannotated driver $name not found"
      continue
    }
    set net [$pin net]
  }
  if {$net ne "" && $net ne "NULL"
      && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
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
# over all sinks of the clock, whether or not a path joins them. The
# mean is taken over the flip-flops alone (the block has no latches).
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
  set flops 0
  set flop_sum 0.0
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
    } else {
      incr flops
      set flop_sum [expr {$flop_sum + $arrival}]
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
  if {$flops == 0} {
    fault "$name $corner $mode: no flip-flop for the mean clock arrival"
  } else {
    set mean [expr {$flop_sum / $flops}]
    if {![dict exists $release_means $corner $mode $name]} {
      puts [format "clock mean %-5s %s %-5s %6d flip-flops  %6.1f ps, %s not set" \
        $name $corner $mode $flops $mean $release_label]
      fault "$name $corner $mode: no mean clock arrival of $release_label is set"
    } else {
      set reference [dict get $release_means $corner $mode $name]
      set change [expr {$mean - $reference}]
      puts [format "clock mean %-5s %s %-5s %6d flip-flops  %6.1f ps, %s %6.1f ps, change %+5.1f ps, window %.0f ps" \
        $name $corner $mode $flops $mean $release_label $reference $change $mean_window]
      if {abs($change) > $mean_window} {
        fault [format "%s %s %s: mean clock arrival %.1f ps at the flip-flops is %+.1f ps off %s's %.1f ps, over %.0f ps" \
          $name $corner $mode $mean $change $release_label $reference $mean_window]
      }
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
        set net [$pin net]
      }
      if {$net ne "" && $net ne "NULL"} {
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

log_end
if {[catch {open $message_file} handle]} {
  fault "$corner $mode: message file $message_file not read"
} else {
  set messages 0
  set expected 0
  foreach line [split [read $handle] \n] {
    if {![regexp {^(Warning|Error)} $line]} {
      continue
    }
    incr messages
    set known 0
    foreach pattern $expected_messages {
      if {[regexp $pattern $line]} {
        set known 1
        break
      }
    }
    if {$known} {
      incr expected
    } else {
      fault "$corner $mode: unexpected message: $line"
    }
  }
  close $handle
  puts "clock messages $corner $mode: $messages, $expected expected"
}

if {$faults > 0} {
  puts "clock_check: $corner $mode FAILED with $faults faults"
  exit 1
}
puts "clock_check: $corner $mode passed"
