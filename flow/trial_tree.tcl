# ----------------------------------------------------------------------
# trial_tree.tcl    Mean clock arrival of a clock-tree stage
# ----------------------------------------------------------------------

source flow/prfe/setup.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl

# One corner a session: with both loaded, a gated clock's arrival at the
# fast corner can carry slow delays.
set corner   $::env(TRIAL_CORNER)
set database $::env(TRIAL_DB)
set corners  [dict create $corner [dict get $corners $corner]]

set_thread_count $thread_count
read_kit
read_db $database
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# ======================================================================
# Arrivals
# ======================================================================

# Late rising arrival at every flip-flop clock pin, as the clock check
# takes it on the routed views; SRAM clock pins are left out of the mean
foreach clock [all_clocks] {
  set name [get_name $clock]
  set count 0
  set sum 0.0
  set earliest 1e30
  set latest -1e30
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e20} {
      error "trial_tree: no arrival at [get_full_name $pin]"
    }
    incr count
    set sum [expr {$sum + $arrival}]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
  }
  puts [format "trial mean %-5s %s %6d flip-flops  mean %6.1f ps  %6.1f to %6.1f ps" \
    $name $corner $count [expr {$sum / $count}] $earliest $latest]
}
