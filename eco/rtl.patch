diff -ruN a/rtl/dpd_ahb_front.sv b/rtl/dpd_ahb_front.sv
--- a/rtl/dpd_ahb_front.sv	2026-12-21 09:00:48.204967799 +0000
+++ b/rtl/dpd_ahb_front.sv	2026-12-21 09:00:55.691076521 +0000
@@ -140,7 +140,7 @@
   // ==========================================================================
   // Address decode
   // ==========================================================================
-  localparam logic [31:0] ID_VALUE = {16'h4450, 8'h01, 8'(BRANCHES)};
+  localparam logic [31:0] ID_VALUE = {16'h4450, 8'h02, 8'(BRANCHES)};
 
   logic address_valid;
   logic word_access;
diff -ruN a/rtl/dpd_ahb_regs.sv b/rtl/dpd_ahb_regs.sv
--- a/rtl/dpd_ahb_regs.sv	2026-12-21 09:00:48.205127732 +0000
+++ b/rtl/dpd_ahb_regs.sv	2026-12-21 09:00:55.690882714 +0000
@@ -67,6 +67,10 @@
   input  logic        ev_turn_done,
   input  logic        ev_load_done,
 
+  // Full-scale flags of the lane outputs
+  input  logic [3:0]  clip_full_held,
+  input  logic [3:0]  clip_full_now,
+
   // Memory window master
   input  logic        engine_owns,
   output logic        mem_req,
@@ -166,6 +170,8 @@
     .solve_iterations  (solve_iterations),
     .events            ({ev_load_done, ev_turn_done, ev_early_stop, ev_timeout,
                          ev_skip_step, ev_skip_energy, ev_sync_err}),
+    .clip_full_held    (clip_full_held),
+    .clip_full_now     (clip_full_now),
     .engine_owns       (engine_owns),
     .mem_req           (mem_req),
     .mem_write         (mem_write),
diff -ruN a/rtl/dpd_clip_count.sv b/rtl/dpd_clip_count.sv
--- a/rtl/dpd_clip_count.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/dpd_clip_count.sv	2026-12-21 09:00:48.222428288 +0000
@@ -0,0 +1,32 @@
+// ----------------------------------------------------------------------------
+// dpd_clip_count.sv : saturating full-scale sample count
+// ----------------------------------------------------------------------------
+module dpd_clip_count (
+  input  logic        clk_div2,
+  input  logic        rst_div2_n,
+  input  logic        clear,
+  input  logic        full_held,
+  input  logic        full_now,
+  output logic [15:0] count
+);
+
+  logic [1:0]  step;
+  logic [16:0] sum;
+
+  assign step = {1'b0, full_held} + {1'b0, full_now};
+  assign sum  = {1'b0, count} + {15'd0, step};
+
+  // A clear keeps the two samples of its own cycle
+  always_ff @(posedge clk_div2) begin
+    if (!rst_div2_n) begin
+      count <= 16'd0;
+    end else if (clear) begin
+      count <= {14'd0, step};
+    end else if (sum[16]) begin
+      count <= 16'hFFFF;
+    end else begin
+      count <= sum[15:0];
+    end
+  end
+
+endmodule
diff -ruN a/rtl/dpd_clip_flag.sv b/rtl/dpd_clip_flag.sv
--- a/rtl/dpd_clip_flag.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/dpd_clip_flag.sv	2026-12-21 09:00:48.218623743 +0000
@@ -0,0 +1,24 @@
+// ----------------------------------------------------------------------------
+// dpd_clip_flag.sv : full-scale flag of one lane output
+// ----------------------------------------------------------------------------
+module dpd_clip_flag (
+  input  logic        clk_lane,
+  input  logic [31:0] sample,
+  output logic        full_now,
+  output logic        full_held
+);
+
+  logic i_full;
+  logic q_full;
+
+  // -32768 and +32767 are the only parts whose bits 14:0 all differ from bit 15
+  assign i_full   = sample[30:16] == {15{~sample[31]}};
+  assign q_full   = sample[14:0] == {15{~sample[15]}};
+  assign full_now = i_full || q_full;
+
+  // The first sample of each clk_div2 cycle waits here for the second
+  always_ff @(posedge clk_lane) begin
+    full_held <= full_now;
+  end
+
+endmodule
diff -ruN a/rtl/dpd_regs.sv b/rtl/dpd_regs.sv
--- a/rtl/dpd_regs.sv	2026-12-21 09:00:48.207161116 +0000
+++ b/rtl/dpd_regs.sv	2026-12-21 09:00:55.690543012 +0000
@@ -52,6 +52,10 @@
   input  logic [3:0]  solve_iterations,
   input  logic [6:0]  events,
 
+  // Full-scale flags of the lane outputs
+  input  logic [3:0]  clip_full_held,
+  input  logic [3:0]  clip_full_now,
+
   // Memory window master
   input  logic        engine_owns,
   output logic        mem_req,
@@ -88,6 +92,10 @@
   localparam logic [4:0] ENERGY_Z       = 5'd24;
   localparam logic [4:0] ENERGY_O       = 5'd25;
   localparam logic [4:0] SOLVE_INFO     = 5'd26;
+  localparam logic [4:0] CLIP0          = 5'd28;
+  localparam logic [4:0] CLIP1          = 5'd29;
+  localparam logic [4:0] CLIP2          = 5'd30;
+  localparam logic [4:0] CLIP3          = 5'd31;
 
   // ==========================================================================
   // Handshake end
@@ -166,8 +174,9 @@
     case (index)
       CTRL, STATUS, IRQ_EN, SETTLE, CAPTURE, OBS_GAIN, SOLVE, RES_FLOOR, CURV_FLOOR,
       ENERGY_FLOOR_Z, ENERGY_FLOOR_O, STEP_BOUND, TIMEOUT, LOAD, ACTIVE0, ACTIVE1,
-      ACTIVE2, ACTIVE3, ENERGY_Z, ENERGY_O, SOLVE_INFO: mapped = 1'b1;
-      default:                                          mapped = 1'b0;
+      ACTIVE2, ACTIVE3, ENERGY_Z, ENERGY_O, SOLVE_INFO, CLIP0, CLIP1, CLIP2,
+      CLIP3:   mapped = 1'b1;
+      default: mapped = 1'b0;
     endcase
   end
 
@@ -383,6 +392,22 @@
   end
 
   // ==========================================================================
+  // Full-scale counts
+  // ==========================================================================
+  logic [15:0] clip_count [4];
+
+  for (genvar lane = 0; lane < 4; lane++) begin : g_clip
+    dpd_clip_count u_count (
+      .clk_div2   (clk_div2),
+      .rst_div2_n (rst_div2_n),
+      .clear      (register_write && index == CLIP0 + 5'(lane)),
+      .full_held  (clip_full_held[lane]),
+      .full_now   (clip_full_now[lane]),
+      .count      (clip_count[lane])
+    );
+  end
+
+  // ==========================================================================
   // Read data
   // ==========================================================================
   always_comb begin
@@ -408,6 +433,10 @@
       ENERGY_Z:       register_rdata = energy_z;
       ENERGY_O:       register_rdata = energy_o;
       SOLVE_INFO:     register_rdata = {28'd0, solve_iterations};
+      CLIP0:          register_rdata = {16'd0, clip_count[0]};
+      CLIP1:          register_rdata = {16'd0, clip_count[1]};
+      CLIP2:          register_rdata = {16'd0, clip_count[2]};
+      CLIP3:          register_rdata = {16'd0, clip_count[3]};
       default:        register_rdata = 32'd0;
     endcase
   end
diff -ruN a/rtl/dpd_top.sv b/rtl/dpd_top.sv
--- a/rtl/dpd_top.sv	2026-12-21 09:00:48.207750136 +0000
+++ b/rtl/dpd_top.sv	2026-12-21 09:00:55.691490677 +0000
@@ -208,6 +208,17 @@
     .scan_out    (scan_out[23:18])
   );
 
+  // ==========================================================================
+  // Full-scale flags of the lane outputs
+  // ==========================================================================
+  logic [3:0] clip_full_held;
+  logic [3:0] clip_full_now;
+
+  dpd_clip_flag u_clip_flag0 (.clk_lane(clk_lane_root), .sample(tx_out0_iq), .full_now(clip_full_now[0]), .full_held(clip_full_held[0]));
+  dpd_clip_flag u_clip_flag1 (.clk_lane(clk_lane_root), .sample(tx_out1_iq), .full_now(clip_full_now[1]), .full_held(clip_full_held[1]));
+  dpd_clip_flag u_clip_flag2 (.clk_lane(clk_lane_root), .sample(tx_out2_iq), .full_now(clip_full_now[2]), .full_held(clip_full_held[2]));
+  dpd_clip_flag u_clip_flag3 (.clk_lane(clk_lane_root), .sample(tx_out3_iq), .full_now(clip_full_now[3]), .full_held(clip_full_held[3]));
+
   // Top chains, tied off until the chains are stitched after placement
   assign scan_out[31:24] = 8'h00;
 
@@ -326,6 +337,8 @@
     .ev_early_stop     (ev_early_stop),
     .ev_turn_done      (ev_turn_done),
     .ev_load_done      (ev_load_done),
+    .clip_full_held    (clip_full_held),
+    .clip_full_now     (clip_full_now),
     .engine_owns       (engine_owns),
     .mem_req           (mem_req),
     .mem_write         (mem_write),
