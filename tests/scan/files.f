// ----------------------------------------------------------------------
// files.f          Files of the scan shift run
// ----------------------------------------------------------------------

${CHECK_NETLIST}
-v ${CHECK_KIT}/cells.v
-v ${CHECK_KIT}/fakeram7_256x34.v
-v ${CHECK_KIT}/fakeram7_256x32.v
-v ${CHECK_KIT}/fakeram_256x64.v
+incdir+${CHECK_CHAINS}
prfe_scan_tb.sv
