# ----------------------------------------------------------------------
# refused_reset.patch    Deliberate test bug for the reset run
# ----------------------------------------------------------------------

Deliberate test bug: REFUSED's count is left out of the reset, so it
reads unknown after reset until it is written.

--- a/rtl/prfe_regs_sample.sv
+++ b/rtl/prfe_regs_sample.sv
@@ -246,7 +246,7 @@
 
   for (genvar k = 0; k < COUNTERS; k++) begin : g_count
     always_ff @(posedge clk) begin
-      if (rst) begin
+      if (rst && k != COUNTERS - 1) begin
         count_q[k] <= 32'h0000_0000;
       end
       else if (count_write[k]) begin
