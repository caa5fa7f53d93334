# ----------------------------------------------------------------------
# check_floorplan.tcl    Floorplan and scan targets of a stage
# ----------------------------------------------------------------------

source flow/prfe/setup.tcl
source flow/lib/stage.tcl
source flow/prfe/scan.tcl

# ======================================================================
# Targets
# ======================================================================

# Variant, then starting utilization, lowest and highest start, core
# rows and sites, how the settings give the core, and the pass line's
# words. The standard build keeps release 1.0's fixed core, which a
# smaller netlist may fill less. The compact build keeps release 2.2's
# core, derived at 60 % from release 2.2's netlist, and its start is held
# to the target within half a point either way.
set variant_targets {
  standard  {0.53  0.0    0.535  534  3338  fixed    "the core of release 1.0"}
  compact   {0.60  0.595  0.605  503  3144  fixed    "the core of release 2.2"}
}
set variant $::env(FLOW_VARIANT)
if {![dict exists $variant_targets $variant]} {
  puts "FAIL  variant $variant has no targets"
  puts "check_floorplan: $::env(CHECK_STAGE) FAILED with 1 faults"
  exit 1
}
lassign [dict get $variant_targets $variant] target_utilization lowest_start highest_start \
  target_core_rows target_core_sites core_kind core_label

set target_aspect         1.25
set aspect_tolerance      0.01
set least_keep_out        2.0

# A row piece under 14 um beside a macro gets no tap, and a keep-out
# lies on each side of the channel
set least_channel         18.0
set flush_distance        0.3
set target_signal_layers  {M1 M7}
set target_power_layers   {M8 M9}
set rail_layers           {M1 M2}
set target_chains         {sclk 7 hclk 1}
set chain_spread          0.05
set first_stage_pattern   {*sync*stage1*}

set pin_sides {
  left   {sclk srst_n adc_*}
  right  {m_axis_*}
  top    {hclk hresetn ahb_*}
  bottom {scan_*}
}

# ======================================================================
# Database
# ======================================================================

set stage $::env(CHECK_STAGE)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_db $build_dir/$stage.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set faults 0

proc fault {text} {
  incr ::faults
  puts "FAIL  $text"
}

proc pass {text} {
  puts "pass  $text"
}

proc um {value} {
  return [format %.3f [microns $value]]
}

# ======================================================================
# Flow settings
# ======================================================================

foreach {name target} [list utilization $target_utilization aspect_ratio $target_aspect \
    core_rows $target_core_rows core_sites $target_core_sites signal_layers $target_signal_layers power_layers $target_power_layers scan_chains $target_chains] {
  if {$core_kind eq "derived" && $name in {core_rows core_sites} && [set $name] eq "derive"} {
    pass "setting $name is derive, the database must have $target"
  } elseif {[list {*}[set $name]] ne [list {*}$target]} {
    fault "setting $name is [set $name], the target is $target"
  } else {
    pass "setting $name is $target"
  }
}
set tech [[ord::get_db] getTech]
set low_level [[$tech findLayer [lindex $target_signal_layers 0]] getRoutingLevel]
set high_level [[$tech findLayer [lindex $target_signal_layers 1]] getRoutingLevel]
foreach layer $route_layers {
  set level [[$tech findLayer $layer] getRoutingLevel]
  if {$level < $low_level || $level > $high_level} {
    fault "setting route_layers $route_layers leaves $target_signal_layers"
  }
}
if {$chain_balance > $chain_spread} {
  fault "setting chain_balance $chain_balance is over $chain_spread"
}
if {$macro_halo < $least_keep_out} {
  fault "setting macro_halo $macro_halo is under $least_keep_out um"
}
if {$macro_channel < $least_channel} {
  fault "setting macro_channel $macro_channel is under $least_channel um"
}

# ======================================================================
# Outline and utilization
# ======================================================================

set site [[lindex [$block getRows] 0] getSite]
set row_count [expr {[$core dy] / [$site getHeight]}]
set site_count [expr {[$core dx] / [$site getWidth]}]
set aspect [expr {double([$core dx]) / [$core dy]}]
set outline [format "core is %s x %s um, %d rows of %d sites, aspect %.3f" \
  [um [$core dx]] [um [$core dy]] $row_count $site_count $aspect]
