# ----------------------------------------------------------------------
# flagged_decode.patch    Deliberate test bug for the refused case
# ----------------------------------------------------------------------

Deliberate test bug: FLAGGED's clear is decoded without address bit 2,
so a write of REFUSED at 0x05C clears FLAGGED as well.

--- a/rtl/prfe_regs_sample.sv
+++ b/rtl/prfe_regs_sample.sv
@@ -133,7 +133,7 @@
         config_select_q[k] <= write_q && (addr_q == WORD_CTRL + 10'(k));
       end
       for (int k = 0; k < COUNTERS; k++) begin
-        count_select_q[k] <= write_q && (addr_q == WORD_CNT_LO + 10'(k));
+        count_select_q[k] <= write_q && ((k == COUNTERS - 2) ? (addr_q[9:1] == 9'((WORD_CNT_LO + 10'(k)) >> 1)) : (addr_q == WORD_CNT_LO + 10'(k)));
       end
       for (int k = 0; k < RRC_TAPS; k++) begin
         coef_select_q[k] <= write_q && (addr_q == WORD_COEF_LO + 10'(k));
