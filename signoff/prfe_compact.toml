# ----------------------------------------------------------------------
# prfe_compact.toml    Sign-off configuration of the compact derivative
# ----------------------------------------------------------------------

# Release 2.2 is release 2.1's netlist in a smaller outline, so the block's
# limits hold and the outline adds a goal of its own
include = ["signoff/prfe.limits.toml", "signoff/prfe_compact.limits.toml"]
name    = "prfe-compact"
design  = "design.json"

[files]
synth = "build/prfe_compact/synth/prfe.v"
def   = "build/prfe_compact/final.def"
gds   = "build/prfe_compact/final.gds"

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
# Views
# ----------------------------------------------------------------------

# make VARIANT=compact views-commit copies the derivative's abstract and
# models to views/compact
[[rebuilt]]
committed = "views/compact/prfe.lef"
built     = "build/prfe_compact/views/prfe.lef"

[[rebuilt]]
committed = "views/compact/prfe.*.lib"
built     = "build/prfe_compact/views/prfe.*.lib"

# ----------------------------------------------------------------------
# Faults of the project's own checks
# ----------------------------------------------------------------------

# The layout is not rebuilt for a fault: each one damages a built file
# or a setting, and make is told to take the stages as they are. Every
# fault on a net or a cell finds it on the derivative's own layout.
[[fault]]
patch   = "tests/faults/floorplan_channel.patch"
command = "make VARIANT=compact -o build/prfe_compact/floorplan.odb -o build/prfe_compact/place.odb check-floorplan"
says    = "FAIL  setting macro_channel"
needs   = ["build/prfe_compact/floorplan.odb", "build/prfe_compact/place.odb"]

# The leaf net that clocks the ADC capture register of adc_data0[0]
# reaches ungated registers alone. Its wire is short, so only a large
# factor takes its registers past the skew limit. On the derivative's
# layout (clknet_leaf_8_sclk, six registers, 413 ohm and 0.65 fF of wire)
# 600 gives 153 ps and 1200 gives 290 ps at SS. The skew rises by about
# 0.23 ps for each unit of factor, so 1000 still fails a leaf of a
# rebuilt layout that rises at a third of that rate.
[[fault]]
name    = "clock_leaf_resistance"
build   = 'net=$(python3 tests/faults/pick_clock_net.py build/prfe_compact/views/prfe.v --net leaf) && python3 tests/faults/slow_clock_net.py build/prfe_compact/views/prfe.ss.spef --net "${net}" --factor 1000'
command = "make VARIANT=compact -o build/prfe_compact/views.done clock-check"
says    = "is over 80 ps"
needs   = ["build/prfe_compact/views/prfe.v", "build/prfe_compact/views/prfe.ss.spef",
           "build/prfe_compact/views/prfe.ff.spef"]

# A slow clock root at SS delays every sclk register alike, which leaves
# the skew as it is and moves the mean clock arrival from the derivative's
# own value. The root is the net that the buffer below the sclk port
# drives (clknet_0_sclk), and a factor of 3 moves the mean at SS by
# 23 ps.
[[fault]]
name    = "clock_root_resistance"
build   = 'net=$(python3 tests/faults/pick_clock_net.py build/prfe_compact/views/prfe.v --net root) && python3 tests/faults/slow_clock_net.py build/prfe_compact/views/prfe.ss.spef --net "${net}" --factor 3'
command = "make VARIANT=compact -o build/prfe_compact/views.done clock-check"
says    = "off release 2.2's"
needs   = ["build/prfe_compact/views/prfe.v", "build/prfe_compact/views/prfe.ss.spef",
           "build/prfe_compact/views/prfe.ff.spef"]

[[fault]]
name    = "idle_without_gating"
build   = "cp build/prfe_compact/power/workload.nets build/prfe_compact/power/idle.nets"
command = "make VARIANT=compact POWER_DIR=build/prfe_compact/power POWER_SIMULATE=0 power"
says    = "POWER FAIL"
needs   = ["build/prfe_compact/views/prfe.v", "build/prfe_compact/views/prfe.ss.spef",
           "build/prfe_compact/power/workload.nets", "build/prfe_compact/power/idle.nets",
           "build/prfe_compact/power/partial.nets"]

