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

# ----------------------------------------------------------------------
# Targets of the ECO
# ----------------------------------------------------------------------

# No cell of release 1.1 moves or goes, and the ECO adds at most 400
# cells. The command does not count filler among them.
[[goal]]
figure = "cells_added"
max    = 400

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

# Release 1.2's abstract and models stand in their own folder beside
# release 1.1's, and make eco-views-commit copies them there
[[rebuilt]]
committed = "views/release_1_2/prfe.lef"
built     = "build/prfe_eco/views/prfe.lef"

[[rebuilt]]
committed = "views/release_1_2/prfe.*.lib"
built     = "build/prfe_eco/views/prfe.*.lib"

# ----------------------------------------------------------------------
# Faults of the project's own checks
# ----------------------------------------------------------------------

# The layout is not rebuilt for a fault: each one damages a built file
# of the ECO, and make is told to take it as it is.

# A slow wire on the ECO's own leaf delays the new count registers past
# the skew limit
[[fault]]
name    = "eco_leaf_resistance"
build   = "python3 tests/faults/slow_clock_net.py build/prfe_eco/views/prfe.ss.spef --net clknet_eco_refused_u_regs --factor 200"
command = "make -o build/prfe_eco/views.done eco-clock-check"
says    = "is over 80 ps"
needs   = ["build/prfe_eco/views/prfe.v", "build/prfe_eco/views/prfe.ss.spef", "build/prfe_eco/views/prfe.ff.spef"]

[[fault]]
name    = "eco_clock_root_resistance"
build   = "python3 tests/faults/slow_clock_net.py build/prfe_eco/views/prfe.ss.spef --net clknet_0_sclk --factor 3"
command = "make -o build/prfe_eco/views.done eco-clock-check"
says    = "off release 1.0's"
needs   = ["build/prfe_eco/views/prfe.v", "build/prfe_eco/views/prfe.ss.spef", "build/prfe_eco/views/prfe.ff.spef"]

[[fault]]
name    = "eco_idle_without_gating"
build   = "cp build/prfe_eco/power/workload.nets build/prfe_eco/power/idle.nets"
command = "make eco-power POWER_SIMULATE=0"
says    = "POWER FAIL"
needs   = ["build/prfe_eco/views/prfe.v", "build/prfe_eco/views/prfe.ss.spef", "build/prfe_eco/power/workload.nets",
           "build/prfe_eco/power/idle.nets", "build/prfe_eco/power/partial.nets"]

[[fault]]
name    = "eco_full_load_busier"
build   = "python3 tests/faults/busy_nets.py build/prfe_eco/power/workload.nets --factor 1.5"
command = "make eco-power POWER_SIMULATE=0"
says    = "mW  FAIL"
needs   = ["build/prfe_eco/views/prfe.v", "build/prfe_eco/views/prfe.ss.spef", "build/prfe_eco/power/workload.nets",
           "build/prfe_eco/power/idle.nets", "build/prfe_eco/power/partial.nets"]

# The cut falls in chain 2, which holds the ECO's new registers
[[fault]]
name    = "eco_scan_chain_cut"
build   = "python3 tests/checks/scan_chains.py build/prfe_eco/final.v --out build/prfe_eco/fault_trace && python3 tests/scan/cut_link.py build/prfe_eco/final.v --chains build/prfe_eco/fault_trace/scan_chains.txt --chain 2 --out build/prfe_eco/final_cut.v && mv build/prfe_eco/final_cut.v build/prfe_eco/final.v"
command = "make eco-scan-shift"
says    = "scan chains FAIL"
needs   = ["build/prfe_eco/final.v"]

[[fault]]
name    = "eco_slvt_everywhere"
build   = "sed -i -E 's/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /' build/prfe_eco/final.v"
command = "make eco-slvt"
says    = "SLVT share FAIL"
needs   = ["build/prfe_eco/final.v"]

[[fault]]
name    = "eco_view_pin_moved"
build   = "python3 tests/views/damage_view.py lef build/prfe_eco/views/prfe.lef build/prfe_eco/views/prfe.lef --pin m_axis_tvalid"
command = "make eco-check-views"
says    = "VIEWS FAIL"
needs   = ["build/prfe_eco/views/prfe.lef", "build/prfe_eco/views/prfe.v", "build/prfe_eco/views/prfe.ss.spef",
           "build/prfe_eco/views/prfe.ff.spef"]

[[fault]]
name    = "eco_lef_pin_moved_from_release"
build   = "python3 tests/views/damage_view.py lef build/prfe_eco/views/prfe.lef build/prfe_eco/views/prfe.lef --pin m_axis_tvalid"
command = "make eco-check-lef-release"
says    = "LEF-RELEASE FAIL"
needs   = ["build/prfe_eco/views/prfe.lef"]

# REFUSED without its reset reads unknown after the power-up reset
[[fault]]
name    = "eco_refused_without_reset"
build   = "patch -p1 -s -d build/prfe_eco/src < build/prfe_eco/src/tests/faults/refused_reset.patch"
command = "make -o build/prfe_eco/src/.patched eco-reset"
says    = "RESET-X FAIL"

# REFUSED's clear decoded without address bit 2, so that a write of
# FLAGGED clears it too
[[fault]]
name    = "eco_refused_clear_without_bit_2"
build   = "patch -p1 -s -d build/prfe_eco/src < build/prfe_eco/src/tests/faults/refused_decode.patch"
command = "make -o build/prfe_eco/src/.patched eco-case"
says    = "BENCH FAIL"

# ----------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------

# The main bench's thirteenth run, as in release 1.1's configuration, on
# the patched testbench
[[extra_bench]]
top       = "prfe_tb"
files     = ["build/prfe_eco/src/tb/prfe_tb.sv"]
inc       = ["build/prfe_eco/src/tb"]
plusargs  = ["+test=preamble_echo"]
timescale = "1ns/1ps"

[[extra_bench]]
top       = "prfe_case_tb"
files     = ["build/prfe_eco/src/tests/bench/prfe_case_tb.sv"]
plusargs  = ["+case=eos_twice"]
timescale = "1ns/1ps"

# Release 1.2's case: detections at the cut hold's edges, REFUSED and
# MISSED at different counts with every counter written and read, clears
# with an event in the same cycle, a reset in mid-count and the map
[[extra_bench]]
top       = "prfe_refused_tb"
files     = ["build/prfe_eco/src/tests/bench/prfe_refused_tb.sv"]
plusargs  = ["+case=refused +cases=build/prfe_eco/src/tests/cases"]
timescale = "1ns/1ps"
