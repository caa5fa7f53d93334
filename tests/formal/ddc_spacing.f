// ----------------------------------------------------------------------
// ddc_spacing.f    Down-converter sources for the spacing proof
// ----------------------------------------------------------------------

--top prfe_ddc
--blackboxed-module prfe_ddc_sincos
--blackboxed-module prfe_ddc_multiplier
--blackboxed-module prfe_ddc_cic
prfe_pkg.sv
prfe_ddc_sincos.sv
prfe_ddc_multiplier.sv
prfe_ddc_cic.sv
prfe_ddc.sv
