# ----------------------------------------------------------------------
# setup.tcl    Layout settings of the prfe block
# ----------------------------------------------------------------------

# ======================================================================
# Run
# ======================================================================

set design_name          prfe
set build_dir            $::env(BUILD_DIR)
set netlist_file         $::env(DESIGN_NETLIST)
set sdc_file             $::env(DESIGN_SDC)
set thread_count         $::env(FLOW_THREADS)

# ======================================================================
# Kit
# ======================================================================

set platform_dir         $::env(FLOW_HOME)/platforms/asap7
set tech_lef             $platform_dir/lef/asap7_tech_1x_201209.lef
set lib_dir              $platform_dir/lib/NLDM
set threshold_tags       {R L SL}
set site_name            asap7sc7p5t
set tap_master           TAPCELL_ASAP7_75t_R

set cell_lefs {}
foreach tag $threshold_tags {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

set macro_masters        {fakeram7_256x34 fakeram7_256x32 fakeram_256x64}
set macro_lefs           {}
foreach master $macro_masters {
  lappend macro_lefs $platform_dir/lef/$master.lef
}

# Corner name, Liberty corner tag
set corners {
  ss  SS
  ff  FF
}

# Cells kept out of every repair. The x1p and xp sizes are barred to
# ease congestion, and the flops below have no scan twin.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_*
  DFFASRHQN*
  DFFL*
  SDFL*
}

# ======================================================================
# Parasitics
# ======================================================================

set rc_script            $platform_dir/setRC.tcl

# The kit gives M8 and M9 no resistance, which stops grid analysis.
# These are the extraction rules' values.
set upper_layer_rc {
  M8  8.4e-3
  M9  8.9e-3
}

# ======================================================================
# Floorplan
# ======================================================================

set aspect_ratio         1.25
set core_margin          2.16

# Signals may use M1 to M7, and the router starts at M2, above the rails
set signal_layers        {M1 M7}
set route_layers         {M2 M7}
set power_layers         {M8 M9}
set pin_layer_hor        M4

# Macro rows: side of the core, then the masters from west to east.
# Each master's two instances form one pair, MY to the west and R0 to
# the east, so that their pin edges face across one channel.
set macro_rows {
  south      {fakeram7_256x34 fakeram7_256x32}
  north_east {fakeram_256x64}
}
set macro_halo           2.0
set macro_channel        18.36
set south_row_east_gap   27.0

# Outline, pins and placement density of the variant
if {![info exists ::env(FLOW_VARIANT)]} {
  error "setup: FLOW_VARIANT is not set"
}
set variant              $::env(FLOW_VARIANT)
source flow/prfe/$variant.tcl

# ======================================================================
# Taps
# ======================================================================

set tap_distance         25
set tap_row_halo         $macro_halo

# ======================================================================
# Power grid
# ======================================================================

set rail_width           0.018
set strap_pitch          6.48
set m9_width             1.6
set m9_offset            1.62

# M8 runs along the rails, so each M8 strap is kept narrow and put in the
# middle of a row (0.27 um), clear of both rails and of the stacks that
# rise from them. The grid takes the offset as the strap's centre line,
# and a strap 0.04 um off the middle breaks the V8 and M8 spacing to the
# rail stacks.
set m8_width             0.08
set m8_offset            [expr {6.5 * 0.27}]

set m2_m9_columns        2
set macro_stack_columns  4
set upper_cut_pitch      0.114

# ======================================================================
# Scan
# ======================================================================

set scan_port_in         scan_in
set scan_port_out        scan_out
set scan_port_en         scan_en
set test_ports           {scan_en scan_mode}
set chain_balance        0.05
set chain_band           10.0
set sync_stage_pattern   {*sync*stage*}

# Clock, chain count
set scan_chains {
  sclk  7
  hclk  1
}

# ======================================================================
# Placement
# ======================================================================

set setup_margin         0
set port_register_ports  {adc_valid adc_data0[*] adc_data1[*] m_axis_*}
set port_register_reach  15.0

# ======================================================================
# Spare cells
# ======================================================================

# Clusters on a staggered grid of this pitch, so that every standard
# cell lies within the reach of a cluster centre, plus two in each SRAM
# pin channel. The mix and drives are derived in the PRFE floorplan
# document (section Spare cells).
set spare_pitch          17.0
set spare_reach          17.0

set spare_masters {
  dff    SDFHx1_ASAP7_75t_L
  hdff   SDFHx1_ASAP7_75t_L
  inv    INVx4_ASAP7_75t_L
  buf    BUFx4_ASAP7_75t_L
  dly    HB4xp67_ASAP7_75t_L
  nand2  NAND2x1_ASAP7_75t_L
  nor2   NOR2x1_ASAP7_75t_L
  and2   AND2x2_ASAP7_75t_L
  or2    OR2x2_ASAP7_75t_L
  xor2   XOR2x1_ASAP7_75t_L
  aoi22  AOI22x1_ASAP7_75t_L
  oai22  OAI22x1_ASAP7_75t_L
  tiehi  TIEHIx1_ASAP7_75t_L
  tielo  TIELOx1_ASAP7_75t_L
}

# Kinds on each row of a cluster, about 3 um wide; hdff only beside u_regs
set spare_row_kinds {
  {dff tiehi}
  {inv buf dly nand2}
  {nor2 and2 or2 xor2 aoi22 oai22 tielo}
  {hdff}
}

# ======================================================================
# Clock tree
# ======================================================================

set clock_wire_layer     M5
# The root buffer's threshold moves every arrival earlier, and larger
# sink clusters move them later: with the spares, an SLVT root holds the
# mean arrivals of release 2.0 (PRFE floorplan document, section Clock
# tree)
set clock_root_buffer    BUFx12f_ASAP7_75t_SL
set clock_buffers        {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size   20
set clock_cluster_diameter 40

# Drop of each clock's mean arrival at SS from the tree stage's estimate
# to the extracted final layout, in ps, as the layouts of run r42 gave it
# (27.1 and 21.4 ps on sclk, 8.7 and 8.2 ps on hclk)
set clock_mean_drops     {sclk 24.3 hclk 8.5}

# SRAM clock pins on the balanced tree (tree) or on the unit gate's own
# net ahead of the subtree (early)
set sram_clock_tap       tree
set sram_clock_pin       clk

# ======================================================================
# Routing
# ======================================================================

# Clock trunks stay on M5 to M7, where the clock estimate was made
set clock_route_layers   {M5 M7}

# Layers, share of capacity held back from global routing
set route_adjustment     {
  M2-M7  0.25
}
set route_congestion_rounds 100
set route_setup_margin   5
set extraction_rules     $platform_dir/rcx_patterns.rules
set eco_setup_margin     5

# ======================================================================
# Hold repair
# ======================================================================

# Each repair buffers only the ends under its margin, where the router's
# own repair pads every end that meets hold narrowly. On
# estimated wires (tree, global route) only real misses are mended; the
# margin is kept on the extracted wires of the routed block. At FF, sign-off
# read hold up to 3.5 ps below this flow's timer on the same layout, and
# the incremental route after the repair took 0.5 ps more (derivation in
# the PRFE floorplan document, section Hold repair margin).
set hold_margin          0
set route_hold_margin    0
set eco_hold_margin      4

# ======================================================================
# Finish
# ======================================================================

# Plain fillers only, because decap cells laid after routing can break
# the spacing to the wires beside them. Each threshold flavour has its
# own implant, so a gap takes the filler of its neighbours' flavour.
set filler_cells         {}
foreach tag $threshold_tags {
  lappend filler_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
