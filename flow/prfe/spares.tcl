# ----------------------------------------------------------------------
# spares.tcl    Spare-cell clusters and revision tie pairs
# ----------------------------------------------------------------------

# ======================================================================
# Free rows
# ======================================================================

# Row segments by height, each {x_min x_max orient}, and the intervals
# that macros with their halo, fixed cells and blockages take in them
proc spare_rows {} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set ::spare_row_ys [lsort -integer [dict keys $rows]]
  set ::spare_row_segments $rows
  set ::spare_row_height [expr {[lindex $::spare_row_ys 1] - [lindex $::spare_row_ys 0]}]
  set ::spare_taken [dict create]

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      set box [$inst getBBox]
      spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc spare_take {x_min y_min x_max y_max} {
  foreach y $::spare_row_ys {
    if {$y + $::spare_row_height > $y_min && $y < $y_max} {
      dict lappend ::spare_taken $y [list $x_min $x_max]
    }
  }
}

proc spare_fits {y x_min x_max} {
  set inside 0
  foreach segment [dict get $::spare_row_segments $y] {
    lassign $segment low high
    if {$x_min >= $low && $x_max <= $high} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $::spare_taken $y]} {
    foreach interval [dict get $::spare_taken $y] {
      lassign $interval low high
      if {$x_min < $high && $x_max > $low} {
        return 0
      }
    }
  }
  return 1
}

proc spare_orient {y} {
  return [lindex [dict get $::spare_row_segments $y] 0 2]
}

# Places groups of cells, one group a row on consecutive rows, as near
# to a point as the free sites allow. Returns the centre, or {} where
# nothing fits within reach.
proc spare_place_rows {groups x y} {
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set site_width [$site getWidth]
  set widths {}
  foreach group $groups {
    set width 0
    foreach inst $group {
      incr width [[$inst getMaster] getWidth]
    }
    lappend widths $width
  }
  set widest [tcl::mathfunc::max {*}$widths]
  set count [llength $groups]

  set nearest 0
  set best_distance -1
  foreach row_y $::spare_row_ys {
    set distance [expr {abs($row_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set nearest [lsearch -exact $::spare_row_ys $row_y]
    }
  }

  set x_origin [lindex [dict get $::spare_row_segments [lindex $::spare_row_ys 0]] 0 0]
  set start [expr {$x_origin + round(($x - $widest / 2 - $x_origin) / double($site_width)) * $site_width}]
  set candidates {}
  for {set level -60} {$level <= 60} {incr level} {
    set first [expr {$nearest + $level}]
    if {$first < 0 || $first + $count > [llength $::spare_row_ys]} {
      continue
    }
    for {set step -300} {$step <= 300} {incr step 2} {
      set left [expr {$start + $step * $site_width}]
      set cost [expr {abs($level) * $::spare_row_height + abs($step) * $site_width}]
      lappend candidates [list $cost $first $left]
    }
  }

  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate cost first left
    set fits 1
    set index 0
    foreach width $widths {
      set row_y [lindex $::spare_row_ys [expr {$first + $index}]]
      if {![spare_fits $row_y $left [expr {$left + $width}]]} {
        set fits 0
        break
      }
      incr index
    }
    if {!$fits} {
      continue
    }
    set index 0
    foreach group $groups width $widths {
      set row_y [lindex $::spare_row_ys [expr {$first + $index}]]
      incr index
      set cell_x $left
      foreach inst $group {
        $inst setOrient [spare_orient $row_y]
        $inst setLocation $cell_x $row_y
        $inst setPlacementStatus FIRM
        incr cell_x [[$inst getMaster] getWidth]
      }
      dict lappend ::spare_taken $row_y [list $left [expr {$left + $width}]]
    }
    set top_y [lindex $::spare_row_ys [expr {$first + $count - 1}]]
    return [list [expr {$left + $widest / 2}] \
              [expr {([lindex $::spare_row_ys $first] + $top_y + $::spare_row_height) / 2}]]
  }
  return {}
}

# ======================================================================
# Revision tie pairs
# ======================================================================

# Each bit's pair stands side by side, where the loads of its bit net
# were placed, and is fixed there so that a metal change finds it.
proc place_revision_pairs {} {
  set block [ord::get_db_block]
  set pairs [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {u_revision\.g_bit\\?\[([0-9]+)\\?\]\.u_(hi|lo)$} [$inst getName] -> bit side]} {
      dict set pairs $bit $side $inst
    }
  }
  if {[dict size $pairs] != 8} {
    error "spares: [dict size $pairs] revision bits found, 8 expected"
  }

  dict for {bit sides} $pairs {
    if {![dict exists $sides hi] || ![dict exists $sides lo]} {
      error "spares: revision bit $bit has no complete tie pair"
    }
    set hi [dict get $sides hi]
    set lo [dict get $sides lo]
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach tie [list $hi $lo] {
      foreach iterm [$tie getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
          continue
        }
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            set box [[$load getInst] getBBox]
            incr sum_x [$box xCenter]
            incr sum_y [$box yCenter]
            incr loads
          }
        }
      }
    }
    if {$loads == 0} {
      error "spares: revision bit $bit reaches no read selection"
    }
    if {[spare_place_rows [list [list $hi $lo]] [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]] eq {}} {
      error "spares: no room for the tie pair of revision bit $bit"
    }
    $hi setDoNotTouch 1
    $lo setDoNotTouch 1
  }
  puts "spares: 8 revision tie pairs placed side by side"
}

