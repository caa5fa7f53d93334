# ----------------------------------------------------------------------
# refused_clear.patch    Deliberate test bug for the refused case
# ----------------------------------------------------------------------

Deliberate test bug: a write of REFUSED loses an event of its own cycle,
so REFUSED reads 0 instead of 1 after such a write.

--- a/rtl/prfe_regs_sample.sv
+++ b/rtl/prfe_regs_sample.sv
@@ -250,7 +250,7 @@
         count_q[k] <= 32'h0000_0000;
       end
       else if (count_write[k]) begin
-        count_q[k] <= 32'(counted[k]);
+        count_q[k] <= (k == COUNTERS - 1) ? 32'h0000_0000 : 32'(counted[k]);
       end
       else if (counted[k]) begin
         count_q[k] <= count_q[k] + 32'd1;
