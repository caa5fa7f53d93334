# ----------------------------------------------------------------------
# refused_place.tcl    REFUSED ECO: new cells, connections and places
# ----------------------------------------------------------------------

source eco/layout/common.tcl

set ::clock_tree_built 1
open_eco start

set block [ord::get_db_block]
set flop_master SDFHx1_ASAP7_75t_R

# Release 1.1's cells, so that later steps can tell new ones apart
set start_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend start_names [$inst getName]
  }
}
write_names $eco_dir/start_cells.txt $start_names

# ======================================================================
# Registers of release 1.1 that the ECO reads or changes
# ======================================================================

set gate_missed  {u_sync.u_gate.gate_missed$_SDFF_PP0_}
set ev_missed    {u_sync.u_gate.ev_missed$_SDFF_PP0_}
set decode       {u_regs.u_sample.decode$_SDFFE_PP0P_}
set exec         {u_regs.u_sample.exec$_SDFFE_PP0P_}
set write_q      {u_regs.u_sample.write_q$_DFFE_PP_}
set select_6     {u_regs.u_sample.count_select_q[6]$_DFFE_PP_}
set state_0      {u_regs.u_host.state[0]$_SDFFE_PP0P_}
set state_1      {u_regs.u_host.state[1]$_SDFFE_PP0P_}
set hresp        {u_regs.u_host.hresp_q$_SDFFE_PP0P_}
set hrdata_8     {u_regs.u_host.hrdata_q[8]$_SDFFE_PP0P_}
set hrdata_9     {u_regs.u_host.hrdata_q[9]$_SDFFE_PP0P_}
set reset_sample {u_clkctl.u_srst_sync_s.stage2_q$_DFF_P_}
set reset_host   {u_clkctl.u_srst_sync_h.stage2_q$_DFF_P_}

proc cut_hold {bit} { return "u_sync.u_gate.cut_hold\[$bit\]\$_SDFFE_PP0P_" }
proc addr_q {bit}   { return "u_regs.u_sample.addr_q\[$bit\]\$_DFFE_PP_" }
proc rdata_q {bit}  { return "u_regs.u_sample.xfer_rdata\[$bit\]\$_DFFE_PP_" }
proc count_6 {bit}  { return "u_regs.u_sample.count_q\[6\]\[$bit\]\$_SDFFE_PP0P_" }

# ======================================================================
# New registers
# ======================================================================

# Names as synthesis of the patched RTL gives them, with the brackets
# escaped as in the rest of the database, each beside the release 1.1
# register that it mirrors
set new_flops [dict create]
dict set new_flops {u_sync.u_gate.gate_refused$_SDFF_PP0_} $gate_missed
dict set new_flops {u_sync.u_gate.ev_refused$_SDFF_PP0_}   $ev_missed
dict set new_flops {u_regs.u_sample.count_select_q\[7\]$_DFFE_PP_} $select_6
for {set bit 0} {$bit < 32} {incr bit} {
  dict set new_flops "u_regs.u_sample.count_q\\\[7\\\]\\\[$bit\\\]\$_SDFFE_PP0P_" [count_6 $bit]
}

dict for {name twin} $new_flops {
  set inst [new_inst $name $flop_master]
  connect $name SE [pin_net $twin SE]
}
set gate_refused {u_sync.u_gate.gate_refused$_SDFF_PP0_}
set ev_refused   {u_sync.u_gate.ev_refused$_SDFF_PP0_}
set select_7     {u_regs.u_sample.count_select_q\[7\]$_DFFE_PP_}
proc count_7 {bit} { return "u_regs.u_sample.count_q\\\[7\\\]\\\[$bit\\\]\$_SDFFE_PP0P_" }

# Inverted outputs of the new registers
dict for {name twin} $new_flops {
  regsub {\$.*$} $name {} base
  connect $name QN [new_net "[string trimright [string map {\\ {} [ _ ] _} $base] _].eco_qn"]
}

# ======================================================================
# Nets of each gate module
# ======================================================================

lassign [inst_center [find_inst $gate_missed]] sync_x sync_y
lassign [inst_center [find_inst $decode]] sample_x sample_y
lassign [inst_center [find_inst $state_0]] host_x host_y

# Inputs: nets of release 1.1 and of the new registers
set inputs(sync) [dict create \
  sync_rst        [tree_net_near [pin_net $reset_sample QN] $sync_x $sync_y] \
  gate_missed_old [pin_net $gate_missed D] \
  gate_refused_n  [pin_net $gate_refused QN]]
