// ----------------------------------------------------------------------
// eco_miter.f    Release 1.1 and 1.2 sources of the ECO miter
// ----------------------------------------------------------------------

// The _r11 files are release 1.1's RTL from rtl/, which formal.mk copies
// and renames with the suffix _r11. The others are release 1.2's.
--top eco_miter
prfe_pkg.sv
prfe_pkg_r11.sv
clock_gate_model.sv
prfe_cdc_sync.sv
prfe_cdc_sync_r11.sv
prfe_icg.sv
prfe_icg_r11.sv
prfe_clkctl.sv
prfe_clkctl_r11.sv
prfe_regs_host.sv
prfe_regs_host_r11.sv
prfe_regs_sample.sv
prfe_regs_sample_r11.sv
prfe_regs.sv
prfe_regs_r11.sv
prfe_sync_gate.sv
prfe_sync_gate_r11.sv
eco_miter.sv
