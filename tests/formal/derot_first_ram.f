// ----------------------------------------------------------------------
// derot_first_ram.f    Phase and derot sources for the first_ram proof
// ----------------------------------------------------------------------

--top derot_first_ram
--blackboxed-module prfe_phase_cordic
--blackboxed-module prfe_phase_gain
prfe_pkg.sv
sram_macros.sv
clock_gate_model.sv
prfe_cdc_sync.sv
prfe_icg.sv
prfe_clkctl.sv
prfe_phase_cordic.sv
prfe_phase_gain.sv
prfe_phase_backward.sv
prfe_sram_256x32.sv
prfe_sram_256x34.sv
prfe_phase.sv
prfe_derot.sv
derot_first_ram.sv
