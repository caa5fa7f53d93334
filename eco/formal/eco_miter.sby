# ----------------------------------------------------------------------
# eco_miter.sby    Release 1.1 and 1.2 register block and frame gate
# ----------------------------------------------------------------------

[tasks]
prove
bad_shared
bad_refused
witness

[options]
prove: mode prove
prove: depth 12
bad_shared: mode bmc
bad_shared: depth 40
bad_refused: mode bmc
bad_refused: depth 40
witness: mode cover
witness: depth 40
multiclock on
timeout 600

[engines]
smtbmc yices

[script]
read_verilog -formal formal_clock.v
plugin -i slang
read_slang --ignore-assertions -f eco_miter.f
prove: read_verilog -formal -sv eco_miter_check.sv
bad_shared: read_verilog -formal -sv -D SHARED_ONLY eco_miter_check.sv
bad_refused: read_verilog -formal -sv -D CLAIMS_ONLY eco_miter_check.sv
witness: read_verilog -formal -sv -D WITNESS eco_miter_check.sv
prep -top eco_miter_check
# Register arrays become flip-flops, which the solvers handle better
# than memories
memory_map
opt -fast

[files]
eco_miter.f              eco/formal/eco_miter.f
eco_miter.sv             eco/formal/eco_miter.sv
eco_miter_check.sv       eco/formal/eco_miter_check.sv
formal_clock.v           tests/formal/formal_clock.v
clock_gate_model.sv      tests/formal/clock_gate_model.sv
prfe_pkg.sv              ${ECO_FORMAL_COPY}/prfe_pkg.sv
prfe_cdc_sync.sv         ${ECO_FORMAL_COPY}/prfe_cdc_sync.sv
prfe_icg.sv              ${ECO_FORMAL_COPY}/prfe_icg.sv
prfe_clkctl.sv           ${ECO_FORMAL_COPY}/prfe_clkctl.sv
prfe_regs_host.sv        ${ECO_FORMAL_COPY}/prfe_regs_host.sv
prfe_regs_sample.sv      ${ECO_FORMAL_COPY}/prfe_regs_sample.sv
prfe_regs.sv             ${ECO_FORMAL_COPY}/prfe_regs.sv
prfe_sync_gate.sv        ${ECO_FORMAL_COPY}/prfe_sync_gate.sv
prfe_pkg_r11.sv          ${ECO_FORMAL_COPY}/prfe_pkg_r11.sv
prfe_cdc_sync_r11.sv     ${ECO_FORMAL_COPY}/prfe_cdc_sync_r11.sv
prfe_icg_r11.sv          ${ECO_FORMAL_COPY}/prfe_icg_r11.sv
prfe_clkctl_r11.sv       ${ECO_FORMAL_COPY}/prfe_clkctl_r11.sv
prfe_regs_host_r11.sv    ${ECO_FORMAL_COPY}/prfe_regs_host_r11.sv
prfe_regs_sample_r11.sv  ${ECO_FORMAL_COPY}/prfe_regs_sample_r11.sv
prfe_regs_r11.sv         ${ECO_FORMAL_COPY}/prfe_regs_r11.sv
prfe_sync_gate_r11.sv    ${ECO_FORMAL_COPY}/prfe_sync_gate_r11.sv