# Every net of the full-load run switching half as often again raises the
# standard-cell power at full load over the limit. The power_full line is
# the only one in mW, and it prints FAIL only over the limit.
[[fault]]
name    = "full_load_busier"
build   = "python3 tests/faults/busy_nets.py build/prfe_compact/power/workload.nets --factor 1.5"
command = "make VARIANT=compact POWER_DIR=build/prfe_compact/power POWER_SIMULATE=0 power"
says    = "mW  FAIL"
needs   = ["build/prfe_compact/views/prfe.v", "build/prfe_compact/views/prfe.ss.spef",
           "build/prfe_compact/power/workload.nets", "build/prfe_compact/power/idle.nets",
           "build/prfe_compact/power/partial.nets"]

[[fault]]
patch   = "tests/faults/reset_tlast.patch"
command = "make VARIANT=compact CHECK_DIR=build/prfe_compact/checks reset-x"
says    = "RESET-X FAIL"

[[fault]]
name    = "scan_chain_cut"
build   = "python3 tests/checks/scan_chains.py build/prfe_compact/final.v --out build/prfe_compact/fault_trace && python3 tests/scan/cut_link.py build/prfe_compact/final.v --chains build/prfe_compact/fault_trace/scan_chains.txt --chain 3 --out build/prfe_compact/final_cut.v && mv build/prfe_compact/final_cut.v build/prfe_compact/final.v"
command = "make VARIANT=compact CHECK_DIR=build/prfe_compact/checks SCAN_NETLIST=build/prfe_compact/final.v scan-shift"
says    = "scan chains FAIL"
needs   = ["build/prfe_compact/final.v"]

# The chain check follows scan enable too: a chain flop whose enable is
# tied shifts its data input and fails the chain
[[fault]]
name    = "scan_enable_tied"
build   = "python3 tests/checks/scan_chains.py build/prfe_compact/final.v --out build/prfe_compact/fault_trace && python3 tests/scan/tie_enable.py build/prfe_compact/final.v --chains build/prfe_compact/fault_trace/scan_chains.txt --chain 3 --out build/prfe_compact/final_tied.v && mv build/prfe_compact/final_tied.v build/prfe_compact/final.v"
command = "make VARIANT=compact CHECK_DIR=build/prfe_compact/checks SCAN_NETLIST=build/prfe_compact/final.v scan-shift"
says    = "do not shift with scan_en"
needs   = ["build/prfe_compact/final.v"]

# The cluster is picked on the derivative's layout: the one whose removal
# leaves a cell farthest from a spare of some kind. The pick fails when
# no removal takes that distance over the bar.
[[fault]]
name    = "spare_cluster_removed"
build   = 'cluster=$(python3 tests/faults/pick_spare_cluster.py --def build/prfe_compact/final.def --netlist build/prfe_compact/final.v --bar 20) && sed -i "/^ *- ${cluster}_/d" build/prfe_compact/final.def'
command = "make VARIANT=compact spare-check"
says    = "over the bar of 20 um"
needs   = ["build/prfe_compact/final.def", "build/prfe_compact/final.v"]

# A revision bit folded into a constant, as synthesis would do unbidden
[[fault]]
name    = "revision_pair_folded"
build   = "python3 tests/checks/fold_revision.py build/prfe_compact/final.v --bit 3 --out build/prfe_compact/final_fold.v && mv build/prfe_compact/final_fold.v build/prfe_compact/final.v"
command = "make VARIANT=compact revision-check"
says    = "REVISION FAIL: bit 3"
needs   = ["build/prfe_compact/final.def", "build/prfe_compact/final.v"]

[[fault]]
name    = "slvt_everywhere"
build   = "sed -i -E 's/_ASAP7_75t_(R|L) /_ASAP7_75t_SL /' build/prfe_compact/final.v"
command = "python3 tests/checks/slvt_share.py build/prfe_compact/final.v --limit 32"
says    = "SLVT share FAIL"
needs   = ["build/prfe_compact/final.v"]

