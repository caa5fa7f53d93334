# ----------------------------------------------------------------------
# floorplan.tcl    Outline, macros, pins, taps, grid and scan flops
# ----------------------------------------------------------------------

source flow/prfe/setup.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/prfe/scan.tcl

set_thread_count $thread_count
read_kit
read_verilog $netlist_file
link_design $design_name
read_constraints

# ======================================================================
# Core size
# ======================================================================

# Every flop is counted as its scan twin, and every macro by its LEF
# outline, so that the swap below does not raise the utilization.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $master]
  if {$twin ne ""} {
    set master $twin
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]

# Release 1.0's rule: the area at the starting utilization, the height at
# the aspect ratio rounded to whole rows, the width to whole sites
set rule_area [expr {($cell_area + $macro_area) / $utilization}]
set rule_rows [expr {round(sqrt($rule_area / $aspect_ratio) / $row_height)}]
set rule_sites [expr {round($aspect_ratio * $rule_rows * $row_height / $site_width)}]
puts [format "floorplan: at %.0f %% the rule gives %d rows of %d sites" \
  [expr {100 * $utilization}] $rule_rows $rule_sites]
if {$core_rows eq "derive"} {
  set core_rows $rule_rows
}
if {$core_sites eq "derive"} {
  set core_sites $rule_sites
}

set core_height [expr {$core_rows * $row_height}]
set core_width [expr {$core_sites * $site_width}]

set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]
set die_urx [expr {$core_urx + $core_margin}]
set die_ury [expr {$core_ury + $core_margin}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f %%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [join $route_layers -]

swap_scan_flops
enable_inferred_gates

# ======================================================================
# Macros
# ======================================================================

# Macro pins sit on M4 at multiples of the M4 pitch from the macro's
# origin, so each macro origin is put on that pitch to keep pins on track.
set tech [[ord::get_db] getTech]
set track_pitch [microns [[$tech findLayer $pin_layer_hor] getPitch]]

proc macros_of {master_name} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend insts $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}

dict for {side masters} $macro_rows {
  set pairs {}
  set row_width 0.0
  set row_height_macro 0.0
  foreach master_name $masters {
    set insts [macros_of $master_name]
    if {[llength $insts] != 2} {
      error "floorplan: $master_name has [llength $insts] instances, a pair is expected"
    }
    set master [[lindex $insts 0] getMaster]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    lappend pairs $insts $width
    set row_width [expr {$row_width + 2 * $width + $macro_channel}]
    set row_height_macro [expr {max($row_height_macro, $height)}]
  }

  switch -- $side {
    south {
      set x [expr {$core_urx - $south_row_east_gap - $row_width}]
      set y $core_lly
    }
    north_east {
      set x [expr {$core_urx - $row_width - 2 * [llength $masters] * $site_width}]
      set y [snap_down [expr {$core_ury - $row_height_macro}] $track_pitch]
    }
    default {
      error "floorplan: unknown macro row side $side"
    }
  }

  foreach {insts width} $pairs {
    set west [snap_up $x $site_width $core_llx]
    set east [snap_up [expr {$west + $width + $macro_channel}] $site_width $core_llx]
    place_macro -macro_name [[lindex $insts 0] getName] -location [list $west $y] -orientation MY -exact
    place_macro -macro_name [[lindex $insts 1] getName] -location [list $east $y] -orientation R0 -exact
    # One site between pairs, because the M4 obstructions of two SRAMs
    # placed back to back stand closer than the M4 spacing
    set x [expr {$east + $width + $site_width}]
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set halo [dbu $macro_halo]
    odb::dbBlockage_create $block \
      [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
}

# ======================================================================
# Pins
# ======================================================================

source $pin_script

# ======================================================================
# Taps and grid
# ======================================================================

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $tap_row_halo -halo_width_y $tap_row_halo

source flow/prfe/pdn.tcl

check_macros
save_stage floorplan
