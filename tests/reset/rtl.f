// ----------------------------------------------------------------------
// rtl.f            RTL files of the reset run
// ----------------------------------------------------------------------

../../rtl/prfe_pkg.sv
-y ../../rtl
+libext+.sv
-v ${CHECK_KIT}/cells.v
-v ${CHECK_KIT}/fakeram7_256x34.v
-v ${CHECK_KIT}/fakeram7_256x32.v
-v ${CHECK_KIT}/fakeram_256x64.v
prfe_reset_tb.sv
