# ----------------------------------------------------------------------
# scan.tcl    Scan flop swap and chain stitching
# ----------------------------------------------------------------------

# ======================================================================
# Scan twins
# ======================================================================

# DFFHQNxN has the scan twin SDFHxN in the same threshold family. Both
# give QN only, so the swap keeps the logic as it is.
proc scan_twin {master} {
  if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> size family]} {
    return ""
  }
  set twin [[ord::get_db] findMaster SDFHx${size}_$family]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc swap_scan_flops {} {
  global scan_port_en
  set block [ord::get_db_block]
  set enable [port_net $scan_port_en]

  set swapped 0
  set plain {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set twin [scan_twin $master]
    if {$twin eq ""} {
      if {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
        lappend plain "[$inst getName] ([$master getName])"
      }
      continue
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    incr swapped
  }

  if {[llength $plain] > 0} {
    foreach name [lrange $plain 0 19] {
      puts "scan: no scan twin: $name"
    }
    error "scan: [llength $plain] flops have no scan twin"
  }
  puts "scan: $swapped flops swapped to their scan twins"
}

# ======================================================================
# Test enable of inferred clock gates
# ======================================================================

# Synthesis ties the test enable of the gates that it infers to a tie-low
# cell. Those gates would hold their clocks during shift, so each one is
# moved onto the scan enable. The unit gates already carry it.
proc tied_low {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc enable_inferred_gates {} {
  global scan_port_en
  set block [ord::get_db_block]
  set enable [port_net $scan_port_en]

  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set test [$inst findITerm SE]
    set net [$test getNet]
    if {$net eq "NULL" || ![tied_low $net]} {
      continue
    }
    $test disconnect
    $test connect $enable
    incr moved
  }
  puts "scan: $moved inferred clock gates moved onto $scan_port_en"
}

# ======================================================================
# Clock domains
# ======================================================================

# Follows a clock pin back through clock gates, buffers and inverters to
# the clock port that drives it.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} {
      set inputs {}
      foreach candidate [$driver getITerms] {
        if {[$candidate isInputSignal]} {
          lappend inputs $candidate
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set next [lindex $inputs 0]
    }
    set net [$next getNet]
  }
  return ""
}

proc scan_flops_by_domain {} {
  set block [ord::get_db_block]
  set domains [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
      continue
    }
    dict lappend domains [clock_port [$inst findITerm CLK]] $inst
  }
  return $domains
}

# ======================================================================
# Chain order
# ======================================================================

proc inst_x {inst} {
  return [lindex [$inst getLocation] 0]
}

proc inst_y {inst} {
  return [lindex [$inst getLocation] 1]
}

# One chain runs north through the western half of its flops and back
# south through the eastern half, so it starts and ends on the south
# edge where the scan ports are. Each half is walked in bands of
# band_height, alternating east and west.
proc chain_order {insts band_height} {
  set by_x [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $insts]
  set half [expr {([llength $by_x] + 1) / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {1 -1} {
    set bands [dict create]
    foreach inst $part {
      dict lappend bands [expr {[inst_y $inst] / $band_height}] $inst
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction < 0} {
      set keys [lreverse $keys]
    }
    set east 1
    foreach key $keys {
      set row [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} [dict get $bands $key]]
      if {!$east} {
        set row [lreverse $row]
      }
      lappend order {*}$row
      set east [expr {!$east}]
    }
  }
  return $order
}

# A chain must not end on a synchronizer flop, since its scan output
# would then follow an asynchronous input.
proc keep_synchronizer_inside {order} {
  global sync_stage_pattern
  set last [expr {[llength $order] - 1}]
  set index $last
  while {$index > 0 && [string match $sync_stage_pattern [[lindex $order $index] getName]]} {
    incr index -1
  }
  if {$index == $last} {
    return $order
  }
  set keep [lindex $order $index]
  return [concat [lreplace $order $index $index] [list $keep]]
}

proc split_even {insts parts} {
  set total [llength $insts]
  set groups {}
  set start 0
  for {set part 0} {$part < $parts} {incr part} {
    set end [expr {(($part + 1) * $total) / $parts}]
    lappend groups [lrange $insts $start [expr {$end - 1}]]
    set start $end
  }
  return $groups
}

# ======================================================================
# Stitching
# ======================================================================

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties the scan outputs low. The tie and its buffer are taken out
# before the port is joined to the chain.
proc free_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      break
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

proc stitch_scan_chains {} {
  global scan_chains scan_port_in scan_port_out build_dir chain_band chain_balance
  set domains [scan_flops_by_domain]
  foreach domain [dict keys $domains] {
    if {$domain ni [dict keys $scan_chains]} {
      error "scan: [llength [dict get $domains $domain]] scan flops in no chain domain ($domain)"
    }
  }

  set chain 0
  set listing [open $build_dir/scan_chains.txt w]
  dict for {domain count} $scan_chains {
    set flops [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} [dict get $domains $domain]]
    set groups [split_even $flops $count]
    set lengths [lmap group $groups {llength $group}]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$longest - [tcl::mathfunc::min {*}$lengths] > $chain_balance * $longest} {
      error "scan: $domain chains of $lengths flops are not balanced"
    }
    foreach group $groups {
      set order [keep_synchronizer_inside [chain_order $group [dbu $chain_band]]]
      set previous [port_net "$scan_port_in\[$chain\]"]
      foreach inst $order {
        set iterm [$inst findITerm SI]
        $iterm disconnect
        $iterm connect $previous
        set previous [output_net $inst QN]
      }
      free_port "$scan_port_out\[$chain\]"
      [[ord::get_db_block] findBTerm "$scan_port_out\[$chain\]"] connect $previous

      puts $listing "chain $chain $domain [llength $order]"
      foreach inst $order {
        puts $listing "  [$inst getName]"
      }
      puts "scan: chain $chain on $domain holds [llength $order] flops"
      incr chain
    }
  }
  close $listing
}
