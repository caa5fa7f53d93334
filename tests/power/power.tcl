# ----------------------------------------------------------------------
# power.tcl    Power of one testbench run at TT
# ----------------------------------------------------------------------

source flow/prfe/setup.tcl
source flow/lib/stage.tcl
source tests/checks/annotation.tcl

set run         $::env(POWER_RUN)
set report_file $::env(POWER_REPORT)
set nets_file   $::env(POWER_NETS)
set spef_file   $::env(POWER_SPEF)

# ======================================================================
# Kit at TT
# ======================================================================

set corners {tt TT}
read_kit

# ======================================================================
# Layout and parasitics
# ======================================================================

# A SPEF comes with its netlist. Without one, the wires are estimated
# from the placed DEF, and the figures are estimates.
set ::clock_tree_built $::env(POWER_CLOCK_TREE)
if {$spef_file ne ""} {
  read_verilog $::env(POWER_NETLIST)
  link_design $design_name
  read_sdc $sdc_file
  read_spef $spef_file

  # A SPEF of another netlist leaves most drivers bare. A good one leaves
  # out only the outputs that drive no wire: unused carries, and the
  # open outputs of spare cells and of the revision ties.
  lassign [loaded_unannotated] loaded bare
  foreach name [lrange $loaded 0 9] {
    puts "power: no parasitics on loaded driver $name"
  }
  if {[llength $loaded] > 0} {
    error "power: [llength $loaded] loaded drivers have no parasitics in $spef_file"
  }
  set parasitics "extracted ($spef_file), $bare open drivers without"
  set layout $::env(POWER_NETLIST)
} else {
  read_def $::env(POWER_DEF)
  read_sdc $sdc_file
  set_parasitics
  estimate_parasitics -placement
  set parasitics "estimated from placement"
  set layout $::env(POWER_DEF)
}

# ======================================================================
# Switching activity
# ======================================================================

# The activity file holds one line a net: name, toggles a second, share
# of time high. read_saif would look for cell pins, which the simulator
# does not list, so each pin of a net is given the net's figures here.
set activity [dict create]
set stream [open $nets_file]
while {[gets $stream line] >= 0} {
  lassign $line name density duty
  dict set activity $name [list $density $duty]
}
close $stream

# -density is read in the timer's time unit
set seconds_per_unit [sta::time_ui_sta 1.0]
set supplies {VDD VSS}
set found [dict create]
set missing {}
set pin_count 0
foreach net [get_nets *] {
  set name [string map {\\ ""} [get_full_name $net]]
  if {![dict exists $activity $name]} {
    if {$name ni $supplies} {
      lappend missing $name
    }
    continue
  }
  dict set found $name 1
  lassign [dict get $activity $name] density duty
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] > 0} {
    set_power_activity -pins $pins -density [expr {$density * $seconds_per_unit}] -duty $duty
    incr pin_count [llength $pins]
  }
}

# Every signal net needs a figure, and every figure a net
if {[llength $missing] > 0} {
  error "power: [llength $missing] nets have no activity, such as [lrange $missing 0 4]"
}
if {[dict size $found] != [dict size $activity]} {
  set extra {}
  foreach name [dict keys $activity] {
    if {![dict exists $found $name]} {
      lappend extra $name
    }
  }
  error "power: [llength $extra] nets of the activity file are not in the layout, such as [lrange $extra 0 4]"
}
puts "power: activity on [dict size $found] nets and $pin_count pins"

# Gated clock pins must take the recorded activity, not the clock's own
set clock_origins [dict create]
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    dict incr clock_origins [lindex [get_property $pin activity] 2]
  }
}
if {[dict size $clock_origins] == 0 || [dict keys $clock_origins] ne "user"} {
  error "power: gated clock outputs by origin of activity: $clock_origins"
}

# ======================================================================
# Report
# ======================================================================

set libraries {}
foreach library [get_libs *] {
  lappend libraries [get_name $library]
}

set stream [open $report_file w]
puts $stream "run          $run"
puts $stream "libraries    [join [lsort $libraries] {, }]"
puts $stream "layout       $layout"
puts $stream "parasitics   $parasitics"
puts $stream "activity     $nets_file, [dict size $found] nets"
puts $stream "window_ns    $::env(POWER_WINDOW)"
puts $stream ""
close $stream

report_power -digits 4 >> $report_file

# ======================================================================
# Power by unit
# ======================================================================

