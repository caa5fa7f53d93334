# ----------------------------------------------------------------------
# synth.tcl    Synthesis of the PRFE block
# ----------------------------------------------------------------------

set out      $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count $::env(SYNTH_THREADS)

# ======================================================================
# Libraries
# ======================================================================

foreach library $::env(SYNTH_LIBERTY) {
    read_liberty $library
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
set vt_suffix {LVT L RVT R SLVT SL}
foreach vt $::env(SYNTH_VT) {
    read_lef $platform/lef/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}
foreach macro {fakeram7_256x34 fakeram7_256x32 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# ======================================================================
# Cell choice
# ======================================================================

# Fractional-drive cells are barred to ease routing congestion. Scan
# flops come in after the floorplan, where each DFFHQN is swapped for
# its SDFH twin, so the flops that have no such twin are barred:
# DFFHQx4, the falling-edge and set-reset flops, and latches.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ======================================================================
# Design
# ======================================================================

# Flops keep the names and polarity of the RTL's registers, and none is
# merged or dropped for being constant, so that sign-off and equivalence
# can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {srst_n hresetn}

# Units are kept only to count their cells and to name them in the flat
# netlist, and optimization crosses their borders
set_keep_hierarchy -across {prfe_ddc prfe_rrc prfe_timing prfe_sync prfe_phase prfe_qbuf prfe_derot prfe_regs prfe_clkctl}

set rtl_options {}
if {[info exists ::env(RRC_TAPS)] && $::env(RRC_TAPS) ne ""} {
    lappend rtl_options -parameter RRC_TAPS=$::env(RRC_TAPS)
}
read_rtl -top prfe -ignore_assertions {*}$rtl_options {*}$::env(RTL_FILES)
link_design prfe

# Clock gates that the RTL places stay, even those held open
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# The tie pairs of the metal revision (PARAMS bits 23:16) stay as
# instances, so that the bits reach the read selection as signals and
# are not folded in as constants
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ TIE*"]

# Leaf gates only for banks of eight bits or more, to keep the number
# of gates that the clock tree must balance down
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ======================================================================
# Synthesis
# ======================================================================

# Switching is priced from the workload run at the ports (1% of power
# is worth 1% of area). The price groups registers of like enables
# behind shared gates higher in the clock tree, where release 1.0's one
# gate for each bank of eight left the tree above 1,600 gates toggling
# in every cycle at full load.
read_activity -scope prfe_tb $::env(SYNTH_ACTIVITY)

# The stages and hints guide the equivalence check
synthesize -effort high -power 1 -stages $out/hints
write_hints $out/hints

# ======================================================================
# Reports
# ======================================================================

report_results                > $out/results.txt
report_cell_usage             > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20  > $out/paths.txt
report_check_types -violators > $out/electrical.txt
report_self_check             > $out/self_check.txt

# Cells, flops, area and flavour of each unit
set units {prfe u_ddc u_rrc u_timing u_sync u_phase u_qbuf u_derot u_regs u_clkctl}
foreach unit $units {
    dict set cells $unit 0
    dict set flops $unit 0
    dict set area $unit 0.0
    dict set slvt $unit 0
    dict set kinds $unit {}
}
foreach cell [get_cells *] {
    set unit prfe
    regexp {^([^/.]+)[/.]} [get_full_name $cell] -> unit
    set kind [get_property $cell ref_name]
    dict incr cells $unit
    dict set area $unit [expr {[dict get $area $unit] + [get_property $cell area]}]
    if {[string match DFF* $kind]} {
        dict incr flops $unit
    }
    if {[string match *_ASAP7_75t_SL $kind]} {
        dict incr slvt $unit
    }
    dict set kinds $unit $kind [expr {[dict exists $kinds $unit $kind] ? [dict get $kinds $unit $kind] + 1 : 1}]
}

set summary [open $out/units.txt w]
puts $summary [format "%-10s %8s %8s %10s %6s" unit cells flops area_um2 slvt]
foreach unit $units {
    puts $summary [format "%-10s %8d %8d %10.1f %6d" $unit [dict get $cells $unit] [dict get $flops $unit] [dict get $area $unit] [dict get $slvt $unit]]
    set report [open $out/cells_$unit.txt w]
    foreach kind [lsort [dict keys [dict get $kinds $unit]]] {
        puts $report [format "%-26s %8d" $kind [dict get $kinds $unit $kind]]
    }
    close $report
}
close $summary

# SLVT share of all cells, against the limit of the specification
set total 0
set total_slvt 0
foreach unit $units {
    incr total [dict get $cells $unit]
    incr total_slvt [dict get $slvt $unit]
}
set share [expr {100.0 * $total_slvt / $total}]
puts [format "SLVT share %.1f%% of %d cells" $share $total]
if {$share > $::env(SLVT_MAX_PERCENT)} {
    puts "ERROR: SLVT share over $::env(SLVT_MAX_PERCENT)%"
    exit 1
}

write_netlist -flat -paths $out/prfe.v
