# ----------------------------------------------------------------------
# metal.tcl    Metal-only change on the routed database
# ----------------------------------------------------------------------

source flow/prfe/setup.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl

# A new flop input whose hold slack on placement estimates is under the
# pad takes its cluster's delay cells. The rehearsal takes them anyway.
set metal_hold_pad       10
set metal_rehearsal      1

set ::clock_tree_built 1
set_thread_count $thread_count
read_kit
read_db $::env(METAL_START)
read_constraints

set block [ord::get_db_block]
set held {}
set report_file [open $build_dir/metal.changed.rpt w]

# ======================================================================
# Lookups
# ======================================================================

# Cells by name pattern, in one pass over the block
proc find_cells {patterns} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach {key pattern} $patterns {
      if {[regexp $pattern $name]} {
        dict lappend found $key $inst
      }
    }
  }
  foreach {key pattern} $patterns {
    if {![dict exists $found $key] || ($key ne "spare" && [llength [dict get $found $key]] != 1)} {
      error "metal: no single cell matches $pattern"
    }
  }
  return $found
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "metal: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# Every cell with its master, place, orientation and status, to show that
# the change moves, adds, removes and resizes none
proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return [lsort $cells]
}

set found [find_cells {
  lock     {^u_sync\.u_gate\.locked\$}
  run      {^u_regs\.u_sample\.run_q\$}
  spare    {^spare_c[0-9]+_[a-z0-9]+_[01]$}
}]
set lock_flop [dict get $found lock]
set run_flop [dict get $found run]

# Spares by cluster and kind
set spares [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $found spare]] {
  regexp {^spare_c([0-9]+)_([a-z0-9]+)_([01])$} [$inst getName] -> cluster kind index
  set members {}
  if {[dict exists $spares $cluster $kind]} {
    set members [dict get $spares $cluster $kind]
  }
  dict set spares $cluster $kind [concat $members [list $inst]]
}

# A spare is free while its inputs sit on its own cluster's ties
proc spare_free {inst} {
  regexp {^(spare_c[0-9]+)_} [$inst getName] -> prefix
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni [list ${prefix}_low ${prefix}_high]} {
      return 0
    }
  }
  return 1
}

# The unit whose gate clocks a spare flop, traced back through the tree
proc clock_unit {inst} {
  set net [pin_net $inst CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[regexp {^u_clkctl\.u_icg_([a-z]+)\.u_cell$} [$driver getName] -> unit]} {
      return $unit
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Free spares of the given kinds from the cluster nearest a point; with
# a unit, the cluster's flops must be clocked from that unit's gate
proc take_spares {kinds point {unit ""}} {
  global spares
  set best ""
  set best_distance -1
  dict for {cluster cells} $spares {
    set picked {}
    set ok 1
    foreach kind $kinds {
      set choice ""
      if {[dict exists $cells $kind]} {
        foreach inst [dict get $cells $kind] {
          if {[spare_free $inst] && $inst ni $picked} {
            set choice $inst
            break
          }
        }
      }
      if {$choice eq ""} {
        set ok 0
        break
      }
      lappend picked $choice
    }
    if {!$ok} {
      continue
    }
    if {$unit ne "" && [clock_unit [lindex [dict get $cells dff] 0]] ne $unit} {
      continue
    }
    lassign [inst_centre [lindex $picked 0]] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $picked
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal: no cluster has free spares of kinds $kinds"
  }
  return $best
}

# Loads reached from a net through buffers and inverters, each with the
# number of inversions on the way mod 2
proc logic_loads {net} {
  set loads {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|INV)} $master] && ![string match spare_* [$inst getName]]} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend queue [list [$term getNet] [expr {$parity ^ [string match INV* $master]}]]
          }
        }
        continue
      }
      lappend loads [list $iterm $parity]
    }
  }
  return $loads
}

# Spares and their ties are kept from repair, which also bars edits, so
# the hold is lifted for the edit and put back after it
proc disconnect_from_tie {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || ![regexp {^spare_c[0-9]+_(low|high)$} [$net getName]]} {
    error "metal: [$inst getName]/$pin is not on its tie"
  }
  lappend ::held $inst $net
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  return $iterm
}

proc hold_again {} {
  foreach object $::held {
    $object setDoNotTouch 1
  }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "metal: net $name exists"
  }
  return $net
}

# ======================================================================
# Paths before the change
# ======================================================================

# The lock's way into the read selection of the register block
set lock_net [pin_net $lock_flop QN]
set read_pins {}
foreach load [logic_loads $lock_net] {
  lassign $load iterm parity
  if {[string match u_regs.u_sample.* [[$iterm getInst] getName]]
      || [string match u_regs._* [[$iterm getInst] getName]]} {
    lappend read_pins $load
  }
}
if {[llength $read_pins] != 1} {
  error "metal: the lock reaches [llength $read_pins] pins of the register block, 1 expected"
}
lassign [lindex $read_pins 0] read_pin read_parity
set read_cell [$read_pin getInst]
set read_name "[$read_cell getName]/[[$read_pin getMTerm] getName]"
# QN gives the lock inverted, so the pin reads LOCKED when the parity is 1
set read_inverted [expr {!$read_parity}]
puts "metal: the lock enters the read selection at $read_name (inverted $read_inverted)"