for {set bit 0} {$bit < 9} {incr bit} {
  dict set inputs(sync) "cut_hold_n\[$bit\]" [pin_net [cut_hold $bit] QN]
}

set inputs(sample) [dict create \
  regs_rst     [tree_net_near [pin_net $reset_sample QN] $sample_x $sample_y] \
  ev_refused_n [pin_net $ev_refused QN] \
  decode_n     [pin_net $decode QN] \
  exec_n       [pin_net $exec QN] \
  write_n      [pin_net $write_q QN] \
  select_n     [pin_net $select_7 QN]]
for {set bit 0} {$bit < 10} {incr bit} {
  dict set inputs(sample) "addr_n\[$bit\]" [pin_net [addr_q $bit] QN]
}
for {set bit 0} {$bit < 32} {incr bit} {
  dict set inputs(sample) "count_n\[$bit\]" [pin_net [count_7 $bit] QN]
  dict set inputs(sample) "rdata_old\[$bit\]" [pin_net [rdata_q $bit] D]
}

set inputs(host) [dict create \
  hsel         [port_net_near ahb_hsel $host_x $host_y] \
  htrans_1     [port_net_near {ahb_htrans[1]} $host_x $host_y] \
  hready       [port_net_near ahb_hready $host_x $host_y] \
  hresetn      [port_net_near hresetn $host_x $host_y] \
  srst_h       [tree_net_near [pin_net $reset_host QN] $host_x $host_y] \
  {state_n[0]}    [pin_net $state_0 QN] \
  {state_n[1]}    [pin_net $state_1 QN] \
  {state_old[0]}  [pin_net $state_0 D] \
  {state_old[1]}  [pin_net $state_1 D] \
  hresp_old       [pin_net $hresp D] \
  {hrdata_old[0]} [pin_net $hrdata_8 D] \
  {hrdata_old[1]} [pin_net $hrdata_9 D]]
for {set bit 0} {$bit < 12} {incr bit} {
  dict set inputs(host) "haddr\[$bit\]" [port_net_near "ahb_haddr\[$bit\]" $host_x $host_y]
}
for {set bit 0} {$bit < 3} {incr bit} {
  dict set inputs(host) "hsize\[$bit\]" [port_net_near "ahb_hsize\[$bit\]" $host_x $host_y]
}

# Outputs: the D pins that each output takes over
set outputs(sync) [dict create \
  gate_refused_new [list $gate_refused D] \
  ev_refused_new   [list $ev_refused D]]

set outputs(sample) [dict create select_new [list $select_7 D]]
for {set bit 0} {$bit < 32} {incr bit} {
  dict set outputs(sample) "count_new\[$bit\]" [list [count_7 $bit] D]
  dict set outputs(sample) "rdata_new\[$bit\]" [list [rdata_q $bit] D]
}

set outputs(host) [dict create \
  {state_new[0]}  [list $state_0 D] \
  {state_new[1]}  [list $state_1 D] \
  hresp_new       [list $hresp D] \
  {hrdata_new[0]} [list $hrdata_8 D] \
  {hrdata_new[1]} [list $hrdata_9 D]]

set prefixes [dict create sync u_sync.u_gate sample u_regs.u_sample host u_regs.u_host]

# ======================================================================
# Gates
# ======================================================================

set new_cells [dict keys $new_flops]
set new_nets {}
foreach part {sync sample host} {
  set fragment [lsearch -inline $fragments */$part/cells.tcl]
  if {$fragment eq ""} {
    error "eco: no gate list of the $part module"
  }
  source $fragment
  set prefix [dict get $prefixes $part]

  # Output nets are new, and each takes the D pin from its old net
  set part_nets [dict create]
  dict for {port target} $outputs($part) {
    regsub -all {[\[\]]} $port _ suffix
    set net [new_net "$prefix.eco_[string trimright $suffix _]"]
    dict set part_nets $port $net
    connect [lindex $target 0] [lindex $target 1] $net
  }
  dict for {port net} $inputs($part) {
    dict set part_nets $port $net
  }

  foreach cell $cells {
    lassign $cell cell_name master pins
    set name "$prefix.eco[string trimright $cell_name _]"
    new_inst $name $master
    lappend new_cells $name
    foreach {pin port} $pins {
      if {![dict exists $part_nets $port]} {
        if {![string match _*_ $port]} {
          error "eco: port $port of the $part gates has no net"
        }
        dict set part_nets $port [new_net "$prefix.eco[string trimright $port _]"]
      }
      connect $name $pin [dict get $part_nets $port]
    }
  }
  puts "eco: $part gates [llength $cells], nets [dict size $part_nets]"
}

