# ----------------------------------------------------------------------
# common.tcl    Queries and edits shared by the ECO steps
# ----------------------------------------------------------------------

source flow/prfe/setup.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl

set eco_dir    $::env(BUILD_DIR)
set start_db   $::env(ECO_START)
set fragments  $::env(ECO_FRAGMENTS)

# Open a saved step of the ECO, or release 1.1's database for the first
proc open_eco {stage} {
  global thread_count eco_dir start_db

  set_thread_count $thread_count
  read_kit
  if {$stage eq "start"} {
    read_db $start_db
  } else {
    read_db $eco_dir/$stage.odb
  }
  read_constraints
}

# ======================================================================
# Queries
# ======================================================================

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: $inst_name/$pin is not connected"
  }
  return [$iterm getNet]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The nets of a buffer tree from a root net, each with its polarity to
# the root (1 equal, 0 inverted), through buffers and inverters only
proc tree_nets {root} {
  set found [dict create [$root getName] 1]
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set polarity [dict get $found [$net getName]]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set next $polarity
      } elseif {[string match INV* $master]} {
        set next [expr {1 - $polarity}]
      } else {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set net_out [$out getNet]
          if {![dict exists $found [$net_out getName]]} {
            dict set found [$net_out getName] $next
            lappend queue $net_out
          }
        }
      }
    }
  }
  return $found
}

# The net of a tree, equal to its root, whose driver lies nearest to a
# point. The root itself counts only where it is driven by a cell.
proc tree_net_near {root x y} {
  set block [ord::get_db_block]
  set best NULL
  set best_distance 1e30
  dict for {name polarity} [tree_nets $root] {
    if {!$polarity} {
      continue
    }
    set net [$block findNet $name]
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [inst_center [$driver getInst]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "eco: no driven net equal to [$root getName] in its tree"
  }
  return $best
}

# An input port's tree, starting behind its port buffer
proc port_net_near {port x y} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  return [tree_net_near $net $x $y]
}

# ======================================================================
# Edits
# ======================================================================

proc new_net {name {type SIGNAL}} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  return $net
}

proc new_inst {name master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco: instance $name exists already"
  }
  return [odb::dbInst_create $block $master $name]
}

# Every net that gains or loses a pin is kept, to be routed again
set ::touched_nets [dict create]

proc connect {inst_name pin net} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    dict set ::touched_nets [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched_nets [$net getName] 1
}

# Names of the cells of a run, in the file that later steps read
proc write_names {file names} {
  set handle [open $file w]
  foreach name $names {
    puts $handle $name
  }
  close $handle
}

proc read_names {file} {
  set handle [open $file]
  set names [split [string trim [read $handle]] \n]
  close $handle
  return $names
}
