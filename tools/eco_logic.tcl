# ----------------------------------------------------------------------
# eco_logic.tcl    gatesyn script for the gates of a layout ECO
# ----------------------------------------------------------------------

set out      $::env(ECO_LOGIC_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count 1
foreach library $::env(SYNTH_LIBERTY) {
    read_liberty $library
}

# Same cell choices as the block's synthesis
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* ICG*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_design_rules -same_polarity

read_rtl -top $::env(ECO_LOGIC_TOP) $::env(ECO_LOGIC_RTL)
link_design $::env(ECO_LOGIC_TOP)
read_sdc $::env(ECO_LOGIC_SDC)

synthesize -effort high
report_cell_usage > $out/cells.txt
report_checks -path_count 5 > $out/paths.txt
write_verilog $out/logic.v
