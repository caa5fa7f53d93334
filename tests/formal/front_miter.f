// ----------------------------------------------------------------------
// front_miter.f    Released and changed front end for the miter proof
// ----------------------------------------------------------------------

// The _r10 files are release 1.0's RTL (e302da9), which formal.mk
// extracts at run time and renames with the suffix _r10
--top front_miter
prfe_pkg.sv
prfe_pkg_r10.sv
clock_gate_model.sv
prfe_cdc_sync.sv
prfe_cdc_sync_r10.sv
prfe_icg.sv
prfe_icg_r10.sv
prfe_clkctl.sv
prfe_clkctl_r10.sv
prfe_ddc_sincos.sv
prfe_ddc_sincos_r10.sv
prfe_ddc_multiplier.sv
prfe_ddc_multiplier_r10.sv
prfe_ddc_cic.sv
prfe_ddc_cic_r10.sv
prfe_ddc.sv
prfe_ddc_r10.sv
prfe_rrc_tap.sv
prfe_rrc_tap_r10.sv
prfe_rrc.sv
prfe_rrc_r10.sv
front_miter.sv
