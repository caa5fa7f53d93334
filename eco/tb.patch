# ----------------------------------------------------------------------
# tb.patch    Release 1.2 changes to the testbench: PARAMS and 0x05C
# ----------------------------------------------------------------------

--- a/tb/prfe_tb_regs.svh
+++ b/tb/prfe_tb_regs.svh
@@ -28,7 +28,7 @@
 localparam logic [11:0] REG_COEF      = 12'h100;
 
 localparam logic [31:0] ID_VALUE      = 32'h5052_4645;
-localparam logic [7:0]  VERSION_VALUE = 8'h01;
+localparam logic [7:0]  VERSION_VALUE = 8'h02;
 
 localparam int STATUS_LOCKED = 0;
 localparam int STATUS_IDLE   = 1;
--- a/tb/prfe_tb_runs.svh
+++ b/tb/prfe_tb_runs.svh
@@ -426,10 +426,10 @@
 // Register map
 // ======================================================================
 
-localparam int UNMAPPED = 12;
+localparam int UNMAPPED = 11;
 
 localparam logic [11:0] UNMAPPED_ADDR [UNMAPPED] = '{
-  12'h008, 12'h00C, 12'h038, 12'h03C, 12'h05C, 12'h060,
+  12'h008, 12'h00C, 12'h038, 12'h03C, 12'h060,
   12'h0FC, 12'h200, 12'h400, 12'h800, 12'hFFC, 12'h0A0
 };
 