# ======================================================================
# Clusters
# ======================================================================

# Units whose gated clocks the spare flops take, by instance prefix
set spare_units {ddc rrc timing sync phase qbuf derot regs}

proc spare_unit_of {name} {
  if {[regexp {^u_([a-z]+)[.\\]} $name -> unit] && $unit in $::spare_units} {
    return $unit
  }
  return ""
}

# Standard cells of the design, each {x y unit}, in buckets of 10 um
proc spare_cells {} {
  set block [ord::get_db_block]
  set ::spare_bucket [dbu 10.0]
  set ::spare_buckets [dict create]
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set cell [list [$box xCenter] [$box yCenter] [spare_unit_of [$inst getName]]]
    lappend cells $cell
    dict lappend ::spare_buckets \
      "[expr {[$box xCenter] / $::spare_bucket}] [expr {[$box yCenter] / $::spare_bucket}]" $cell
  }

  # Port buffers and port registers are placed beside their pins later,
  # so each signal pin stands for them, taken in to the core's edge.
  set core [$block getCoreArea]
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax])}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax])}]
    set cell [list $x $y ""]
    lappend cells $cell
    dict lappend ::spare_buckets "[expr {$x / $::spare_bucket}] [expr {$y / $::spare_bucket}]" $cell
  }
  return $cells
}

# Flip-flops of the register unit on hclk, which the hclk spare flops
# must reach. The reset synchronizer of hclk in u_clkctl is left out.
proc hclk_flops {} {
  set block [ord::get_db_block]
  set points {}
  foreach iterm [[[$block findBTerm hclk] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] findMTerm SI] ne "NULL"
        && [string match u_regs.* [[$iterm getInst] getName]]} {
      set box [[$iterm getInst] getBBox]
      lappend points [list [$box xCenter] [$box yCenter]]
    }
  }
  if {[llength $points] == 0} {
    error "spares: no flip-flop on hclk"
  }
  return $points
}

# The unit that holds most cells within 12 um of a point; the nearest
# unit further out where only ports and clock cells lie close
proc spare_region_unit {x y} {
  for {set reach 1} {$reach <= 4} {incr reach} {
    set counts [dict create]
    set bx [expr {$x / $::spare_bucket}]
    set by [expr {$y / $::spare_bucket}]
    for {set i [expr {$bx - $reach}]} {$i <= $bx + $reach} {incr i} {
      for {set j [expr {$by - $reach}]} {$j <= $by + $reach} {incr j} {
        if {![dict exists $::spare_buckets "$i $j"]} {
          continue
        }
        foreach cell [dict get $::spare_buckets "$i $j"] {
          set unit [lindex $cell 2]
          if {$unit ne ""} {
            dict incr counts $unit
          }
        }
      }
    }
    if {[dict size $counts] > 0} {
      set best ""
      set most 0
      dict for {unit count} $counts {
        if {$count > $most} {
          set best $unit
          set most $count
        }
      }
      return $best
    }
  }
  error "spares: no unit near ([microns $x], [microns $y])"
}

proc spare_gated_clock {unit} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[regexp "^u_clkctl\\.u_icg_${unit}\\.u_cell$" [$inst getName]]} {
      set net [[$inst findITerm GCLK] getNet]
      if {$net ne "NULL"} {
        return $net
      }
    }
  }
  error "spares: no unit clock gate for $unit"
}

proc spare_new_net {name} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "spares: net $name exists"
  }
  return $net
}

# Flip-flops of the register unit on hclk, behind its clock gates too
proc hclk_registers {} {
  set block [ord::get_db_block]
  set points {}
  set nets [list [[$block findBTerm hclk] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      if {[string match ICG* [$master getName]]} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
          lappend nets $gated
        }
      } elseif {[$master findMTerm SI] ne "NULL" && [string match u_regs.* [$inst getName]]} {
        set box [$inst getBBox]
        lappend points [list [$box xCenter] [$box yCenter]]
      }
    }
  }
  return $points
}

