// ----------------------------------------------------------------------
// rrc_spacing.f    Matched filter sources for the spacing proof
// ----------------------------------------------------------------------

--top prfe_rrc
-G RRC_TAPS=13
--blackboxed-module prfe_rrc_tap
prfe_pkg.sv
prfe_rrc_tap.sv
prfe_rrc.sv
