# ----------------------------------------------------------------------
# finish.tcl    Filler cells, final database and netlist
# ----------------------------------------------------------------------

source flow/prfe/setup.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl

set ::clock_tree_built 1
open_stage eco

# ======================================================================
# Fill
# ======================================================================

filler_placement $filler_cells
global_connect
check_placement -verbose

# ======================================================================
# Checks
# ======================================================================

check_macros
check_supplies

# ======================================================================
# Final database
# ======================================================================

# Extraction drops the router's patches, so the stage is saved first
save_stage final

extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

# The port budgets count from a register clock pin near the mean arrival,
# which the constraints pick when they are read, so they are read again
# on the extracted wires before the figures are taken
read_constraints
report_wire_length -summary > $build_dir/final.wire.rpt
report_stage final
