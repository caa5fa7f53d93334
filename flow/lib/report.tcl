# ----------------------------------------------------------------------
# report.tcl    Stage timing and size reports
# ----------------------------------------------------------------------

# Worst paths and slack of each clock, cell counts by kind and threshold
# family, and the figures that the run table takes, as name value lines.
proc report_stage {stage {extra {}}} {
  global build_dir
  set figures [dict create stage $stage]
  set paths_file $build_dir/$stage.paths.rpt
  file delete $paths_file

  # ====================================================================
  # Timing per clock
  # ====================================================================

  foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst [find_timing_paths -path_group $name -path_delay max -group_path_count 1]
    if {[llength $worst] == 0} {
      dict set figures wns_$name none
      continue
    }
    set failing [find_timing_paths -path_group $name -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $failing {
      set total [expr {$total + [get_property $path slack]}]
    }
    dict set figures wns_$name [format %.1f [get_property [lindex $worst 0] slack]]
    dict set figures tns_$name [format %.1f $total]
    dict set figures failing_$name [llength $failing]
    set early [find_timing_paths -path_group $name -path_delay min -group_path_count 1]
    if {[llength $early] > 0} {
      dict set figures hold_$name [format %.1f [get_property [lindex $early 0] slack]]
    }
    report_checks -path_group $name -path_delay max -group_path_count 5 \
      -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $paths_file
  }

  set worst [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $worst] > 0} {
    set path [lindex $worst 0]
    dict set figures wns_all [format %.1f [get_property $path slack]]
    dict set figures wns_all_end [get_full_name [get_property $path endpoint]]
  }

  # ====================================================================
  # Cells
  # ====================================================================

  set block [ord::get_db_block]
  set counts [dict create cells 0 buffers 0 scan_flops 0 taps 0 R 0 L 0 SL 0]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
      continue
    }
    if {[string match FILLER* $master_name]} {
      continue
    }
    if {[string match TAPCELL* $master_name]} {
      dict incr counts taps
      continue
    }
    dict incr counts cells
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[regexp {^(BUF|INV)} $master_name]} {
      dict incr counts buffers
    }
    if {[$master findMTerm SI] ne "NULL"} {
      dict incr counts scan_flops
    }
    if {[regexp {_ASAP7_75t_([A-Z]+)$} $master_name -> family]} {
      dict incr counts $family
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  dict for {key value} $counts {
    dict set figures $key $value
  }
  dict set figures cell_area_um2 [format %.1f $area]
  dict set figures slvt_pct [format %.1f [expr {100.0 * [dict get $counts SL] / max(1, [dict get $counts cells])}]]

  set macro_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set macro_area [expr {$macro_area + [microns [$box dx]] * [microns [$box dy]]}]
    }
  }
  dict set figures utilization_pct [format %.1f [expr {100.0 * ($area + $macro_area) / $core_area}]]

  dict for {key value} $extra {
    dict set figures $key $value
  }

  set out [open $build_dir/$stage.figures w]
  dict for {key value} $figures {
    puts $out [format "%-18s %s" $key $value]
    puts [format "figure: %-18s %s" $key $value]
  }
  close $out
}

# Pins of every signal net, with the master and place of their cells, to
# find the nets that a repair touched
proc net_snapshot {} {
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}
