# ----------------------------------------------------------------------
# clock.tcl    Clock trees, then setup and hold repair
# ----------------------------------------------------------------------

source flow/prfe/setup.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl

open_stage place

# ======================================================================
# SRAM clock pins
# ======================================================================

# With early taps the SRAM clock pins are taken off their gated clock
# nets, so the tree does not balance them with the flops, and are hung
# back on those nets ahead of the unit subtree once it is built.
set block [ord::get_db_block]
set sram_clocks {}
if {$sram_clock_tap eq "early"} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [$inst findITerm $sram_clock_pin]
    lappend sram_clocks $pin [[$pin getNet] getName]
    $pin disconnect
  }
}

# ======================================================================
# Trees
# ======================================================================

# The platform estimates clock wires at the M1-M7 mean. Clock nets are
# routed on M5 and above, whose resistance is less than half of that.
set_wire_rc -clock -layer $clock_wire_layer

clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -balance_levels

foreach {pin net_name} $sram_clocks {
  $pin connect [$block findNet $net_name]
}
puts "clock: [expr {[llength $sram_clocks] / 2}] SRAM clock pins tapped ahead of their subtrees"

# ======================================================================
# Mean arrivals
# ======================================================================

# The mean clock arrivals must stay within the integration window of the
# release that a build replaces. The register block's host registers can
# lie 50 um apart, and the tree then puts a buffer between each of their
# clock gates and its leaves, a level that release 2.0's tree did not
# have. That buffer is removed and its gate, upsized, drives the leaves.
set db [ord::get_db]
set hclk_bypass {}
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {![regexp {^BUF} [[$buffer getMaster] getName]]} {
    continue
  }
  set below [[$buffer findITerm Y] getNet]
  set hclk_path 0
  set net [$clock_pin getNet]
  for {set depth 0} {$depth < 8 && !$hclk_path} {incr depth} {
    if {[$net getName] eq "hclk"} {
      set hclk_path 1
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]]} {
      break
    }
    set input [$driver findITerm [expr {[regexp {^ICG} [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    set net [$input getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {$hclk_path && $below ne "NULL"} {
    lappend hclk_bypass $inst $buffer $gated $below
  }
}
foreach {inst buffer gated below} $hclk_bypass {
  foreach iterm [$below getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $gated
    }
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $below
  $inst swapMaster [$db findMaster ICGx8DC_ASAP7_75t_SL]
}
puts "clock: [expr {[llength $hclk_bypass] / 4}] hclk clock gates drive their leaves directly"

# A gate that a buffer below the root buffer clocks takes that buffer's
# input, and a buffer left without loads is removed
set hclk_hoist {}
set root_driver ""
foreach iterm [[$block findNet hclk] getITerms] {
  if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
    set root_driver [$iterm getInst]
  }
}
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]] || $root_driver eq ""} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || $driver eq $root_driver || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    continue
  }
  set above [[$driver findITerm A] getNet]
  set on_hclk 0
  foreach iterm [$above getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [$iterm getInst]
      if {$source eq $root_driver} {
        set on_hclk 1
      } elseif {[regexp {^BUF} [[$source getMaster] getName]]} {
        set source_net [[$source findITerm A] getNet]
        foreach other [$source_net getITerms] {
          if {[$other isOutputSignal] && [$other getInst] eq $root_driver} {
            set on_hclk 1
          }
        }
      }
    }
  }
  if {$on_hclk} {
    lappend hclk_hoist $clock_pin $above $driver $net
  }
}
foreach {clock_pin above driver net} $hclk_hoist {
  $clock_pin disconnect
  $clock_pin connect $above
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    [$driver findITerm A] disconnect
    [$driver findITerm Y] disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}
puts "clock: [expr {[llength $hclk_hoist] / 4}] hclk clock gates hung one level higher"

# The port budgets count from the mean clock arrival, which exists only
# once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer

estimate_parasitics -placement
repair_clock_nets
detailed_placement

# ======================================================================
# Trunk delay
# ======================================================================

# The trunk of each tree, the buffers of the four levels below the port
# that every path passes, sets its delay. Each trunk level takes SLVT, LVT
# or RVT, slower from the root down, whichever puts the mean arrival at the
# flip-flops closest to the build's target at this stage. The target is
# the reference mean less the drop from this stage's estimate to the final
# layout's extracted figure.
proc trunk_levels {clock} {
  set block [ord::get_db_block]
  set levels [dict create]
  set frontier [list [list [$block findNet $clock] 0]]
  while {[llength $frontier]} {
    lassign [lindex $frontier 0] net depth
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|ICG)} $master] || $depth > 3} {
        continue
      }
      if {[regexp {^BUF} $master]} {
        dict lappend levels $depth $inst
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend frontier [list [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $levels
}

proc flop_mean {clock} {
  global macro_masters
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc set_trunk {levels flavours} {
  set db [ord::get_db]
  dict for {depth insts} $levels {
    foreach inst $insts {
      regexp {^(\w+)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> base
      $inst swapMaster [$db findMaster ${base}_ASAP7_75t_[lindex $flavours $depth]]
    }
  }
}

estimate_parasitics -placement
set trunk_options {
  {SL SL SL SL} {SL SL SL L} {SL SL L L} {SL L L L} {L L L L}
  {L L L R} {L L R R} {L R R R} {R R R R}
}
dict for {clock target} $clock_mean_targets {
  set levels [trunk_levels $clock]
  set goal [expr {$target + [dict get $clock_mean_drops $clock]}]
  set best ""
  foreach flavours $trunk_options {
    set_trunk $levels $flavours
    set mean [flop_mean $clock]
    puts [format "clock: %s trunk %s, mean %.1f ps, goal %.1f ps" $clock $flavours $mean $goal]
    if {$best eq "" || abs($mean - $goal) < $best_error} {
      set best $flavours
      set best_error [expr {abs($mean - $goal)}]
    }
  }
  set_trunk $levels $best
  puts [format "clock: %s trunk %s, %.1f ps off the goal" $clock $best $best_error]
}

# ======================================================================
# Repair
# ======================================================================

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_hold_misses $hold_margin
detailed_placement
check_placement -verbose

# ======================================================================
# Checks and reports
# ======================================================================

global_connect
check_macros
check_supplies

# Hold buffers between a register and an SRAM input, counted back from
# each SRAM input through buffers alone
set sram_hold_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq $sram_clock_pin} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        break
      }
      incr sram_hold_buffers
      set net "NULL"
      foreach candidate [$driver getITerms] {
        if {[$candidate isInputSignal]} {
          set net [$candidate getNet]
        }
      }
    }
  }
}

estimate_parasitics -placement
report_clock_skew > $build_dir/cts.skew.rpt
report_clock_latency > $build_dir/cts.latency.rpt
report_stage cts [dict create sram_clock_tap $sram_clock_tap sram_hold_buffers $sram_hold_buffers]
save_stage cts
