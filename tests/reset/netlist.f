// ----------------------------------------------------------------------
// netlist.f        Netlist files of the reset run
// ----------------------------------------------------------------------

${CHECK_NETLIST}
-v ${CHECK_KIT}/cells.v
-v ${CHECK_KIT}/fakeram7_256x34.v
-v ${CHECK_KIT}/fakeram7_256x32.v
-v ${CHECK_KIT}/fakeram_256x64.v
prfe_reset_tb.sv
