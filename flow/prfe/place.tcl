# ----------------------------------------------------------------------
# place.tcl    Scan stitching, placement and timing repair
# ----------------------------------------------------------------------

source flow/prfe/setup.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/prfe/scan.tcl
source flow/prfe/spares.tcl

open_stage floorplan

# ======================================================================
# Spares and scan chains
# ======================================================================

# A first placement by wire length alone shows where each unit lies.
# The spare clusters and the revision tie pairs are fixed there, and the
# chains, which take the spare flops too, are stitched by location.
global_placement -density $place_density -skip_io
spare_rows
place_revision_pairs
insert_spares
stitch_scan_chains
check_endpoints

# ======================================================================
# Global placement
# ======================================================================

buffer_ports -inputs -outputs
global_placement -timing_driven -density $place_density -skip_io

# ======================================================================
# Port registers
# ======================================================================

# Each ADC capture register and each stream output register, with the
# port buffer and the inverters between them, is moved beside its pin.
proc port_path {bterm} {
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set path {}
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set cells {}
    foreach iterm [$net getITerms] {
      if {$input ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
        lappend cells [$iterm getInst]
      }
    }
    if {[llength $cells] != 1} {
      return {}
    }
    set inst [lindex $cells 0]
    lappend path $inst
    set master [$inst getMaster]
    if {[$master findMTerm SI] ne "NULL"} {
      return $path
    }
    if {![regexp {^(BUF|INV)} [$master getName]]} {
      return {}
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {$input ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return {}
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
set port_cells {}
foreach pattern $port_register_ports {
  foreach port [get_ports $pattern] {
    set bterm [$block findBTerm [get_full_name $port]]
    set path [port_path $bterm]
    if {[llength $path] == 0} {
      error "place: [$bterm getName] reaches no register through buffers and inverters alone"
    }
    set pin [$bterm getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set west [expr {[$pin xMin] <= [$core xMin]}]
    set x [expr {$west ? [$core xMin] : [$core xMax]}]
    foreach inst $path {
      set width [[$inst getMaster] getWidth]
      if {!$west} {
        set x [expr {$x - $width}]
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {$west} {
        set x [expr {$x + $width}]
      }
      lappend port_cells $inst
      incr moved
    }
  }
}
puts "place: $moved cells moved beside their ports"

# The port buffer of every other output stands beside its pin. The timing
# model leaves out the net from the last cell to the pin, which is then a
# few microns long instead of the way across the block. Repair can move a
# port buffer again, so the move is repeated after each repair.
set registered {}
foreach pattern $port_register_ports {
  foreach port [get_ports $pattern] {
    lappend registered [get_full_name $port]
  }
}

proc place_output_buffers {block core registered {status PLACED}} {
  set buffered 0
  foreach port [all_outputs] {
    set name [get_full_name $port]
    if {[lsearch -exact $registered $name] >= 0} {
      continue
    }
    set bterm [$block findBTerm $name]
    set drivers {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    set driver [lindex $drivers 0]
    if {[llength $drivers] != 1 || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      error "place: output $name is not driven by one port buffer"
    }
    if {$status eq "FIRM"} {
      $driver setPlacementStatus FIRM
      continue
    }
    set master [$driver getMaster]
    set pin [$bterm getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    incr buffered
  }
  if {$status ne "FIRM"} {
    puts "place: $buffered output buffers moved beside their pins"
  }
}

place_output_buffers $block $core $registered

# ======================================================================
# Repair and legalization
# ======================================================================

estimate_parasitics -placement
repair_design
place_output_buffers $block $core $registered
detailed_placement

# Setup repair once moved a stream output register 9 um inward, past the
# reach allowed. Once legal, the port registers and their buffers stay put.
foreach inst $port_cells {
  $inst setPlacementStatus FIRM
}

repair_timing -setup -setup_margin $setup_margin
place_output_buffers $block $core $registered
detailed_placement
check_placement -verbose

# Later repairs and legalizations leave the port buffers where they are
place_output_buffers $block $core $registered FIRM

# ======================================================================
# Checks
# ======================================================================

global_connect
check_macros
check_supplies
check_endpoints

# ======================================================================
# Reports
# ======================================================================

set extra $::spare_figures

set farthest 0.0
set farthest_port ""
foreach pattern $port_register_ports {
  foreach port [get_ports $pattern] {
    set bterm [$block findBTerm [get_full_name $port]]
    set pin [$bterm getBBox]
    set register [lindex [port_path $bterm] end]
    if {$register eq ""} {
      error "place: [$bterm getName] lost its port register"
    }
    set box [$register getBBox]
    set distance [microns [expr {abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])}]]
    if {$distance > $farthest} {
      set farthest $distance
      set farthest_port [$bterm getName]
    }
  }
}
dict set extra port_register_um [format %.1f $farthest]
dict set extra port_register_far $farthest_port
if {$farthest > $port_register_reach} {
  error "place: the register of $farthest_port stands [format %.1f $farthest] um from its pin"
}

# The scan enable tree, followed through its buffers
set nets [list [[$block findBTerm $scan_port_en] getNet]]
set tree_buffers 0
set widest 0
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      incr tree_buffers
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  set widest [expr {max($widest, $loads)}]
}
dict set extra scan_en_buffers $tree_buffers
dict set extra scan_en_fanout $widest

# Unit centroids, to compare the placement with the data flow
set units [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![regexp {^(u_[a-z]+)[./]} [$inst getName] -> unit]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend units $unit [list [$box xCenter] [$box yCenter]]
}
set out [open $build_dir/place.units.rpt w]
puts $out [format "%-10s %8s %8s %8s" unit cells x_um y_um]
dict for {unit points} $units {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set count [llength $points]
  puts $out [format "%-10s %8d %8.1f %8.1f" $unit $count \
    [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]]
}
close $out

estimate_parasitics -placement
report_stage place $extra
save_stage place
