# ----------------------------------------------------------------------
# hold_repair.tcl    Hold repair of the layout stages
# ----------------------------------------------------------------------

# laypnr's repair_timing pads every end that meets hold narrowly unless
# -hold_missed_only is given; with it, only the ends under the margin get
# buffers, each brought up to the margin.
proc repair_hold_misses {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
