// ----------------------------------------------------------------------
// sync_line_write.f    Sync sources for the line write proof
// ----------------------------------------------------------------------

--top sync_line_write
--blackboxed-module prfe_sync_tree
--blackboxed-module prfe_sync_energy
--blackboxed-module prfe_sync_gate
prfe_pkg.sv
prfe_sync_level.sv
prfe_sync_tree.sv
prfe_sync_energy.sv
prfe_sync_gate.sv
prfe_sync.sv
sync_line_write.sv
