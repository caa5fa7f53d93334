# ----------------------------------------------------------------------
# rtl.patch    Release 1.2 changes to the RTL: REFUSED and version 2
# ----------------------------------------------------------------------

--- a/rtl/prfe.sv
+++ b/rtl/prfe.sv
@@ -83,6 +83,7 @@
   logic locked;
   logic ev_acquired;
   logic ev_missed;
+  logic ev_refused;
   logic ev_lock_lost;
   logic ev_preamble_miss;
   logic ev_gap;
@@ -245,6 +246,7 @@
     .locked           (locked),
     .ev_acquired      (ev_acquired),
     .ev_missed        (ev_missed),
+    .ev_refused       (ev_refused),
     .ev_lock_lost     (ev_lock_lost),
     .ev_preamble_miss (ev_preamble_miss),
     .ev_gap           (ev_gap),
@@ -405,6 +407,7 @@
     .idle             (idle),
     .ev_acquired      (ev_acquired),
     .ev_missed        (ev_missed),
+    .ev_refused       (ev_refused),
     .ev_lock_lost     (ev_lock_lost),
     .ev_preamble_miss (ev_preamble_miss),
     .ev_gap           (ev_gap),
--- a/rtl/prfe_pkg.sv
+++ b/rtl/prfe_pkg.sv
@@ -21,6 +21,6 @@
 
   // Register block identity
   localparam logic [31:0] ID_VALUE      = 32'h5052_4645;
-  localparam logic [7:0]  VERSION_VALUE = 8'h01;
+  localparam logic [7:0]  VERSION_VALUE = 8'h02;
 
 endpackage
--- a/rtl/prfe_regs.sv
+++ b/rtl/prfe_regs.sv
@@ -45,6 +45,7 @@
   input  logic                   idle,
   input  logic                   ev_acquired,
   input  logic                   ev_missed,
+  input  logic                   ev_refused,
   input  logic                   ev_lock_lost,
   input  logic                   ev_preamble_miss,
   input  logic                   ev_gap,
@@ -139,6 +140,7 @@
     .idle             (idle),
     .ev_acquired      (ev_acquired),
     .ev_missed        (ev_missed),
+    .ev_refused       (ev_refused),
     .ev_lock_lost     (ev_lock_lost),
     .ev_preamble_miss (ev_preamble_miss),
     .ev_gap           (ev_gap),
--- a/rtl/prfe_regs_host.sv
+++ b/rtl/prfe_regs_host.sv
@@ -40,7 +40,7 @@
   localparam logic [9:0] WORD_CFG_LO  = 10'h004;
   localparam logic [9:0] WORD_CFG_HI  = 10'h00D;
   localparam logic [9:0] WORD_CNT_LO  = 10'h010;
-  localparam logic [9:0] WORD_CNT_HI  = 10'h016;
+  localparam logic [9:0] WORD_CNT_HI  = 10'h017;
   localparam logic [9:0] WORD_COEF_LO = 10'h040;
   localparam logic [9:0] WORD_COEF_HI = 10'h040 + 10'(RRC_TAPS - 1);
 
--- a/rtl/prfe_regs_sample.sv
+++ b/rtl/prfe_regs_sample.sv
@@ -29,6 +29,7 @@
   input  logic                   idle,
   input  logic                   ev_acquired,
   input  logic                   ev_missed,
+  input  logic                   ev_refused,
   input  logic                   ev_lock_lost,
   input  logic                   ev_preamble_miss,
   input  logic                   ev_gap,
@@ -55,7 +56,7 @@
   localparam logic [9:0] WORD_CNT_LO    = 10'h010;
   localparam logic [9:0] WORD_COEF_LO   = 10'h040;
 
-  localparam int COUNTERS = 7;
+  localparam int COUNTERS = 8;
 
   // KP = 20 and KI = 14, as the timing unit defines them. Keep this value
   // equal to the reset value in the timing unit's section.
@@ -233,11 +234,15 @@
   // ====================================================================
 
   // A write clears the counter and keeps an event of the same cycle.
-  logic [COUNTERS-1:0] events;
+  // A refused frame is also a missed one, so the gate request needs no
+  // term for REFUSED's event.
+  logic [COUNTERS-2:0] events;
+  logic [COUNTERS-1:0] counted;
   logic [31:0]         count_q [COUNTERS];
 
