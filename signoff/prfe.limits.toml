# ----------------------------------------------------------------------
# prfe.limits.toml    Sign-off limits of the PRFE block
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

# Release 2.0, the 1.25 GHz grade
[[timing.clock]]
name           = "sclk"
modes          = ["func"]
period_ns      = 0.8
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name           = "sclk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "hclk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.075]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# ADC deserializer, west edge
[[timing.port]]
name     = "adc_*"
modes    = ["func"]
input_ns = [0.0, 0.355]

# Stream to the reconciliation engine, east edge
[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
output_ns = [0.0, 0.445]

# AHB-Lite, north edge
[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 1.1]
output_ns = [0.0, 1.25]

# ----------------------------------------------------------------------
# Static drop: SRAM power
# ----------------------------------------------------------------------

[power]
macro_mw.fakeram_256x64  = 1.8
macro_mw.fakeram7_256x34 = 1.1
macro_mw.fakeram7_256x32 = 1.1

# ----------------------------------------------------------------------
# Throughput and latency
# ----------------------------------------------------------------------

[[goal]]
figure = "bench_symbol_interval_cycles"
max    = 8.0

[[goal]]
figure = "bench_latency_cycles"
max    = 6400

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# The outline that 53% starting utilization at 1.25:1 gives the netlist
# with the timing unit's start line: core 180.252 x 144.180 um inside a
# die of 184.572 x 148.500 um
[[goal]]
figure = "die_area_um2"
max    = 27410
