diff -ruN a/rtl/dpd_ahb_front.sv b/rtl/dpd_ahb_front.sv
--- a/rtl/dpd_ahb_front.sv	2026-12-22 02:59:55.942874178 +0000
+++ b/rtl/dpd_ahb_front.sv	2026-12-22 03:00:00.835382605 +0000
@@ -140,7 +140,7 @@
   // ==========================================================================
   // Address decode
   // ==========================================================================
-  localparam logic [31:0] ID_VALUE = {16'h4450, 8'h02, 8'(BRANCHES)};
+  localparam logic [31:0] ID_VALUE = {16'h4450, 8'h03, 8'(BRANCHES)};
 
   logic address_valid;
   logic word_access;
diff -ruN a/rtl/dpd_clip_flag.sv b/rtl/dpd_clip_flag.sv
--- a/rtl/dpd_clip_flag.sv	2026-12-22 02:59:55.943202784 +0000
+++ b/rtl/dpd_clip_flag.sv	2026-12-22 03:00:00.835059279 +0000
@@ -11,9 +11,9 @@
   logic i_full;
   logic q_full;
 
-  // -32768 and +32767 are the only parts whose bits 14:0 all differ from bit 15
-  assign i_full   = sample[30:16] == {15{~sample[31]}};
-  assign q_full   = sample[14:0] == {15{~sample[15]}};
+  // Full scale is -32767 or +32767, since the lanes never send -32768
+  assign i_full   = sample[31:16] == 16'h7FFF || sample[31:16] == 16'h8001;
+  assign q_full   = sample[15:0] == 16'h7FFF || sample[15:0] == 16'h8001;
   assign full_now = i_full || q_full;
 
   // The first sample of each clk_div2 cycle waits here for the second
diff -ruN a/rtl/dpd_lane.sv b/rtl/dpd_lane.sv
--- a/rtl/dpd_lane.sv	2026-12-22 02:59:55.943621210 +0000
+++ b/rtl/dpd_lane.sv	2026-12-22 03:00:04.157046004 +0000
@@ -193,11 +193,18 @@
     end
   end
 
+  // -32768 leaves as -32767, so that the output range is symmetric
+  logic [15:0] clamped_i;
+  logic [15:0] clamped_q;
+
+  assign clamped_i = (result[31:16] == 16'h8000) ? 16'h8001 : result[31:16];
+  assign clamped_q = (result[15:0] == 16'h8000) ? 16'h8001 : result[15:0];
+
   always_ff @(posedge clk_lane) begin
     if (!rst_lane_n) begin
       tx_out_iq <= '0;
     end else if (lane_enable && fill == FILLED) begin
-      tx_out_iq <= result;
+      tx_out_iq <= {clamped_i, clamped_q};
     end else begin
       tx_out_iq <= '0;
     end
