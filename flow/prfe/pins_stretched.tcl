# ----------------------------------------------------------------------
# pins_stretched.tcl    Release 1.0's pin order on a new outline
# ----------------------------------------------------------------------

source flow/prfe/pin_order.tcl

set die [[ord::get_db_block] getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# Each pin keeps its share of the stretch that it had in release 1.0,
# taken to the nearest slot of the pitch grid and at least one pitch past
# the pin before it, so that the order along the edge stays release 1.0's.
# Pins pushed past the end of the stretch are then pushed back from it.
foreach {edge pins} $release_pins {
  if {$edge in {left right}} {
    set old_length [lindex $release_die 1]
    set new_length $die_height
  } else {
    set old_length [lindex $release_die 0]
    set new_length $die_width
  }
  lassign [dict get $pin_stretches $edge] low high
  set old_low [expr {$low * $old_length}]
  set old_high [expr {$high * $old_length}]
  set new_low [expr {$low * $new_length}]
  set new_high [expr {$high * $new_length}]
  set scale [expr {($new_high - $new_low) / ($old_high - $old_low)}]

  set first_slot [expr {int(ceil(($new_low - $release_pin_phase) / $pin_pitch - 1e-6))}]
  set last_slot [expr {int(floor(($new_high - $release_pin_phase) / $pin_pitch + 1e-6))}]
  set slots {}
  set previous [expr {$first_slot - 1}]
  foreach pin $pins {
    set old_place [lindex $pin 4]
    set target [expr {$new_low + ($old_place - $old_low) * $scale}]
    set slot [expr {max(round(($target - $release_pin_phase) / $pin_pitch), $previous + 1)}]
    lappend slots $slot
    set previous $slot
  }
  set next [expr {$last_slot + 1}]
  for {set index [expr {[llength $slots] - 1}]} {$index >= 0} {incr index -1} {
    set slot [expr {min([lindex $slots $index], $next - 1)}]
    lset slots $index $slot
    set next $slot
  }
  if {[lindex $slots 0] < $first_slot} {
    error "pins: the [llength $pins] pins of the $edge edge do not fit its stretch at a pitch of $pin_pitch um"
  }

  set places {}
  foreach pin $pins slot $slots {
    lassign $pin name layer width height
    lappend places $name $layer $width $height [expr {$release_pin_phase + $slot * $pin_pitch}]
  }
  set previous [lindex $places end]

  foreach {name layer width height place} $places {
    switch -- $edge {
      left   { set location [list [expr {$width / 2}] $place] }
      right  { set location [list [expr {$die_width - $width / 2}] $place] }
      top    { set location [list $place [expr {$die_height - $height / 2}]] }
      bottom { set location [list $place [expr {$height / 2}]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height]
  }
  puts [format "pins: %d on the %s edge from %.3f to %.3f um, stretch %.3f to %.3f um" \
    [llength $pins] $edge [lindex $places 4] $previous $new_low $new_high]
}