if {abs($aspect - $target_aspect) > $aspect_tolerance
    || $row_count != $target_core_rows || $site_count != $target_core_sites} {
  fault $outline
} else {
  pass $outline
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set used [expr {($cell_area + $macro_area) / ([microns [$core dx]] * [microns [$core dy]])}]
if {$stage eq "floorplan"} {
  if {$used > $highest_start} {
    fault [format "utilization at the start is %.2f %%, over the target" [expr {100 * $used}]]
  } elseif {$used < $lowest_start} {
    fault [format "utilization at the start is %.2f %%, under the target" [expr {100 * $used}]]
  } else {
    pass [format "utilization at the start is %.2f %%, %s" [expr {100 * $used}] $core_label]
  }
} else {
  puts [format "note  utilization after %s is %.2f %%" $stage [expr {100 * $used}]]
}

# ======================================================================
# Macros
# ======================================================================

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 6} {
  fault "[llength $macros] macros, 6 expected"
}

proc overlaps {a b {margin 0}} {
  expr {[$a xMin] - $margin < [$b xMax] && [$b xMin] < [$a xMax] + $margin
        && [$a yMin] - $margin < [$b yMax] && [$b yMin] < [$a yMax] + $margin}
}

# Distance from a macro edge to the next macro or core edge on that side
proc clearance {inst side} {
  global macros core
  set box [$inst getBBox]
  if {$side eq "west"} {
    set gap [expr {[$box xMin] - [$core xMin]}]
  } else {
    set gap [expr {[$core xMax] - [$box xMax]}]
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set ob [$other getBBox]
    if {[$ob yMin] >= [$box yMax] || [$box yMin] >= [$ob yMax]} {
      continue
    }
    if {$side eq "west" && [$ob xMax] <= [$box xMin]} {
      set gap [expr {min($gap, [$box xMin] - [$ob xMax])}]
    }
    if {$side eq "east" && [$ob xMin] >= [$box xMax]} {
      set gap [expr {min($gap, [$ob xMin] - [$box xMax])}]
    }
  }
  return $gap
}

set flush [dbu $flush_distance]
set channel [dbu $least_channel]
set keep_out [dbu $least_keep_out]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]

  if {[$inst getOrient] ni {R0 MY}} {
    fault "$name has orientation [$inst getOrient]"
  }

  set edge_gap [expr {min([$box xMin] - [$core xMin], [$core xMax] - [$box xMax],
                          [$box yMin] - [$core yMin], [$core yMax] - [$box yMax])}]
  if {$edge_gap > $flush} {
    fault "$name stands [um $edge_gap] um from the nearest core edge"
  }

  set pin_x 0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      incr pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      incr pin_count
    }
  }
  set pin_side [expr {$pin_x / $pin_count < ([$box xMin] + [$box xMax]) / 2 ? "west" : "east"}]
  set back_side [expr {$pin_side eq "west" ? "east" : "west"}]
  set front [clearance $inst $pin_side]
  set back [clearance $inst $back_side]
  if {$front < $channel} {
    fault "$name has its pins on the $pin_side edge facing [um $front] um of space"
  }
  if {$back > $flush && $back < $channel} {
    fault "$name leaves a gap of [um $back] um on its $back_side edge"
  }

  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $box [expr {$keep_out - 1}]]} {
      fault "$name has row [$row getName] inside its keep-out"
      break
    }
  }
  foreach other [$block getInsts] {
    set master [$other getMaster]
    if {[$master isBlock] || ![$other isPlaced]} {
      continue
    }
    if {[overlaps [$other getBBox] $box [expr {$keep_out - 1}]]} {
      fault "$name has [$other getName] inside its keep-out"
      break
    }
  }
  pass "$name [$inst getOrient], pins $pin_side with [um $front] um, back [um $back] um"
}

# ======================================================================
# Pins
# ======================================================================

foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [$bterm getBBox]
  set side ""
  if {[$pin xMin] <= [$die xMin]} {
    set side left
  } elseif {[$pin xMax] >= [$die xMax]} {
    set side right
  } elseif {[$pin yMin] <= [$die yMin]} {
    set side bottom
  } elseif {[$pin yMax] >= [$die yMax]} {
    set side top
  }
  set wanted ""
  foreach {edge patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  if {$wanted eq ""} {
    fault "port $name belongs to no interface"
  } elseif {$side ne $wanted} {
    fault "port $name is on the '$side' edge, not $wanted"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < $low_level || $level > $high_level} {
        fault "port $name has a shape on [[$box getTechLayer] getName]"
      }
    }
  }
}
pass "port sides and layers checked"

