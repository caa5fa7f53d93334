# ----------------------------------------------------------------------
# views.tcl    Hand-off views of one corner
# ----------------------------------------------------------------------

source flow/prfe/setup.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl

# One corner a session. With both loaded, the fast model would take the
# slow corner's clock-to-output and hide hold misses at the top level.
set corner $::env(VIEW_CORNER)
set first_corner [lindex [dict keys $corners] 0]
set corners [dict create $corner [dict get $corners $corner]]

# The constraints without set_driving_cell, which would count the slow
# library's port buffer into every arc of the model
set view_dir $::env(VIEW_DIR)
set sdc_file $view_dir/sdc/[file tail $sdc_file]

set ::clock_tree_built 1
open_stage final

# ======================================================================
# Parasitics
# ======================================================================

extract_parasitics -ext_model_file $extraction_rules
write_spef $view_dir/$design_name.$corner.spef
read_spef $view_dir/$design_name.$corner.spef

# ======================================================================
# Timing model
# ======================================================================

write_timing_model -library_name ${design_name}_$corner -corner $corner \
  $view_dir/$design_name.$corner.lib

# ======================================================================
# Corner-free views
# ======================================================================

if {$corner eq $first_corner} {
  write_abstract_lef $view_dir/$design_name.lef
  write_verilog $view_dir/$design_name.v
  write_sdc $view_dir/$design_name.sdc
}
