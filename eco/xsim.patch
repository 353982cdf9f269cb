diff -ruN xa/tests/xsim/dpd_top_xsim_tb.sv xb/tests/xsim/dpd_top_xsim_tb.sv
--- a/tests/xsim/dpd_top_xsim_tb.sv	2026-12-21 09:05:15.222447755 +0000
+++ b/tests/xsim/dpd_top_xsim_tb.sv	2026-12-21 09:05:15.479992329 +0000
@@ -32,6 +32,7 @@
   localparam logic [15:0] ADDRESS_SETTLE  = 16'h0020;
   localparam logic [15:0] ADDRESS_CAPTURE = 16'h0024;
   localparam logic [15:0] ADDRESS_ACTIVE0 = 16'h0050;
+  localparam logic [15:0] ADDRESS_CLIP0   = 16'h0070;
   localparam logic [15:0] ADDRESS_HISTORY = 16'hC800;
 
   localparam int STATUS_SKIP_ENERGY = 1;
@@ -507,17 +508,29 @@
     end
   endtask
 
+  // Full-scale counts, known once the engine is ready
+  task automatic read_counts();
+    logic [31:0] count;
+    logic        error;
+    for (int lane = 0; lane < 4; lane++) begin
+      read(ADDRESS_CLIP0 + 16'(4 * lane), count, error);
+      $display("XSIM CLIP%0d reads %h, response %b", lane, count, error);
+    end
+  endtask
+
   initial begin
     rst_n   = 1'b1;
     hresetn = 1'b1;
     reset_pulses();
-    read_expect(ADDRESS_ID, {16'h4450, 8'h01, 8'(BRANCHES)}, "ID");
+    read_expect(ADDRESS_ID, {16'h4450, 8'h02, 8'(BRANCHES)}, "ID");
     first_sync();
     wait_engine_ready();
     read_expect(ADDRESS_HSTATUS, 32'h0000_0003, "HSTATUS");
-    read_expect(ADDRESS_ID, {16'h4450, 8'h01, 8'(BRANCHES)}, "ID");
+    read_expect(ADDRESS_ID, {16'h4450, 8'h02, 8'(BRANCHES)}, "ID");
+    read_counts();
     first_update();
     lane_cycles(500);
+    read_counts();
     summary();
     $display("%s", failures == 0 ? "XSIM PASS" : "XSIM FAIL");
     $finish;
