# ----------------------------------------------------------------------
# prfe_compact_metal.toml    Sign-off of the derivative's metal-only change
# ----------------------------------------------------------------------

include = ["signoff/prfe.limits.toml", "signoff/prfe_compact.limits.toml"]
name    = "prfe-compact-metal"

# make metal-src writes the design file of the patched copy, with the
# paths of metal/design.json moved to this variant's copy
design  = "build/prfe_compact_metal/design.json"

# The synthesized patched RTL is the reference of equivalence, and the
# layout is the derivative's with the change made in metal and vias
[files]
synth = "build/prfe_compact_metal/synth/prfe.v"
def   = "build/prfe_compact_metal/final.def"
gds   = "build/prfe_compact_metal/final.gds"

# ----------------------------------------------------------------------
# Frozen
# ----------------------------------------------------------------------

# The derivative's final database, as make builds it, is the start.
# Every cell, filler included, stays as it is, and so do pins and outline.
[frozen]
start  = "build/prfe_compact/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers"]
reason = "the change is made in metal and vias alone, on spare cells and tie pairs that release 2.2 placed"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/prfe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/prfe_shift.sdc"]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

# Drive and load of every port, as the constraints derive them
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name     = "hresetn"
modes    = ["func"]
input_ns = [0.0, 1.1]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.445]

# Shift mode keeps the functional budgets and gives the tester 2 ns at
# each chain end
[[timing.port]]
name     = "adc_*"
modes    = ["shift"]
input_ns = [0.0, 0.355]

[[timing.port]]
name      = "m_axis_*"
modes     = ["shift"]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 1.1]
output_ns = [0.0, 1.25]

[[timing.port]]
name     = "hresetn"
modes    = ["shift"]
input_ns = [0.0, 1.1]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the RTL ties scan_out low"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "AHB-Lite lets the register block answer every transfer alike, so burst type and protection are not decoded, and htrans[1] alone marks an active transfer"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

# srst_n
[[crossing]]
scheme = "reset"
from   = ["srst_n"]
modes  = ["func"]
reason = "outside pin that feeds only the two-stage reset synchronizers of sclk and hclk"

# Register access handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_host.xfer_req*"]
reason = "request level of the four-phase handshake, into u_regs.u_req_sync on sclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_sample.xfer_ack*"]
reason = "acknowledge level of the four-phase handshake, into u_regs.u_ack_sync on hclk"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_host.xfer_addr*", "u_regs.u_host.xfer_write*", "u_regs.u_host.xfer_wdata*"]
reason = "held from the request until the acknowledge returns, and read in sclk only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_sample.xfer_rdata*"]
reason = "held from the acknowledge until the request falls, and read in hclk only behind the synchronized acknowledge"

# ----------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------

[power]
mode = "func"

# ----------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------

# The bench's thirteenth run, beyond the twelve that design.json holds: a
# preamble echoed in the quantum slots, whose window energy lies between
# 2^16 and 2^17, so that the upper bits of the energy decide the peak rule
[[extra_bench]]
top       = "prfe_tb"
files     = ["build/prfe_compact_metal/src/tb/prfe_tb.sv"]
inc       = ["build/prfe_compact_metal/src/tb"]
plusargs  = ["+test=preamble_echo +period_ns=0.8"]
timescale = "1ns/1ps"

# Runs beyond the main bench's list go to a bench of their own, which drives
# and checks any traffic case folder: an eos that falls on a sample with two
# interpolants, which the gate must see to clear its cut hold
[[extra_bench]]
top       = "prfe_case_tb"
files     = ["build/prfe_compact_metal/src/tests/bench/prfe_case_tb.sv"]
plusargs  = ["+case=eos_twice +period_ns=0.8"]
timescale = "1ns/1ps"

# The REFUSED case: detections at the cut hold's edges, REFUSED and MISSED
# at different counts with every counter written and read, clears with an
# event in the same cycle, a reset in mid-count and the register map
[[extra_bench]]
top       = "prfe_refused_tb"
files     = ["build/prfe_compact_metal/src/tests/bench/prfe_refused_tb.sv"]
plusargs  = ["+case=refused +cases=build/prfe_compact_metal/src/tests/cases +period_ns=0.8"]
timescale = "1ns/1ps"