# ======================================================================
# Layers
# ======================================================================

set low [lindex $target_signal_layers 0]
set high [lindex $target_signal_layers 1]

foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        # Vias and the patches that the grid adds to its via stacks
        if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer ni [concat $rail_layers $target_power_layers]} {
          fault "supply [$net getName] has a wire on $layer"
          break
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach layer [odb::dbWire_getLayers $wire] {
    set level [$layer getRoutingLevel]
    if {$level < $low_level || $level > $high_level} {
      fault "signal [$net getName] is routed on [$layer getName]"
      break
    }
  }
}
pass "supply wires on [concat $rail_layers $target_power_layers], signal wires within $low-$high"

# ======================================================================
# Scan chains
# ======================================================================

proc is_buffer {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Loads reached from a net through buffers and inverters
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match "$::scan_port_out*" [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[is_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

# The flop that drives a pin, through buffers and inverters
proc driving_flop {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[[$driver getMaster] findMTerm CLK] ne "NULL"} {
      return $driver
    }
    if {![is_buffer $driver]} {
      return ""
    }
    set net "NULL"
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal]} {
        set net [$candidate getNet]
      }
    }
  }
  return ""
}

if {$stage ne "floorplan"} {
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      dict set scan_flops [$inst getName] 0
    }
  }

  set lengths [dict create]
  for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "$scan_port_in\[$chain\]"]
    set net [$bterm getNet]
    set order {}
    set end ""
    while {$net ne "NULL"} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        set names {}
        foreach load $loads {
          lappend names [expr {[string match *BTerm* $load] ? [$load getName] : "[[$load getInst] getName]/SI"}]
        }
        fault "chain $chain: [llength $loads] scan loads after [llength $order] flops: $names"
        break
      }
      set load [lindex $loads 0]
      if {[string match *BTerm* $load]} {
        set end [$load getName]
        break
      }
      set inst [$load getInst]
      if {[llength $order] > [dict size $scan_flops]} {
        fault "chain $chain does not end"
        break
      }
      lappend order $inst
      dict incr scan_flops [$inst getName]
      set net [[$inst findITerm QN] getNet]
    }

    if {$end ne "$scan_port_out\[$chain\]"} {
      fault "chain $chain from $scan_port_in\[$chain\] ends at '$end'"
    }
    set domains {}
    foreach inst $order {
      set domain [clock_port [$inst findITerm CLK]]
      if {$domain ni $domains} {
        lappend domains $domain
      }
    }
    if {[llength $domains] != 1} {
      fault "chain $chain crosses the domains $domains"
    }
    dict lappend lengths [lindex $domains 0] [llength $order]

    set last [lindex $order end]
    if {$last ne ""} {
      set source [driving_flop [$last findITerm D]]
      if {[string match $first_stage_pattern [$last getName]]} {
        fault "chain $chain ends on the synchronizer stage [$last getName]"
      } elseif {$source ne "" && [clock_port [$source findITerm CLK]] ne [lindex $domains 0]} {
        fault "chain $chain ends on [$last getName], which samples another clock domain"
      }
    }
    puts "note  chain $chain: [llength $order] flops on $domains, ends at $end"
  }

  dict for {name count} $scan_flops {
    if {$count != 1} {
      fault "scan flop $name is on $count chains"
    }
  }

  dict for {domain count} $target_chains {
    set found [expr {[dict exists $lengths $domain] ? [dict get $lengths $domain] : {}}]
    if {[llength $found] != $count} {
      fault "$domain has [llength $found] chains, $count expected"
      continue
    }
    set longest [tcl::mathfunc::max {*}$found]
    set shortest [tcl::mathfunc::min {*}$found]
    if {$longest > 0 && ($longest - $shortest) > $chain_spread * $longest} {
      fault "$domain chains range from $shortest to $longest flops"
    } else {
      pass "$domain has $count chains of $shortest to $longest flops"
    }
  }
}

# ======================================================================
# Verdict
# ======================================================================

if {$faults > 0} {
  puts "check_floorplan: $stage FAILED with $faults faults"
  exit 1
}
puts "check_floorplan: $stage passed"