-  assign events = {ev_flagged, ev_symbol, ev_gap, ev_preamble_miss,
-                   ev_lock_lost, ev_missed, ev_acquired};
+  assign events  = {ev_flagged, ev_symbol, ev_gap, ev_preamble_miss,
+                    ev_lock_lost, ev_missed, ev_acquired};
+  assign counted = {ev_refused, events};
 
   for (genvar k = 0; k < COUNTERS; k++) begin : g_count
     always_ff @(posedge clk) begin
@@ -245,9 +250,9 @@
         count_q[k] <= 32'h0000_0000;
       end
       else if (count_write[k]) begin
-        count_q[k] <= 32'(events[k]);
+        count_q[k] <= 32'(counted[k]);
       end
-      else if (events[k]) begin
+      else if (counted[k]) begin
         count_q[k] <= count_q[k] + 32'd1;
       end
     end
--- a/rtl/prfe_sync.sv
+++ b/rtl/prfe_sync.sv
@@ -33,6 +33,7 @@
   output logic        locked,
   output logic        ev_acquired,
   output logic        ev_missed,
+  output logic        ev_refused,
   output logic        ev_lock_lost,
   output logic        ev_preamble_miss,
   output logic        ev_gap,
@@ -510,6 +511,7 @@
     .locked           (locked),
     .ev_acquired      (ev_acquired),
     .ev_missed        (ev_missed),
+    .ev_refused       (ev_refused),
     .ev_lock_lost     (ev_lock_lost),
     .ev_preamble_miss (ev_preamble_miss),
     .ev_gap           (ev_gap),
--- a/rtl/prfe_sync_gate.sv
+++ b/rtl/prfe_sync_gate.sv
@@ -28,6 +28,7 @@
   output logic        locked,
   output logic        ev_acquired,
   output logic        ev_missed,
+  output logic        ev_refused,
   output logic        ev_lock_lost,
   output logic        ev_preamble_miss,
   output logic        ev_gap,
@@ -64,6 +65,7 @@
   logic        detection;
   logic        acquire;
   logic        missed;
+  logic        refused;
   logic        boundary;
   logic        boundary_end;
   logic        preamble_miss;
@@ -85,6 +87,7 @@
   assign restart_ok    = step_rok && (cut_hold == 9'd0);
   assign acquire       = searching && detection && restart_ok && fwd_free;
   assign missed        = searching && detection && !(restart_ok && fwd_free) && (miss_hold == 6'd0);
+  assign refused       = missed && (cut_hold != 9'd0);
   assign boundary      = framed && (position == 13'd0);
   assign boundary_end  = boundary && !step_found && step_reach;
   assign preamble_miss = boundary && !step_found && !step_reach;
@@ -186,6 +189,7 @@
   logic [31:0] gate_symbol;
   logic        gate_acquired;
   logic        gate_missed;
+  logic        gate_refused;
   logic        gate_lock_lost;
   logic        gate_preamble_miss;
   logic        gate_gap;
@@ -197,6 +201,7 @@
       gate_quantum       <= 1'b0;
       gate_acquired      <= 1'b0;
       gate_missed        <= 1'b0;
+      gate_refused       <= 1'b0;
       gate_lock_lost     <= 1'b0;
       gate_preamble_miss <= 1'b0;
       gate_gap           <= 1'b0;
@@ -206,6 +211,7 @@
       gate_quantum       <= emit && !emit_ref;
       gate_acquired      <= acquire;
       gate_missed        <= missed;
+      gate_refused       <= refused;
       gate_lock_lost     <= lose;
       gate_preamble_miss <= preamble_miss;
       gate_gap           <= gap;
@@ -273,6 +279,7 @@
       qsym_valid       <= 1'b0;
       ev_acquired      <= 1'b0;
       ev_missed        <= 1'b0;
+      ev_refused       <= 1'b0;
       ev_lock_lost     <= 1'b0;
       ev_preamble_miss <= 1'b0;
       ev_gap           <= 1'b0;
@@ -282,6 +289,7 @@
       qsym_valid       <= gate_quantum;
       ev_acquired      <= gate_acquired;
       ev_missed        <= gate_missed;
+      ev_refused       <= gate_refused;
       ev_lock_lost     <= gate_lock_lost;
       ev_preamble_miss <= gate_preamble_miss;
       ev_gap           <= gate_gap;
@@ -300,6 +308,8 @@
     end
   end
 
+  // A refused frame is also a missed one, so its event registers need
+  // no term of their own here
   assign busy = gate_ref || gate_quantum || gate_acquired || gate_missed
              || gate_lock_lost || gate_preamble_miss || gate_gap || gate_frame_end
              || ref_valid || qsym_valid || ev_acquired || ev_missed || ev_lock_lost