# The netlist is flat, and each instance name begins with its unit's
# instance name. Clock tree, port, hold and repair buffers are "other".
# Each cell also goes to the group that report_power puts it in: SRAMs,
# clock network (every output on a clock net), registers, or logic.
set scene [sta::cmd_scene]
set kinds {clock registers logic SRAMs}
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_name $cell] 1
}
set groups {}
foreach cell [get_cells *] {
  set reference [get_property $cell ref_name]
  if {[string match fakeram* $reference]} {
    set group SRAMs
  } elseif {![regexp {^(u_[a-z]+)[./]} [get_name $cell] -> group]} {
    set group other
  }
  if {$group ni $groups} {
    lappend groups $group
    set power($group) {0.0 0.0 0.0 0.0}
    foreach kind $kinds {
      set split($group,$kind) 0.0
    }
  }

  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  if {$group eq "SRAMs"} {
    set kind SRAMs
  } elseif {[llength $outputs] > 0 && [llength [lsearch -all -inline -not \
              [lmap pin $outputs {sta::is_clock $pin}] 1]] == 0} {
    set kind clock
  } elseif {[dict exists $registers [get_name $cell]]} {
    set kind registers
  } else {
    set kind logic
  }

  set values [sta::instance_power $cell $scene]
  set power($group) [lmap sum $power($group) value $values {
    expr {$sum + $value}
  }]
  set split($group,$kind) [expr {$split($group,$kind) + [lindex $values 3]}]
}

# The split must add up to the groups of report_power, which come after
# the total as sequential, combinational, clock and macro
set design [sta::design_power $scene]
foreach kind $kinds index {3 1 2 4} {
  set expected [lindex $design [expr {4 * $index + 3}]]
  set sum 0.0
  foreach group $groups {
    set sum [expr {$sum + $split($group,$kind)}]
  }
  if {abs($sum - $expected) > 1e-3 * abs($expected) + 1e-12} {
    error [format "power: the %s of the units add up to %.4e W, report_power gives %.4e W" $kind $sum $expected]
  }
}

set stream [open $report_file a]
puts $stream ""
puts $stream [format "%-12s %11s %11s %11s %11s" Unit Internal Switching Leakage Total]
puts $stream [format "%-12s %11s %11s %11s %11s" "" (W) (W) (W) (W)]
foreach group [lsort $groups] {
  puts $stream [format "%-12s %11.4e %11.4e %11.4e %11.4e" $group {*}$power($group)]
}

puts $stream ""
puts $stream [format "%-12s %11s %11s %11s %11s %11s" Unit Clock Registers Logic SRAMs Total]
puts $stream [format "%-12s %11s %11s %11s %11s %11s" "" (W) (W) (W) (W) (W)]
foreach group [lsort $groups] {
  set row {}
  foreach kind $kinds {
    lappend row $split($group,$kind)
  }
  puts $stream [format "%-12s %11.4e %11.4e %11.4e %11.4e %11.4e" $group {*}$row [lindex $power($group) 3]]
}
close $stream
puts "power: report in $report_file"

# ======================================================================
# Power by cell kind
# ======================================================================

# Buffers and inverters are split by what they drive: clock nets, the
# inverted output of a register, or other data nets. The names of the
# placement's hold and repair buffers are not kept apart from others.
set kind_power [dict create]
foreach cell [get_cells *] {
  set reference [get_property $cell ref_name]
  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  set on_clock [expr {[llength $outputs] > 0 && [llength [lsearch -all -inline -not \
                  [lmap pin $outputs {sta::is_clock $pin}] 1]] == 0}]
  if {[string match fakeram* $reference]} {
    set kind "SRAM"
  } elseif {[string match ICG* $reference]} {
    set kind "clock gate"
  } elseif {[dict exists $registers [get_name $cell]]} {
    set kind "register"
  } elseif {[regexp {^(BUF|HB|INV)} $reference -> family]} {
    set driver_kind data
    if {$on_clock} {
      set driver_kind clock
    } elseif {$family eq "INV"} {
      set input [get_pins -quiet -of_objects $cell -filter "direction == input"]
      set source [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
      if {[llength $source] == 1 && [dict exists $registers [get_name [get_cells -of_objects $source]]]} {
        set driver_kind register
      }
    }
    set kind [string map {BUF buffer HB buffer INV inverter} $family]
    set kind "$kind on $driver_kind"
  } else {
    set kind "other logic"
  }
  set values [sta::instance_power $cell $scene]
  if {![dict exists $kind_power $kind]} {
    dict set kind_power $kind {0 0.0 0.0 0.0 0.0}
  }
  dict set kind_power $kind [lmap sum [dict get $kind_power $kind] value [list 1 {*}$values] {
    expr {$sum + $value}
  }]
}

set stream [open $report_file a]
puts $stream ""
puts $stream [format "%-20s %7s %11s %11s %11s %11s" Kind Cells Internal Switching Leakage Total]
puts $stream [format "%-20s %7s %11s %11s %11s %11s" "" "" (W) (W) (W) (W)]
foreach kind [lsort [dict keys $kind_power]] {
  lassign [dict get $kind_power $kind] count internal switching leakage total
  puts $stream [format "%-20s %7d %11.4e %11.4e %11.4e %11.4e" $kind $count $internal $switching $leakage $total]
}
close $stream
