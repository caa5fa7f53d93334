# ----------------------------------------------------------------------
# refused_late.patch    Deliberate test bug for the refused case
# ----------------------------------------------------------------------

Deliberate test bug: the refused event samples the cut hold one cycle
after the detection, when a hold of 1 has already counted down to 0.

--- a/rtl/prfe_sync_gate.sv
+++ b/rtl/prfe_sync_gate.sv
@@ -289,7 +289,7 @@
       qsym_valid       <= gate_quantum;
       ev_acquired      <= gate_acquired;
       ev_missed        <= gate_missed;
-      ev_refused       <= gate_refused;
+      ev_refused       <= gate_missed && (cut_hold != 9'd0);
       ev_lock_lost     <= gate_lock_lost;
       ev_preamble_miss <= gate_preamble_miss;
       ev_gap           <= gate_gap;
