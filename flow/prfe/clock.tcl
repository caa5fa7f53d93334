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

# The port budgets count from the mean clock arrival, which exists only
# once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer $clock_wire_layer

estimate_parasitics -placement
repair_clock_nets
detailed_placement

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