# One cluster: two rows of cells, its ties and connections
proc spare_cluster {index x y {hclk_spares 0}} {
  global spare_masters spare_row_kinds scan_port_en
  set block [ord::get_db_block]
  set unit [spare_region_unit $x $y]
  set prefix [format "spare_c%02d" $index]

  # Clusters within reach of an hclk flip-flop hold hclk spare flops too
  set hclk_near [expr {$hclk_spares || $unit eq "regs"}]
  foreach point $::spare_hclk_points {
    if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= [dbu $::spare_reach]} {
      set hclk_near 1
    }
  }

  set groups {}
  set cells [dict create]
  foreach kinds $spare_row_kinds {
    set group {}
    foreach kind $kinds {
      if {$kind eq "hdff" && !$hclk_near} {
        continue
      }
      set count [expr {$kind in {tiehi tielo and2 or2 xor2 aoi22 oai22} ? 1 : 2}]
      for {set k 0} {$k < $count} {incr k} {
        set master [[ord::get_db] findMaster [dict get $spare_masters $kind]]
        if {$master eq "NULL"} {
          error "spares: no master [dict get $spare_masters $kind]"
        }
        set inst [odb::dbInst_create $block $master "${prefix}_${kind}_$k"]
        lappend group $inst
        dict lappend cells $kind $inst
      }
    }
    if {[llength $group] > 0} {
      lappend groups $group
    }
  }

  set centre [spare_place_rows $groups $x $y]
  if {$centre eq {}} {
    error "spares: no room for cluster $index near ([microns $x], [microns $y])"
  }

  # Ties, then every gate input on them and every output open
  set high [spare_new_net "${prefix}_high"]
  set low [spare_new_net "${prefix}_low"]
  [[lindex [dict get $cells tiehi] 0] findITerm H] connect $high
  [[lindex [dict get $cells tielo] 0] findITerm L] connect $low

  dict for {kind insts} $cells {
    if {$kind in {tiehi tielo}} {
      continue
    }
    foreach inst $insts {
      if {$kind in {dff hdff}} {
        [$inst findITerm D] connect $low
        [$inst findITerm SE] connect [port_net $scan_port_en]
        if {$kind eq "dff"} {
          [$inst findITerm CLK] connect [spare_gated_clock $unit]
        } else {
          [$inst findITerm CLK] connect [[$block findBTerm hclk] getNet]
        }
        continue
      }
      set tie [expr {$kind in {nor2 or2 oai22} ? $high : $low}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie
        }
      }
      $inst setDoNotTouch 1
    }
  }
  [lindex [dict get $cells tiehi] 0] setDoNotTouch 1
  [lindex [dict get $cells tielo] 0] setDoNotTouch 1
  $high setDoNotTouch 1
  $low setDoNotTouch 1

  return $centre
}

# Whether a standard cell lies within reach of a point
proc spare_near {x y reach} {
  set span [expr {$reach / $::spare_bucket + 1}]
  set bx [expr {$x / $::spare_bucket}]
  set by [expr {$y / $::spare_bucket}]
  for {set i [expr {$bx - $span}]} {$i <= $bx + $span} {incr i} {
    for {set j [expr {$by - $span}]} {$j <= $by + $span} {incr j} {
      if {![dict exists $::spare_buckets "$i $j"]} {
        continue
      }
      foreach cell [dict get $::spare_buckets "$i $j"] {
        if {abs([lindex $cell 0] - $x) + abs([lindex $cell 1] - $y) <= $reach} {
          return 1
        }
      }
    }
  }
  return 0
}

# Cells farther than reach from every cluster centre, farthest first
proc spare_uncovered {cells centres reach} {
  set far {}
  foreach cell $cells {
    lassign $cell x y
    set nearest -1
    foreach centre $centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $reach} {
      lappend far [list $nearest $x $y]
    }
  }
  return [lsort -integer -decreasing -index 0 $far]
}