# ======================================================================
# Clock
# ======================================================================

# Each cluster gets its own leaf buffer on the node that feeds the leaf
# of a neighbouring register, so no released leaf takes more sinks
proc leaf_node {register} {
  set leaf [pin_net $register CLK]
  set driver [net_driver $leaf]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "eco: the clock of $register is not driven by a leaf buffer"
  }
  return [[[$driver getInst] findITerm A] getNet]
}

set regs_sinks [list $select_7]
for {set bit 0} {$bit < 32} {incr bit} {
  lappend regs_sinks [count_7 $bit]
}
set leaves [dict create \
  u_sync [list $gate_missed BUFx4_ASAP7_75t_L   [list $gate_refused $ev_refused]] \
  u_regs [list $decode      BUFx12f_ASAP7_75t_L $regs_sinks]]

dict for {unit leaf} $leaves {
  lassign $leaf neighbour master sinks
  set node [leaf_node $neighbour]
  set buffer "clkbuf_eco_refused_$unit"
  new_inst $buffer $master
  lappend new_cells $buffer
  connect $buffer A $node
  set net [new_net "clknet_eco_refused_$unit" CLOCK]
  set rule [[pin_net $neighbour CLK] getNonDefaultRule]
  if {$rule ne "NULL"} {
    $net setNonDefaultRule $rule
  }
  connect $buffer Y $net
  foreach sink $sinks {
    connect $sink CLK $net
  }
  puts "eco: leaf $buffer ($master) on [$node getName], [llength $sinks] sinks"
}

# ======================================================================
# Scan
# ======================================================================

# The new registers form one stretch of the chain that passes through
# the mirrored count, ahead of its first register
set chain_entry [count_6 0]
set stretch [concat $regs_sinks [list $gate_refused $ev_refused]]
set previous [pin_net $chain_entry SI]
foreach name $stretch {
  connect $name SI $previous
  set previous [pin_net $name QN]
}
connect $chain_entry SI $previous
puts "eco: scan stretch of [llength $stretch] registers ahead of $chain_entry"

# ======================================================================
# Placement
# ======================================================================

global_connect

# Start each new cell at its twin, or at the mean of the cells that it
# is connected to, and let the legalizer find free sites nearby
set new_set [dict create]
foreach name $new_cells {
  dict set new_set $name 1
}
dict for {name twin} $new_flops {
  lassign [[find_inst $twin] getLocation] x y
  [find_inst $name] setLocation $x $y
}
foreach unit {u_sync u_regs} {
  lassign [dict get $leaves $unit] neighbour master sinks
  set xs 0
  set ys 0
  foreach sink $sinks {
    lassign [[find_inst $sink] getLocation] x y
    incr xs $x
    incr ys $y
  }
  [find_inst "clkbuf_eco_refused_$unit"] setLocation [expr {$xs / [llength $sinks]}] [expr {$ys / [llength $sinks]}]
}

for {set round 0} {$round < 4} {incr round} {
  foreach name $new_cells {
    if {[dict exists $new_flops $name] || [string match clkbuf_eco* $name]} {
      continue
    }
    set xs 0.0
    set ys 0.0
    set count 0
    foreach iterm [[find_inst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[$inst getName] eq $name} {
          continue
        }
        if {[dict exists $new_set [$inst getName]] && $round == 0 && ![dict exists $new_flops [$inst getName]]} {
          continue
        }
        lassign [inst_center $inst] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        incr count
      }
    }
    if {$count > 0} {
      [find_inst $name] setLocation [expr {round($xs / $count)}] [expr {round($ys / $count)}]
    }
  }
}

# Filler is taken out and the places of the old filler kept, so that the
# last step puts back every filler that no new cell covers
set filler_file [open $eco_dir/start_filler.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    puts $filler_file [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
close $filler_file
remove_fillers

# Release 1.1's cells stay where they are
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $new_set [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
foreach name $new_cells {
  [find_inst $name] setPlacementStatus PLACED
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

write_names $eco_dir/new_cells.txt $new_cells
write_names $eco_dir/touched_nets.txt [dict keys $::touched_nets]
save_stage eco_place
puts "eco: [llength $new_cells] cells added"