[[fault]]
name    = "view_pin_moved"
build   = "python3 tests/views/damage_view.py lef build/prfe_compact/views/prfe.lef build/prfe_compact/views/prfe.lef --pin m_axis_tvalid"
command = "make VARIANT=compact check-views"
says    = "VIEWS FAIL"
needs   = ["build/prfe_compact/views/prfe.lef", "build/prfe_compact/views/prfe.v",
           "build/prfe_compact/views/prfe.ss.spef", "build/prfe_compact/views/prfe.ff.spef"]

# The derivative's abstract is held to the one committed for release 2.2,
# so a moved pin fails the comparison with views/compact/prfe.lef
[[fault]]
name    = "lef_pin_moved_from_release"
build   = "python3 tests/views/damage_view.py lef build/prfe_compact/views/prfe.lef build/prfe_compact/views/prfe.lef --pin m_axis_tvalid"
command = "make VARIANT=compact check-lef-release"
says    = "LEF-RELEASE FAIL"
needs   = ["build/prfe_compact/views/prfe.lef"]

# REFUSED without its reset reads unknown after the power-up reset
[[fault]]
patch   = "tests/faults/refused_reset.patch"
command = "make VARIANT=compact CHECK_DIR=build/prfe_compact/checks refused-reset"
says    = "RESET-X FAIL"

# REFUSED's clear decoded without address bit 2, so that a write of
# FLAGGED clears it too
[[fault]]
patch   = "tests/faults/refused_decode.patch"
command = "make VARIANT=compact REFUSED_DIR=build/prfe_compact/refused refused-bench"
says    = "BENCH FAIL"

# A failing unit case that no pending row covers, and a pending row whose
# cases pass, must each fail the comparison with signoff/pending
[[fault]]
patch   = "tests/faults/pending_sine_entry.patch"
command = "make -f tests/units.mk unit-check UNIT_PARTS=sine_table REVIEW_PARTS= UNIT_DIR=build/prfe_compact/unit"
says    = "fails and no pending row covers it"

[[fault]]
name    = "pending_row_kept"
build   = "printf 'sine_table_kept  listed although it passes\\n' >> signoff/pending && printf 'sine_table_kept  sine_table/sine_table\\n' >> tests/checks/pending_cases.txt"
command = "make -f tests/units.mk unit-check UNIT_PARTS=sine_table REVIEW_PARTS= UNIT_DIR=build/prfe_compact/unit"
says    = "passes or did not run"

# ----------------------------------------------------------------------
# Benches
# ----------------------------------------------------------------------

# The bench's thirteenth run, beyond the twelve that design.json holds: a
# preamble echoed in the quantum slots, whose window energy lies between
# 2^16 and 2^17, so that the upper bits of the energy decide the peak rule
[[extra_bench]]
top       = "prfe_tb"
files     = ["tb/prfe_tb.sv"]
inc       = ["tb"]
plusargs  = ["+test=preamble_echo +period_ns=0.8"]
timescale = "1ns/1ps"

# Runs beyond the main bench's list go to a bench of their own, which drives
# and checks any traffic case folder: an eos that falls on a sample with two
# interpolants, which the gate must see to clear its cut hold, a frame
# still open at its eos, whose last step reads line entry 0, a PREAMBLE
# change by the defined procedure, a cut hold at a slot every 3 cycles and
# references 4 cycles apart across a start estimate's load, at the default
# 13 taps (the 25-tap cases run on the case bench's own builds)
[[extra_bench]]
top       = "prfe_case_tb"
files     = ["tests/bench/prfe_case_tb.sv"]
plusargs  = ["+case=eos_twice +period_ns=0.8",
             "+case=eos_locked +period_ns=0.8",
             "+case=preamble_change_13 +period_ns=0.8",
             "+case=cut_hold_13 +period_ns=0.8",
             "+case=start_load_13 +period_ns=0.8"]
timescale = "1ns/1ps"

# The REFUSED case: detections at the cut hold's edges, REFUSED and MISSED
# at different counts with every counter written and read, clears with an
# event in the same cycle, a reset in mid-count and the register map
[[extra_bench]]
top       = "prfe_refused_tb"
files     = ["tests/bench/prfe_refused_tb.sv"]
plusargs  = ["+case=refused +period_ns=0.8"]
timescale = "1ns/1ps"
