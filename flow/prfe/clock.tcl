# ----------------------------------------------------------------------
# clock.tcl    Clock trees, then setup and hold repair
# ----------------------------------------------------------------------

source flow/prfe/setup.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl

open_stage place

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
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ======================================================================
# Checks and reports
# ======================================================================

global_connect
check_macros
check_supplies

estimate_parasitics -placement
report_clock_skew > $build_dir/cts.skew.rpt
report_stage cts
save_stage cts
