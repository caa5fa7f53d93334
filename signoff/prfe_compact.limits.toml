# ----------------------------------------------------------------------
# prfe_compact.limits.toml    Outline of the compact derivative
# ----------------------------------------------------------------------

# Every other limit of the derivative is the block's, in prfe.limits.toml,
# which the derivative's configuration includes beside this file.

kind = "block"
kit  = "asap7"

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# The outline that 60% starting utilization at 1.25:1 gives release 2.1's
# netlist: a core of about 503 rows of 3,144 sites, about 169.8 x 135.8 um,
# inside a die of about 174.1 x 140.1 um
[[goal]]
figure = "die_area_um2"
max    = 24500
