# ----------------------------------------------------------------------
# prfe_eco.toml    Sign-off configuration of release 1.2, the ECO
# ----------------------------------------------------------------------

include = "signoff/prfe.limits.toml"
name    = "prfe-eco"
design  = "eco/design.json"

# The synthesized patched RTL is the reference of equivalence, and the
# layout is release 1.1's with the ECO applied
[files]
synth = "build/prfe_eco/synth/prfe.v"
def   = "build/prfe_eco/final.def"
gds   = "build/prfe_eco/final.gds"

# ----------------------------------------------------------------------
# Frozen
# ----------------------------------------------------------------------

# Release 1.1's final database, as make builds it, is the start
[frozen]
start  = "build/prfe/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.2 is an ECO on release 1.1's routed database, which keeps its pins, outline and every cell in place"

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