proc path_slacks {label through} {
  global report_file
  foreach {corner kind} {ss max ss min ff max ff min} {
    sta::with_output_to_variable text {
      report_checks -through $through -path_delay $kind -corner $corner -format full -digits 1
    }
    puts $report_file "==== $label $corner $kind"
    puts $report_file $text
    if {[regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
      puts [format "metal: %-28s %s %-5s slack %6.1f ps" $label $corner [expr {$kind eq "max" ? "setup" : "hold"}] $slack]
    } else {
      puts "metal: $label $corner: no path"
    }
  }
}

read_spef $::env(METAL_START_SPEF)
path_slacks "before, lock to read" [get_pins $read_name]

# ======================================================================
# Change
# ======================================================================

set cells_before [cell_snapshot]
set nets_before [net_snapshot]
global_route -start_incremental

# STATUS.LOCKED is taken one cycle late and only while RUN is set. A
# spare flop in the sync unit's subtree holds the lock of the last cycle;
# it is fed through one inverter from the lock register, and its output
# goes by a buffer to a gate beside the register block, which joins it
# with RUN (both inverted) and drives the read selection.
lassign [take_spares {dff inv buf} [inst_centre $lock_flop] sync] late_flop late_inv late_buf
set gate_kind [expr {$read_inverted ? "or2" : "nor2"}]
set late_gate [lindex [take_spares [list $gate_kind] [inst_centre $read_cell]] 0]
puts "metal: spares [$late_flop getName] [$late_inv getName] [$late_buf getName] [$late_gate getName]"

[disconnect_from_tie $late_inv A] connect $lock_net
set late_d [new_net metal_lock_inverted]
[$late_inv findITerm Y] connect $late_d
[disconnect_from_tie $late_flop D] connect $late_d

[disconnect_from_tie $late_buf A] connect [pin_net $late_flop QN]
set late_far [new_net metal_lock_late]
[$late_buf findITerm Y] connect $late_far

set inputs {}
foreach iterm [$late_gate getITerms] {
  if {[$iterm isInputSignal]} {
    disconnect_from_tie $late_gate [[$iterm getMTerm] getName]
    lappend inputs $iterm
  }
}
[lindex $inputs 0] connect $late_far
[lindex $inputs 1] connect [pin_net $run_flop QN]
$read_pin disconnect
set status_net [new_net metal_status_locked]
[$late_gate findITerm Y] connect $status_net
$read_pin connect $status_net

# Hold at FF on the new flop's input, on placement estimates. A path
# under the pad takes the cluster's two delay cells ahead of the flop;
# the rehearsal takes them in any case, so that they are tried.
estimate_parasitics -placement
set hold [get_property [get_pins [$late_flop getName]/D] slack_min]
set delay_cells 0
if {$hold < $metal_hold_pad || $metal_rehearsal} {
  set net $late_d
  [$late_flop findITerm D] disconnect
  foreach cell [take_spares {dly dly} [inst_centre $late_flop] sync] {
    [disconnect_from_tie $cell A] connect $net
    set net [new_net metal_lock_delayed_$delay_cells]
    [$cell findITerm Y] connect $net
    incr delay_cells
  }
  [$late_flop findITerm D] connect $net
}
puts "metal: hold at [$late_flop getName]/D on estimates [format %.1f $hold] ps, $delay_cells delay cells"

# REVISION to 0xFF: each bit's net moves from the tie-low cell of its
# pair to the tie-high cell, whose open net goes.
set revision_moved 0
foreach inst [$block getInsts] {
  if {![regexp {u_revision\.g_bit\\?\[([0-9])\\?\]\.u_lo$} [$inst getName] -> bit]} {
    continue
  }
  set low_pin [$inst findITerm L]
  set net [$low_pin getNet]
  set high [$block findInst [string map {.u_lo .u_hi} [$inst getName]]]
  if {$net eq "NULL" || $high eq "NULL"} {
    error "metal: revision bit $bit is not as release 2.1 left it"
  }
  set high_pin [$high findITerm H]
  set open [$high_pin getNet]
  lappend ::held $inst $high
  $inst setDoNotTouch 0
  $high setDoNotTouch 0
  $low_pin disconnect
  if {$open ne "NULL"} {
    $high_pin disconnect
    if {[llength [$open getITerms]] == 0} {
      odb::dbNet_destroy $open
    }
  }
  $high_pin connect $net
  incr revision_moved
}
if {$revision_moved != 8} {
  error "metal: $revision_moved revision bits moved, 8 expected"
}
hold_again

# ======================================================================
# Routing
# ======================================================================

set nets_after [net_snapshot]
set touched {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    lappend touched $name
  }
}
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal: [llength $touched] nets touched"

global_route -end_incremental
detailed_route \
  -bottom_routing_layer [lindex $route_layers 0] \
  -top_routing_layer [lindex $route_layers 1] \
  -output_drc $build_dir/metal.drc.rpt

set handle [open $build_dir/metal.drc.rpt]
set router_markers [regexp -all -line {^violation type} [read $handle]]
close $handle

# ======================================================================
# Checks and reports
# ======================================================================

if {[cell_snapshot] ne $cells_before} {
  error "metal: a cell was added, removed, moved or resized"
}
global_connect
check_supplies
save_stage final

extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

path_slacks "after, lock to spare flop" [get_pins [$late_flop getName]/D]
path_slacks "after, spare flop to read" [get_pins $read_name]
path_slacks "after, run to read" [get_pins [$late_gate getName]/[[[lindex $inputs 1] getMTerm] getName]]
close $report_file

set spares_used [expr {4 + $delay_cells}]
report_stage metal [dict create metal_nets [llength $touched] spares_used $spares_used \
  delay_cells $delay_cells revision_bits $revision_moved router_markers $router_markers]
