# ----------------------------------------------------------------------
# compact.tcl    Compact derivative of release 2.2
# ----------------------------------------------------------------------

# ======================================================================
# Floorplan
# ======================================================================

# Release 2.2's core, which 60% gave its netlist by release 1.0's rule.
# Later layouts keep it, so that the abstract and the pins stay in place.
set utilization          0.60
set core_rows            503
set core_sites           3144

# Release 1.0's pin order on each edge, 0.48 um apart within the stretch
# of release 1.0's pin plan, as fractions of the die edge from its west
# or south end
set pin_script           flow/prfe/pins_stretched.tcl
set pin_pitch            0.48
set pin_stretches {
  left    {0.20 0.80}
  right   {0.08 0.60}
  top     {0.06 0.60}
  bottom  {0.04 0.40}
}

# ======================================================================
# Placement
# ======================================================================

set place_density        0.70

# ======================================================================
# Clock trees
# ======================================================================

# Mean clock arrivals at the flip-flops at SS that the trunks aim at,
# release 2.2's own
set clock_mean_targets   {sclk 252.7 hclk 84.5}
