// ----------------------------------------------------------------------
// timing_spacing.f    Timing sources for the spacing proof
// ----------------------------------------------------------------------

--top prfe_timing
--blackboxed-module prfe_timing_interp
--blackboxed-module prfe_timing_loop
prfe_pkg.sv
prfe_timing_start.sv
prfe_timing_interp.sv
prfe_timing_loop.sv
prfe_timing.sv
