# ----------------------------------------------------------------------
# worst_paths.tcl    Five worst sclk setup paths of the final views
# ----------------------------------------------------------------------

source flow/prfe/setup.tcl

set view_dir $::env(VIEW_DIR)
set tag      [dict get $corners ss]

foreach threshold $threshold_tags {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set pattern $lib_dir/asap7sc7p5t_${group}_${threshold}VT_${tag}_nldm_*.lib*
    read_liberty [lindex [lsort [glob $pattern]] 0]
  }
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}

read_verilog $view_dir/$design_name.v
link_design $design_name
set ::clock_tree_built 1
read_sdc $view_dir/$design_name.func.sdc
read_spef $view_dir/$design_name.ss.spef

# ======================================================================
# Paths
# ======================================================================

# Logic levels count the cells of the data path after the launching
# register, up to the capturing pin, buffers included. The report lists
# one line per cell output, so the lines between the startpoint's output
# and the endpoint are counted.
sta::with_output_to_variable report {
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -path_group sclk -digits 1
}
set found 0
set state idle
puts [format "%-8s  %-6s  %-60s  %s" slack levels startpoint endpoint]
foreach line [split $report \n] {
  if {[regexp {^Startpoint: (\S+)} $line -> start]} {
    set state start
  } elseif {[regexp {^Endpoint: (\S+)} $line -> end]} {
    set levels 0
  } elseif {$state eq "start" && [string first "$start/CLK" $line] >= 0} {
    set state clocked
  } elseif {$state eq "clocked" && [string first "$start/" $line] >= 0} {
    set state data
  } elseif {$state eq "data" && [string first "$end/" $line] >= 0} {
    set state arrived
  } elseif {$state eq "data" && [regexp {\(\S+_ASAP7_75t_\S+\)} $line]} {
    incr levels
  } elseif {$state eq "arrived" && [regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
    puts [format "%-8.1f  %-6d  %-60s  %s" $slack $levels $start $end]
    incr found
    set state idle
  }
}
if {$found < 5} {
  puts "FAIL  worst_paths: $found sclk paths read from the report"
  exit 1
}
