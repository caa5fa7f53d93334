# ----------------------------------------------------------------------
# outline_report.tcl    Cell density and first-route overflow by region
# ----------------------------------------------------------------------

source flow/prfe/setup.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl

set stage $::env(OUTLINE_STAGE)
set tile_um 10.0
set output $::env(OUTLINE_OUT)

if {$stage ne "place"} {
  set ::clock_tree_built 1
}
open_stage $stage

set block [ord::get_db_block]
set core [$block getCoreArea]
set tile [dbu $tile_um]
set columns [expr {int(ceil(double([$core dx]) / $tile))}]
set rows [expr {int(ceil(double([$core dy]) / $tile))}]

proc tile_of {x y} {
  set column [expr {min(max(int(($x - [$::core xMin]) / $::tile), 0), $::columns - 1)}]
  set row [expr {min(max(int(($y - [$::core yMin]) / $::tile), 0), $::rows - 1)}]
  return [list $column $row]
}

proc unit_of {name} {
  if {[regexp {^(u_[a-z]+)[./]} $name -> unit]} {
    return $unit
  }
  if {[string match spare_* $name]} {
    return spares
  }
  return top
}

proc overlap {box llx lly urx ury} {
  set dx [expr {min([$box xMax], $urx) - max([$box xMin], $llx)}]
  set dy [expr {min([$box yMax], $ury) - max([$box yMin], $lly)}]
  if {$dx <= 0 || $dy <= 0} {
    return 0.0
  }
  return [expr {double($dx) * $dy}]
}

# ======================================================================
# Free area of each tile
# ======================================================================

# Rows are the free area, less the SRAMs and their keep-outs
set macros {}
set halo [dbu $macro_halo]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] $inst]
  }
}

set free [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set column 0} {$column < $columns} {incr column} {
    set llx [expr {[$core xMin] + $column * $tile}]
    set urx [expr {$llx + $tile}]
    lassign [tile_of [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}]] - tile_row
    set area [overlap $box $llx [$box yMin] $urx [$box yMax]]
    foreach macro $macros {
      lassign $macro mllx mlly murx mury
      set dx [expr {min($urx, [$box xMax], $murx) - max($llx, [$box xMin], $mllx)}]
      set dy [expr {min([$box yMax], $mury) - max([$box yMin], $mlly)}]
      if {$dx > 0 && $dy > 0} {
        set area [expr {$area - double($dx) * $dy}]
      }
    }
    if {$area > 0} {
      set key [list $column $tile_row]
      dict set free $key [expr {[dict exists $free $key] ? [dict get $free $key] + $area : $area}]
    }
  }
}

# ======================================================================
# Cell area of each tile, and the unit that holds most of it
# ======================================================================

set used [dict create]
set unit_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set key [tile_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set area [expr {double([$box dx]) * [$box dy]}]
  dict set used $key [expr {[dict exists $used $key] ? [dict get $used $key] + $area : $area}]
  set unit [unit_of [$inst getName]]
  if {$unit ni {top spares}} {
    dict set unit_area $key $unit [expr {[dict exists $unit_area $key $unit] ? [dict get $unit_area $key $unit] + $area : $area}]
  }
}

# A tile between the two SRAMs of a pair, within their height, lies in a
# pin channel
proc region_of {key} {
  lassign $key column row
  set x [expr {[$::core xMin] + ($column + 0.5) * $::tile}]
  set y [expr {[$::core yMin] + ($row + 0.5) * $::tile}]
  foreach first $::macros {
    foreach second $::macros {
      lassign $first - flly furx fury
      lassign $second sllx - - - 
      if {$sllx > $furx && $sllx - $furx < [dbu 30.0] && $x > $furx && $x < $sllx && $y > $flly && $y < $fury} {
        return "SRAM channel"
      }
    }
  }
  if {![dict exists $::unit_area $key]} {
    return top
  }
  set best top
  set best_area 0.0
  dict for {unit area} [dict get $::unit_area $key] {
    if {$area > $best_area} {
      set best $unit
      set best_area $area
    }
  }
  return $best
}

set regions [dict create]
dict for {key area} $free {
  if {$area < 0.25 * $tile * $tile} {
    continue
  }
  set cells [expr {[dict exists $used $key] ? [dict get $used $key] : 0.0}]
  dict lappend regions [region_of $key] [expr {$cells / $area}]
}

# ======================================================================
# Overflow of the first global routes
# ======================================================================

set overflow [dict create]
set edges 0
if {$stage ne "place"} {
  set_routing_layers -signal [join $route_layers -] -clock [join $clock_route_layers -]
  foreach {layers share} $route_adjustment {
    set_global_routing_layer_adjustment $layers $share
  }
  set report_file [file rootname $output].congestion.rpt
  global_route -congestion_iterations 0 -allow_congestion -congestion_report_file $report_file
  set stream [open $report_file]
  foreach line [split [read $stream] \n] {
    if {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      set key [tile_of [dbu [expr {($x0 + $x1) / 2}]] [dbu [expr {($y0 + $y1) / 2}]]]
      dict incr overflow [region_of $key]
      incr edges
    }
  }
  close $stream
}

# ======================================================================
# Table
# ======================================================================

set stream [open $output w]
puts $stream [format "%-14s %6s %8s %8s %8s %10s" region tiles mean p90 max overflow]
foreach region [lsort [dict keys $regions]] {
  set values [lsort -real [dict get $regions $region]]
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
  set p90 [lindex $values [expr {int(0.9 * ($count - 1))}]]
  set edges_here [expr {[dict exists $overflow $region] ? [dict get $overflow $region] : 0}]
  puts $stream [format "%-14s %6d %7.1f%% %7.1f%% %7.1f%% %10d" $region $count \
    [expr {100 * $mean}] [expr {100 * $p90}] [expr {100 * [lindex $values end]}] $edges_here]
}
puts $stream [format "overflow edges of the first routes: %d" $edges]
close $stream
puts "outline_report: $output"
