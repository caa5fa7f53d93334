# ----------------------------------------------------------------------
# standard.tcl    Release 2.1 in release 1.0's outline
# ----------------------------------------------------------------------

# ======================================================================
# Floorplan
# ======================================================================

set utilization          0.53

# Release 1.0's core, which 53% at 1.25:1 gave its netlist. Later
# releases keep it, so that the abstract and the macros stay in place.
set core_rows            534
set core_sites           3338

# Every signal pin where release 1.0 put it
set pin_script           flow/prfe/pins.tcl

# ======================================================================
# Placement
# ======================================================================

set place_density        0.62

# ======================================================================
# Clock trees
# ======================================================================

# Mean clock arrivals at the flip-flops at SS that the trunks aim at,
# release 2.0's, which the level above balances to
set clock_mean_targets   {sclk 256.5 hclk 90.9}
