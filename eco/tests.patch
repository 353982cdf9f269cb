diff -ruN a/tests/ahb/tb_ahb_regs.sv b/tests/ahb/tb_ahb_regs.sv
--- a/tests/ahb/tb_ahb_regs.sv	2026-12-22 02:59:55.945112468 +0000
+++ b/tests/ahb/tb_ahb_regs.sv	2026-12-22 03:00:29.443139285 +0000
@@ -811,7 +811,7 @@
     logic [31:0] data;
 
     // Answers before the engine is ready
-    expect_read(16'h0000, {16'h4450, 8'h02, 8'(dpd_pkg::BRANCHES)}, "boot, ID");
+    expect_read(16'h0000, {16'h4450, 8'h03, 8'(dpd_pkg::BRANCHES)}, "boot, ID");
     ahb_read(16'h0004, outcome, data);
     check(outcome == OUTCOME_OKAY && data[1] == 1'b0, "boot, HSTATUS before ready");
     check(t_waits[0] == 0, "boot, HSTATUS without wait state");
@@ -887,7 +887,7 @@
     expect_write(16'h0004, 32'h0, OUTCOME_OKAY, "HSTATUS write");
     expect_write(16'h0050, 32'hFFFF_FFFF, OUTCOME_OKAY, "ACTIVE0 write");
     expect_read(16'h0050, 32'h0000_0001, "ACTIVE0 unchanged");
-    expect_read(16'h0000, {16'h4450, 8'h02, 8'(dpd_pkg::BRANCHES)}, "ID unchanged");
+    expect_read(16'h0000, {16'h4450, 8'h03, 8'(dpd_pkg::BRANCHES)}, "ID unchanged");
 
     // IDLE transfers and a pipelined mix
     queue_transfer(1'b0, 16'h0010, 32'h0, 3'b010, 1'b1);
diff -ruN a/tests/clip/tb_clip_flag.sv b/tests/clip/tb_clip_flag.sv
--- a/tests/clip/tb_clip_flag.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/clip/tb_clip_flag.sv	2026-12-22 03:09:42.135723472 +0000
@@ -0,0 +1,85 @@
+// ----------------------------------------------------------------------------
+// tb_clip_flag.sv : testbench for the full-scale flag of a lane output
+// ----------------------------------------------------------------------------
+module tb_clip_flag;
+
+  logic        clk_lane;
+  logic [31:0] sample;
+  logic        full_now;
+  logic        full_held;
+  logic        held_expected;
+  int          failures  = 0;
+  int          checks    = 0;
+  int          full_seen = 0;
+
+  dpd_clip_flag u_flag (
+    .clk_lane  (clk_lane),
+    .sample    (sample),
+    .full_now  (full_now),
+    .full_held (full_held)
+  );
+
+  initial begin
+    clk_lane = 1'b0;
+    forever #1 clk_lane = ~clk_lane;
+  end
+
+  function automatic logic at_full_scale(logic [15:0] part);
+    return part == 16'h7FFF || part == 16'h8001;
+  endfunction
+
+  // One sample a clk_lane cycle, driven after the falling edge
+  task automatic drive(input logic [31:0] value);
+    logic expected;
+    @(negedge clk_lane);
+    sample = value;
+    #0.1;
+    expected = at_full_scale(value[31:16]) || at_full_scale(value[15:0]);
+    checks++;
+    if (full_now !== expected) begin
+      failures++;
+      if (failures <= 20) begin
+        $display("FAIL sample %08h: full_now %b, expected %b", value, full_now, expected);
+      end
+    end
+    checks++;
+    if (full_held !== held_expected) begin
+      failures++;
+      if (failures <= 20) begin
+        $display("FAIL after sample %08h: full_held %b, expected %b", value, full_held, held_expected);
+      end
+    end
+    full_seen += int'(expected);
+    @(posedge clk_lane);
+    held_expected = expected;
+  endtask
+
+  initial begin
+    sample = '0;
+    @(posedge clk_lane);
+    held_expected = 1'b0;
+
+    // Every value of each part, the other part zero or at random
+    for (int value = 0; value < 65536; value++) begin
+      drive({16'(value), 16'h0000});
+      drive({16'h0000, 16'(value)});
+      drive({16'(value), 16'($urandom)});
+      drive({16'($urandom), 16'(value)});
+    end
+
+    // Both parts at full scale, and the old negative full scale
+    drive(32'h8001_7FFF);
+    drive(32'h7FFF_8001);
+    drive(32'h8000_8000);
+    drive(32'h8000_0000);
+    drive(32'h0000_0000);
+
+    $display("tb_clip_flag: %0d samples at full scale", full_seen);
+    $display("tb_clip_flag: %0d passed, %0d failed", checks - failures, failures);
+    if (failures != 0) begin
+      $fatal(1, "tb_clip_flag failed");
+    end
+    $finish;
+  end
+
+endmodule
diff -ruN a/tests/lane/dpd_lane_tb.sv b/tests/lane/dpd_lane_tb.sv
--- a/tests/lane/dpd_lane_tb.sv	2026-12-22 02:59:55.948134558 +0000
+++ b/tests/lane/dpd_lane_tb.sv	2026-12-22 03:09:18.494480113 +0000
@@ -142,6 +142,11 @@
     return v;
   endfunction
 
+  // The output register sends -32768 as -32767
+  function automatic longint sym16(longint v);
+    return (v == -32768) ? -32767 : v;
+  endfunction
+
   logic [31:0] sets [MAX_SETS][COEFS];
   int          set_total = 0;
 
@@ -175,7 +180,8 @@
       acc_re += 2 * ur + vr * e;
       acc_im += 2 * ui + vi * e;
     end
-    return {16'(sat16((acc_re + 16384) >>> 15)), 16'(sat16((acc_im + 16384) >>> 15))};
+    return {16'(sym16(sat16((acc_re + 16384) >>> 15))),
+            16'(sym16(sat16((acc_im + 16384) >>> 15)))};
   endfunction
 
   // ==========================================================================
@@ -298,6 +304,7 @@
   int          swap_edge       = -1;
   int          outputs_checked = 0;
   int          vectors_checked = 0;
+  int          symmetric_parts = 0;
 
   // clk_div2 view of lane_en, as the lane's port register holds it
   always @(posedge clk_div2) begin
@@ -358,6 +365,9 @@
                                                cycle, tx_out_iq, expected));
       end
       outputs_checked++;
+      check(tx_out_iq[31:16] != 16'h8000 && tx_out_iq[15:0] != 16'h8000,
+            $sformatf("edge %0d: tx_out_iq %08x has a part at -32768", cycle, tx_out_iq));
+      symmetric_parts += int'(tx_out_iq[31:16] == 16'h8001) + int'(tx_out_iq[15:0] == 16'h8001);
       if (open && vector_of_edge[from] >= 0 && tx_out_iq == expected) begin
         vectors_checked++;
       end
@@ -509,7 +519,7 @@
     int    first;
 
     if (!$value$plusargs("vectors=%s", path)) begin
-      path = "tests/cases/lane_vectors.hex";
+      path = "tests/cases/lane_vectors_eco2.hex";
     end
     read_vectors(path);
     $display("lane testbench: BRANCHES=%0d, %0d vectors, %0d sets from %s", BRANCHES,
@@ -696,7 +706,8 @@
 
     $display("lane testbench: %0d outputs, %0d vector outputs, %0d tap words checked",
              outputs_checked, vectors_checked, taps_checked);
-    if (failures == 0 && outputs_checked > 3000 && taps_checked > 1000) begin
+    $display("lane testbench: %0d output parts at -32767", symmetric_parts);
+    if (failures == 0 && outputs_checked > 3000 && taps_checked > 1000 && symmetric_parts > 100) begin
       $display("1 passed, 0 failed (%0d checks)", checks);
     end else begin
       $display("0 passed, 1 failed (%0d of %0d checks missed)", failures, checks);
diff -ruN a/tests/xsim/dpd_top_xsim_tb.sv b/tests/xsim/dpd_top_xsim_tb.sv
--- a/tests/xsim/dpd_top_xsim_tb.sv	2026-12-22 02:59:55.948952784 +0000
+++ b/tests/xsim/dpd_top_xsim_tb.sv	2026-12-22 03:00:29.449503447 +0000
@@ -522,11 +522,11 @@
     rst_n   = 1'b1;
     hresetn = 1'b1;
     reset_pulses();
-    read_expect(ADDRESS_ID, {16'h4450, 8'h02, 8'(BRANCHES)}, "ID");
+    read_expect(ADDRESS_ID, {16'h4450, 8'h03, 8'(BRANCHES)}, "ID");
     first_sync();
     wait_engine_ready();
     read_expect(ADDRESS_HSTATUS, 32'h0000_0003, "HSTATUS");
-    read_expect(ADDRESS_ID, {16'h4450, 8'h02, 8'(BRANCHES)}, "ID");
+    read_expect(ADDRESS_ID, {16'h4450, 8'h03, 8'(BRANCHES)}, "ID");
     read_counts();
     first_update();
     lane_cycles(500);
