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

# Logic levels count the cells of the data path between the launching
# register's output and the capturing pin, buffers included.
set paths [find_timing_paths -path_delay max -group_path_count 5 -endpoint_path_count 1 \
             -sort_by_slack -path_group sclk]
if {[llength $paths] < 5} {
  puts "FAIL  worst_paths: [llength $paths] sclk paths found"
  exit 1
}
puts [format "%-8s  %-6s  %-60s  %s" slack levels startpoint endpoint]
foreach path $paths {
  set pins [[$path path] pins]
  set cells {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    set instance [get_full_name [$pin instance]]
    if {[lsearch -exact $cells $instance] < 0} {
      lappend cells $instance
    }
  }
  set levels [expr {[llength $cells] - 2}]
  puts [format "%-8.1f  %-6d  %-60s  %s" [expr {[$path slack] * 1e12}] $levels \
          [get_full_name [[lindex $pins 0] instance]] [get_full_name [$path pin]]]
}
