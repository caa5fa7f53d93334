# ----------------------------------------------------------------------
# tests.patch    Release 1.2 changes to the unit and reset benches
# ----------------------------------------------------------------------

--- a/tests/reset/prfe_reset_tb.sv
+++ b/tests/reset/prfe_reset_tb.sv
@@ -17,6 +17,7 @@
   localparam real HCLK_PERIOD_NS = 2.5;
 
   localparam logic [11:0] STATUS_ADDR   = 12'h034;
+  localparam logic [11:0] REFUSED_ADDR  = 12'h05C;
   localparam logic [1:0]  HTRANS_IDLE   = 2'b00;
   localparam logic [1:0]  HTRANS_NONSEQ = 2'b10;
   localparam logic [2:0]  HSIZE_WORD    = 3'b010;
@@ -179,15 +180,13 @@
   end
 
   // ====================================================================
-  // STATUS read
+  // Register reads
   // ====================================================================
 
-  initial begin
+  task automatic read_after_reset(input logic [11:0] address, input string name,
+                                  output logic [31:0] data);
     int waits;
 
-    wait (watch_bus && watch_stream);
-    repeat (READ_DELAY) @(negedge hclk);
-
     // Address phase, once the bus is ready
     waits = 0;
     while (ahb_hreadyout !== 1'b1 && waits <= WAIT_LIMIT) begin
@@ -195,11 +194,11 @@
       waits++;
     end
     if (ahb_hreadyout !== 1'b1) begin
-      problem($sformatf("bus not ready for the STATUS read after %0d cycles", waits));
+      problem($sformatf("bus not ready for the %s read after %0d cycles", name, waits));
     end
     ahb_hsel   = 1'b1;
     ahb_htrans = HTRANS_NONSEQ;
-    ahb_haddr  = STATUS_ADDR;
+    ahb_haddr  = address;
     ahb_hwrite = 1'b0;
     ahb_hsize  = HSIZE_WORD;
 
@@ -214,18 +213,33 @@
       waits++;
     end
 
+    data = ahb_hrdata;
     if (ahb_hreadyout !== 1'b1) begin
-      problem($sformatf("STATUS read not ended after %0d wait states (ahb_hreadyout %b)",
-                        waits, ahb_hreadyout));
+      problem($sformatf("%s read not ended after %0d wait states (ahb_hreadyout %b)",
+                        name, waits, ahb_hreadyout));
     end
     else if (ahb_hresp !== 1'b0) begin
-      problem($sformatf("STATUS read ended with ahb_hresp %b", ahb_hresp));
+      problem($sformatf("%s read ended with ahb_hresp %b", name, ahb_hresp));
     end
     else if ($isunknown(ahb_hrdata)) begin
-      problem($sformatf("STATUS read returned unknown bits: ahb_hrdata %b", ahb_hrdata));
+      problem($sformatf("%s read returned unknown bits: ahb_hrdata %b", name, ahb_hrdata));
     end
     else begin
-      $display("STATUS read 0x%08h after %0d wait states", ahb_hrdata, waits);
+      $display("%s read 0x%08h after %0d wait states", name, ahb_hrdata, waits);
+    end
+    @(negedge hclk);
+  endtask
+
+  // STATUS, and REFUSED, which must read a known 0
+  initial begin
+    logic [31:0] data;
+
+    wait (watch_bus && watch_stream);
+    repeat (READ_DELAY) @(negedge hclk);
+    read_after_reset(STATUS_ADDR, "STATUS", data);
+    read_after_reset(REFUSED_ADDR, "REFUSED", data);
+    if (data !== 32'h0 && !$isunknown(data)) begin
+      problem($sformatf("REFUSED reads 0x%08h after reset", data));
     end
 
     repeat (WATCH_CYCLES) @(negedge sclk);
--- a/tests/unit/regs/tb_regs.sv
+++ b/tests/unit/regs/tb_regs.sv
@@ -101,7 +101,7 @@
   logic [RRC_TAPS*16-1:0] cfg_coef;
 
   logic       locked;
-  logic [6:0] events;
+  logic [7:0] events;
 
   prfe_clkctl u_clkctl (
     .sclk        (sclk),
@@ -169,6 +169,7 @@
     .ev_gap           (events[4]),
     .ev_symbol        (events[5]),
     .ev_flagged       (events[6]),
+    .ev_refused       (events[7]),
     .busy             (busy_regs)
   );
 
@@ -218,6 +219,7 @@
     add_reg("GAPS",      'h14, 32'h0000_0000, 32'h0000_0000, 1);
     add_reg("SYMBOLS",   'h15, 32'h0000_0000, 32'h0000_0000, 1);
     add_reg("FLAGGED",   'h16, 32'h0000_0000, 32'h0000_0000, 1);
+    add_reg("REFUSED",   'h17, 32'h0000_0000, 32'h0000_0000, 1);
     for (int k = 0; k < RRC_TAPS; k++) begin
       add_reg($sformatf("COEF%0d", k), 'h40 + k, 32'h0000_0000, 32'h0000_FFFF, 0);
     end
@@ -430,19 +432,19 @@
 
   // Each source fires with a probability of rate/256 per sclk cycle
   int          event_rate = 0;
-  int          event_count [7];
+  int          event_count [8];
   bit          event_on_capture = 1'b0;
   int          event_offset = 0;
   logic [9:0]  event_word;
-  logic [6:0]  event_pulse = '0;
+  logic [7:0]  event_pulse = '0;
 
   // Directed events are placed around the clearing write: offset 0 is
   // the cycle before it, 1 the cycle in which it executes, 2 the one after.
   always @(posedge sclk) begin
-    logic [6:0] next;
+    logic [7:0] next;
     bit         hit;
     next = '0;
-    for (int k = 0; k < 7; k++) begin
+    for (int k = 0; k < 8; k++) begin
       if (event_rate > 0 && ($urandom() % 256) < event_rate) begin
         next[k] = 1'b1;
       end
@@ -458,11 +460,15 @@
       end
     end
     next = next | event_pulse;
+
+    // A refused frame is also a missed one, as the frame gate reports it,
+    // and the register block's clock request counts on that
+    next[1] = next[1] || next[7];
     if (srst_s) begin
       next = '0;
     end
     events <= next;
-    for (int k = 0; k < 7; k++) begin
+    for (int k = 0; k < 8; k++) begin
       if (next[k]) begin
         event_count[k]++;
       end
@@ -571,7 +577,7 @@
   endtask
 
   task automatic test_errors();
-    int unmapped [] = '{'h008, 'h00C, 'h038, 'h03C, 'h05C, 'h0FC,
+    int unmapped [] = '{'h008, 'h00C, 'h038, 'h03C, 'h060, 'h0FC,
                         'h100 + 4 * RRC_TAPS, 'h1FC, 'h800, 'hFFC};
     foreach (unmapped[i]) begin
       expect_error(mk(0, unmapped[i]), $sformatf("read unmapped 0x%03x", unmapped[i]));
@@ -691,20 +697,20 @@
         write_ok(int'(regs[i].word) * 4, $urandom());
       end
     end
-    for (int k = 0; k < 7; k++) begin
+    for (int k = 0; k < 8; k++) begin
       event_count[k] = 0;
     end
     event_rate = 96;
     repeat (3000) @(posedge sclk);
     events_quiet();
-    for (int k = 0; k < 7; k++) begin
+    for (int k = 0; k < 8; k++) begin
       read_expect(('h10 + k) * 4, event_count[k], $sformatf("counter %0d after events", k));
     end
 
     // Reads while events arrive: never below the last read, never above the source
     event_rate = 128;
     for (int n = 0; n < 20; n++) begin
-      int k = $urandom_range(6, 0);
+      int k = $urandom_range(7, 0);
       int lowest = event_count[k];
       ahb_read(('h10 + k) * 4, r);
       checks++;
@@ -716,7 +722,7 @@
     events_quiet();
 
     // Clearing write against an event before, in and after the clearing cycle
-    for (int k = 0; k < 7; k++) begin
+    for (int k = 0; k < 8; k++) begin
       for (int offset = 0; offset < 3; offset++) begin
         int want;
         write_ok(('h10 + k) * 4, 0);
@@ -740,10 +746,10 @@
     event_count[5] = 0;
     event_rate = 0;
     repeat (3) begin
-      event_pulse = 7'b010_0000;
+      event_pulse = 8'b0010_0000;
       @(posedge sclk);
       #(SKEW);
-      event_pulse = 7'b000_0000;
+      event_pulse = 8'b0000_0000;
       @(posedge sclk);
       #(SKEW);
     end
