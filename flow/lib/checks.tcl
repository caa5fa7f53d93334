# ----------------------------------------------------------------------
# checks.tcl    Stage checks that stop the flow
# ----------------------------------------------------------------------

# ======================================================================
# Constraints
# ======================================================================

# The SDC is read a second time in a child interpreter in which only the
# object queries are live. read_sdc itself only warns about a name that
# matches nothing, so the queries are counted here.
proc probe_constraints {file} {
  set probe [interp create]
  $probe eval {proc unknown {args} {return ""}}
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    $probe alias $command probe_query $command
  }
  foreach command {all_inputs all_outputs all_clocks all_registers get_full_name get_name get_property} {
    $probe alias $command $command
  }

  set ::probe_misses {}
  set status [catch {$probe eval [list source $file]} message]
  interp delete $probe
  if {$status} {
    error "constraints: $file could not be probed: $message"
  }
  if {[llength $::probe_misses] > 0} {
    foreach miss $::probe_misses {
      puts "constraints: matches nothing: $miss"
    }
    error "constraints: [llength $::probe_misses] queries in $file match nothing"
  }
}

proc probe_query {command args} {
  set flags {}
  set patterns {}
  set by_objects 0
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -quiet {
        return [$command {*}$args]
      }
      -of_objects -
      -filter {
        lappend flags $word [lindex $args [incr index]]
        if {$word eq "-of_objects"} {
          set by_objects 1
        }
      }
      default {
        if {[string match -* $word]} {
          lappend flags $word
        } else {
          lappend patterns {*}$word
        }
      }
    }
  }

  if {$by_objects} {
    set result [$command -quiet {*}$flags $patterns]
    if {[llength $result] == 0} {
      lappend ::probe_misses [list $command {*}$args]
    }
    return $result
  }
  foreach pattern $patterns {
    if {[llength [$command -quiet {*}$flags [list $pattern]]] == 0} {
      lappend ::probe_misses [list $command {*}$flags $pattern]
    }
  }
  return [$command -quiet {*}$flags $patterns]
}

# A revision tie pair's constant blocks the other input of the gate that
# it feeds, and the timer then ends paths at that input. Such pins are
# listed, and every other endpoint must be timed.
proc tied_by_revision {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match *u_revision.g_bit* [[$driver getInst] getName]]} {
        return 1
      }
    }
  }
  return 0
}

proc check_endpoints {} {
  set open {}
  foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    if {[get_property $pin direction] eq "output" && [string first / $name] >= 0} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || abs($slack) > 1e20} {
      if {[get_property $pin direction] eq "input" && [tied_by_revision $pin]} {
        puts "endpoints: held by a revision tie: $name"
        continue
      }
      lappend open $name
    }
  }
  if {[llength $open] > 0} {
    foreach name [lrange [lsort $open] 0 19] {
      puts "endpoints: unconstrained: $name"
    }
    error "endpoints: [llength $open] unconstrained endpoints"
  }
  puts "endpoints: every endpoint is constrained"
}

# ======================================================================
# Macros
# ======================================================================

proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set faults {}
  set macros {}

  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "$name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
  }

  foreach first $macros {
    foreach second $macros {
      if {[$first getName] >= [$second getName]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
          && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }

  if {[llength $faults] > 0} {
    foreach fault $faults {
      puts "macros: $fault"
    }
    error "macros: [llength $faults] faults"
  }
  puts "macros: [llength $macros] legal"
}

# ======================================================================
# Supplies
# ======================================================================

proc check_supplies {} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    foreach name [lrange $open 0 19] {
      puts "supplies: unconnected: $name"
    }
    error "supplies: [llength $open] supply pins are unconnected"
  }
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName]
    }
  }
  puts "supplies: every supply pin is connected"
}