proc insert_spares {} {
  global spare_pitch spare_reach macro_channel
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set cells [spare_cells]
  set ::spare_hclk_points [hclk_flops]
  set centres {}
  set index 0

  # Each SRAM pin channel takes two clusters along its length, a quarter
  # of the macro height in from either end.
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set channel [dbu $macro_channel]
  set channels 0
  foreach west $macros {
    foreach east $macros {
      set gap [expr {[lindex $east 0] - [lindex $west 2]}]
      if {abs($gap - $channel) < [dbu 1.0] && [lindex $east 1] == [lindex $west 1]} {
        set x [expr {([lindex $west 2] + [lindex $east 0]) / 2}]
        set height [expr {[lindex $west 3] - [lindex $west 1]}]
        foreach share {0.25 0.75} {
          set y [expr {round([lindex $west 1] + $share * $height)}]
          lappend centres [spare_cluster $index $x $y]
          incr index
        }
        incr channels
      }
    }
  }
  if {$channels != 3} {
    error "spares: $channels SRAM channels found, 3 expected"
  }

  # A staggered grid over the rest, where standard cells lie near. The
  # grid runs one pitch past the core on every side, and a point outside
  # is taken in to the core's edge.
  set pitch [dbu $spare_pitch]
  set reach [dbu $spare_reach]
  set width [expr {[$core xMax] - [$core xMin]}]
  set height [expr {[$core yMax] - [$core yMin]}]
  for {set j -1} {$j <= $height / $pitch + 2} {incr j} {
    for {set i -1} {$i <= $width / $pitch + 2} {incr i} {
      if {($i + $j) % 2 != 0} {
        continue
      }
      set x [expr {[$core xMin] + $i * $pitch}]
      set y [expr {[$core yMin] + $j * $pitch}]
      if {![spare_near $x $y $reach]} {
        continue
      }
      set x [expr {min(max($x, [$core xMin] + [dbu 3.0]), [$core xMax] - [dbu 3.0])}]
      set y [expr {min(max($y, [$core yMin] + [dbu 1.5]), [$core yMax] - [dbu 1.5])}]
      set covered 0
      foreach centre $centres {
        if {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) < $pitch / 2} {
          set covered 1
        }
      }
      if {$covered} {
        continue
      }
      lappend centres [spare_cluster $index $x $y]
      incr index
    }
  }

  # Clusters where cells are still out of reach, farthest first
  set far [spare_uncovered $cells $centres $reach]
  for {set round 0} {$round < 80 && [llength $far] > 0} {incr round} {
    lassign [lindex $far 0] distance x y
    set centre [spare_cluster $index $x $y]
    lappend centres $centre
    incr index
    set left {}
    foreach cell $far {
      if {abs([lindex $cell 1] - [lindex $centre 0]) + abs([lindex $cell 2] - [lindex $centre 1]) > $reach} {
        lappend left $cell
      }
    }
    set far $left
  }
  if {[llength $far] > 0} {
    foreach cell [lrange $far 0 9] {
      lassign $cell distance x y
      puts [format "spares: cell at (%.2f, %.2f) is %.2f um from its nearest cluster" \
        [microns $x] [microns $y] [microns $distance]]
    }
    error "spares: [llength $far] cells lie beyond [microns $reach] um of every cluster ($index clusters)"
  }

  # The points above are the ungated hclk flip-flops. A gated one still
  # beyond reach of every hclk spare flop gets a cluster of its own with
  # hclk spare flops, farthest first.
  set hclk_spares {}
  for {set cluster 0} {$cluster < $index} {incr cluster} {
    set inst [$block findInst [format "spare_c%02d_hdff_0" $cluster]]
    if {$inst ne "NULL"} {
      set box [$inst getBBox]
      lappend hclk_spares [list [$box xCenter] [$box yCenter]]
    }
  }
  set registers [hclk_registers]
  for {set round 0} {$round < 10} {incr round} {
    set farthest 0
    foreach point $registers {
      set nearest 1e12
      foreach spare $hclk_spares {
        set distance [expr {abs([lindex $point 0] - [lindex $spare 0]) + abs([lindex $point 1] - [lindex $spare 1])}]
        set nearest [expr {min($nearest, $distance)}]
      }
      if {$nearest > $farthest} {
        set farthest $nearest
        set far_point $point
      }
    }
    if {$farthest <= $reach} {
      break
    }
    lassign $far_point x y
    lappend centres [spare_cluster $index $x $y 1]
    set box [[$block findInst [format "spare_c%02d_hdff_0" $index]] getBBox]
    lappend hclk_spares [list [$box xCenter] [$box yCenter]]
    puts [format "spares: cluster %d with hclk spare flops for a register %.1f um from the nearest" \
      $index [microns $farthest]]
    incr index
  }
  if {$farthest > $reach} {
    error "spares: an hclk register lies [microns $farthest] um from every hclk spare flop"
  }

  set area 0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match spare_c* [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      incr count
    }
  }
  set ::spare_figures [dict create spare_clusters $index spare_cells $count spare_area_um2 [format %.1f $area]]
  set hclk 0
  foreach inst [$block getInsts] {
    if {[string match spare_c*_hdff_0 [$inst getName]]} {
      incr hclk
    }
  }
  if {$hclk == 0} {
    error "spares: no cluster holds hclk spare flops"
  }
  dict set ::spare_figures spare_hclk_clusters $hclk
  puts "spares: $index clusters, $count cells, [format %.1f $area] um2, $hclk with hclk spare flops"
}
