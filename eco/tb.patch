diff -ruN a/tb/dpd_tb_amp.sv b/tb/dpd_tb_amp.sv
--- a/tb/dpd_tb_amp.sv	2026-12-22 03:00:40.760963555 +0000
+++ b/tb/dpd_tb_amp.sv	2026-12-22 03:00:51.035367848 +0000
@@ -202,7 +202,7 @@
   endfunction
 
   function automatic bit is_full(logic [31:0] word);
-    return word[31:16] == 16'h7FFF || word[31:16] == 16'h8000 || word[15:0] == 16'h7FFF || word[15:0] == 16'h8000;
+    return word[31:16] == 16'h7FFF || word[31:16] == 16'h8001 || word[15:0] == 16'h7FFF || word[15:0] == 16'h8001;
   endfunction
 
   // full-scale outputs y(t) of a lane for first <= t <= last
diff -ruN a/tb/dpd_tb_pkg.sv b/tb/dpd_tb_pkg.sv
--- a/tb/dpd_tb_pkg.sv	2026-12-22 03:00:40.761002197 +0000
+++ b/tb/dpd_tb_pkg.sv	2026-12-22 03:00:51.034704814 +0000
@@ -82,6 +82,13 @@
     return value;
   endfunction
 
+  // A lane output part never leaves at -32768, which goes out as -32767.
+  function automatic longint symmetric16(longint value);
+    if (value < -32767)
+      return -32767;
+    return sat16(value);
+  endfunction
+
   function automatic longint part_re(logic [31:0] word);
     return longint'(signed'(word[31:16]));
   endfunction
@@ -209,6 +216,8 @@
     longint       checked;
     longint       mismatches;
     longint       unjudged;
+    longint       negative_full;
+    longint       forbidden;
     longint       window_start;
     longint       window_end;
     longint       window_checked;
@@ -238,6 +247,8 @@
       checked         = 0;
       mismatches      = 0;
       unjudged        = 0;
+      negative_full   = 0;
+      forbidden       = 0;
       window_start    = -1;
       window_end      = -1;
       window_checked  = 0;
@@ -288,7 +299,7 @@
         acc_re += 2 * ur + vr * e;
         acc_im += 2 * ui + vi * e;
       end
-      return pack(sat16(round15(acc_re)), sat16(round15(acc_im)));
+      return pack(symmetric16(round15(acc_re)), symmetric16(round15(acc_im)));
     endfunction
 
     function automatic logic [31:0] predict(longint index, longint swap_at);
@@ -368,6 +379,17 @@
       if (hypotheses.size() > 64)
         hypotheses = {hypotheses[0:1], hypotheses[hypotheses.size()-32:hypotheses.size()-1]};
 
+      // -32768 in either part, whatever the reference says
+      if (item.rule != RULE_ANY) begin
+        if (item.value[31:16] == 16'h8001 || item.value[15:0] == 16'h8001)
+          negative_full++;
+        if (item.value[31:16] == 16'h8000 || item.value[15:0] == 16'h8000) begin
+          forbidden++;
+          fail($sformatf("lane %0d sample %0d (%0.3f ns): %08h has a part at -32768", lane, item.index, item.stamp,
+                         item.value));
+        end
+      end
+
       case (item.rule)
         RULE_ANY: begin
           unjudged++;
diff -ruN a/tb/dpd_tb_radio.sv b/tb/dpd_tb_radio.sv
--- a/tb/dpd_tb_radio.sv	2026-12-22 03:00:40.761046761 +0000
+++ b/tb/dpd_tb_radio.sv	2026-12-22 03:00:51.035695863 +0000
@@ -57,6 +57,9 @@
   int          full_step     [LANES];
   bit          full_near     [LANES];
 
+  // single words placed by edge, ahead of every other source
+  logic [31:0] placed_words  [LANES][longint];
+
   // ==========================================================================
   // Observation of the stream
   // ==========================================================================
@@ -172,14 +175,20 @@
   // one step inside full scale in both parts
   function automatic logic [31:0] near_word(longint index);
     case (index % 4)
-      0:       return pack(32766, -32767);
-      1:       return pack(-32767, 32766);
+      0:       return pack(32766, -32766);
+      1:       return pack(-32766, 32766);
       2:       return pack(32766, 32766);
-      default: return pack(-32767, -32767);
+      default: return pack(-32766, -32766);
     endcase
   endfunction
 
   function automatic logic [31:0] placed_sample(int lane, longint index, logic [31:0] sample);
+    logic [31:0] word;
+    if (placed_words[lane].exists(index)) begin
+      word = placed_words[lane][index];
+      placed_words[lane].delete(index);
+      return word;
+    end
     if (full_from[lane] < 0 || index < full_from[lane] || index >= full_to[lane])
       return sample;
     if ((index - full_from[lane]) % full_step[lane] == 0)
@@ -196,6 +205,10 @@
     full_near[lane] = near;
   endfunction
 
+  function automatic void place_word(int lane, longint index, logic [31:0] word);
+    placed_words[lane][index] = word;
+  endfunction
+
   function automatic bit frame_at(longint index);
     if (index >= frame_dense_from && index < frame_dense_to)
       return 1;
diff -ruN a/tb/dpd_top_tb.sv b/tb/dpd_top_tb.sv
--- a/tb/dpd_top_tb.sv	2026-12-22 03:00:40.761088880 +0000
+++ b/tb/dpd_top_tb.sv	2026-12-22 03:14:57.055173951 +0000
@@ -475,6 +475,102 @@
     endfunction
 
     // ==========================================================================
+    // Placed words and their outputs
+    // ==========================================================================
+    function automatic void place_words(int lane, longint first, logic [31:0] words [$]);
+      foreach (words[k])
+        u_radio.place_word(lane, first + k, words[k]);
+    endfunction
+
+    // the outputs of the inputs registered from edge first on
+    function automatic void expect_outputs(int lane, longint first, logic [31:0] expected [$], string what);
+      logic [31:0] actual;
+      foreach (expected[k]) begin
+        actual = u_amp.output_at(lane, first + k + LATENCY - 1);
+        check(actual == expected[k], $sformatf("%s: lane %0d input %0d: expected %08h, actual %08h", what, lane,
+                                               first + k, expected[k], actual));
+      end
+    endfunction
+
+    // Parts at and next to both full scales, each in I and in Q, with a quiet other part
+    function automatic void edge_words(int lane, output logic [31:0] words [$]);
+      longint codes [$];
+      longint other;
+      codes = {-32768, -32767, -32766, 32767, 32766, 0};
+      for (int k = 1; k < 15; k++)
+        codes.push_back(-32768 + (longint'(1) << k));
+      words = {};
+      foreach (codes[k]) begin
+        other = 1000 * (lane + 1) - 317 * k;
+        words.push_back(pack(codes[k], other));
+        words.push_back(pack(other, codes[k]));
+      end
+      words.push_back(pack(-32768, -32768));
+      words.push_back(pack(-32768, 32767));
+      words.push_back(pack(32767, -32768));
+      words.push_back(pack(-32768, 0));
+      words.push_back(pack(0, -32768));
+      words.push_back(32'h0);
+    endfunction
+
+    // The identity set passes every part, but -32768 leaves as -32767.
+    function automatic logic [31:0] through_identity(logic [31:0] word);
+      logic [15:0] re;
+      logic [15:0] im;
+      re = (word[31:16] == 16'h8000) ? 16'h8001 : word[31:16];
+      im = (word[15:0] == 16'h8000) ? 16'h8001 : word[15:0];
+      return {re, im};
+    endfunction
+
+    // an input part at -32768, -32767 or +32767 leaves the identity set at full scale
+    function automatic bit full_through_identity(logic [31:0] word);
+      return word[31:16] == 16'h8000 || word[31:16] == 16'h8001 || word[31:16] == 16'h7FFF ||
+             word[15:0] == 16'h8000 || word[15:0] == 16'h8001 || word[15:0] == 16'h7FFF;
+    endfunction
+
+    task automatic expect_identity(input int lane, input longint first, input logic [31:0] words [$],
+                                   input string what, output int full);
+      logic [31:0] expected [$];
+      full = 0;
+      foreach (words[k]) begin
+        expected.push_back(through_identity(words[k]));
+        full += int'(full_through_identity(words[k]));
+      end
+      expect_outputs(lane, first, expected, what);
+    endtask
+
+    function automatic void identity_stream(int lane, output logic [31:0] words [$]);
+      edge_words(lane, words);
+      for (int k = 0; k < 50; k++)
+        words.push_back((k % 2 == 0) ? pack(-32768, 1500 * lane - 3 * k) : pack(20 * k - 999, -32768));
+    endfunction
+
+    // c[0][0] = 1 + 0.5j gives I = round15(2^15 x_r - 2^14 x_i) and Q = round15(2^14 x_r + 2^15 x_i),
+    // so the other part moves each sum by half an output LSB across -32768 and +32767.
+    function automatic cset_t skew_set();
+      return make_set(pack(16384, 8192), 0, 0, 0, 0, 0);
+    endfunction
+
+    // I then Q: the lowest sum that rounds to -32768, -32768 exactly, -32767 reached by the sum,
+    // the highest sum below -32768 and one far below, the same from an input of -32767, one step
+    // inside, +32767 exactly, above it and reached
+    function automatic void skew_words(output logic [31:0] words [$], output logic [31:0] outputs [$],
+                                       output int full);
+      words   = {pack(-32768, 1), pack(-32768, 0), pack(-32768, -1), pack(-32768, 2), pack(-32768, 32767),
+                 pack(-32767, 3), pack(-32767, 4), pack(-32766, 1), pack(32767, 0), pack(32767, -1),
+                 pack(32766, -1), pack(0, -32768), pack(-1, -32768), pack(1, -32768), pack(-2, -32768),
+                 pack(-32768, -32768), pack(-3, -32767), pack(-4, -32767), pack(0, -32766), pack(0, 32767),
+                 pack(1, 32767), pack(-1, 32767)};
+      outputs = {pack(-32767, -16383), pack(-32767, -16384), pack(-32767, -16385), pack(-32767, -16382),
+                 pack(-32767, 16383), pack(-32767, -16380), pack(-32767, -16379), pack(-32766, -16382),
+                 pack(32767, 16384), pack(32767, 16383), pack(32767, 16382), pack(16384, -32767),
+                 pack(16383, -32767), pack(16385, -32767), pack(16382, -32767), pack(-16384, -32767),
+                 pack(16381, -32767), pack(16380, -32767), pack(16383, -32766), pack(-16383, 32767),
+                 pack(-16382, 32767), pack(-16384, 32767)};
+      full    = 20;
+    endfunction
+
+    // ==========================================================================
     // Memory windows
     // ==========================================================================
     task automatic mem_write(input logic [15:0] base, input int word, input logic [63:0] value);
@@ -726,7 +822,7 @@
       logic [31:0] id;
       rd(A_ID, id);
       check(id[31:16] == 16'h4450, $sformatf("ID.DEVICE expected 4450, actual %04h", id[31:16]));
-      check(id[15:8] == 8'h02, $sformatf("ID.VERSION expected 02, actual %02h", id[15:8]));
+      check(id[15:8] == 8'h03, $sformatf("ID.VERSION expected 03, actual %02h", id[15:8]));
       check(id[7:0] == 2 || id[7:0] == 3, $sformatf("ID.BRANCHES expected 2 or 3, actual %0d", id[7:0]));
       branches = (id[7:0] == 3) ? 3 : 2;
       coefs    = 2 * branches;
@@ -757,6 +853,8 @@
     // ==========================================================================
     // Capture alignment: z[j] = y(S + 2j - 2 - P), obs[j] registered at S + 2*OFFSET + 2j
     // ==========================================================================
+    int capture_clamped;
+
     task automatic check_capture(input int lane, input int length, input int offset, input int phase,
                                  output longint start);
       int          count;
@@ -783,6 +881,10 @@
         rd(W_CAP_OBS + 16'(4 * picks[k]), data);
         obs_word.push_back(data);
       end
+      capture_clamped = 0;
+      foreach (lane_word[k])
+        if (lane_word[k][31:16] == 16'h8001 || lane_word[k][15:0] == 16'h8001)
+          capture_clamped++;
 
       // low-entropy streams (saturated corners) repeat, so every candidate S is scored on all picks
       start = -1;
@@ -970,6 +1072,8 @@
         $display("  lane %0d: %0d samples judged, %0d of them after an enable, %0d mismatches, %0d not judged", l,
                  u_radio.lane_check[l].checked, u_radio.lane_check[l].held_checked, u_radio.lane_check[l].mismatches,
                  u_radio.lane_check[l].unjudged);
+        $display("  lane %0d: %0d judged samples with a part at -32767, %0d at -32768", l,
+                 u_radio.lane_check[l].negative_full, u_radio.lane_check[l].forbidden);
       end
       if (u_amp.switch_errors != 0)
         group_fails++;
@@ -1054,6 +1158,8 @@
       longint      first;
       logic [31:0] data;
       logic [31:0] clear_data [LANES];
+      logic [31:0] words [$];
+      int          full;
 
       group_begin("workload set-up");
       power_on(0);
@@ -1103,6 +1209,26 @@
       expect_reg(A_CLIP0 + 16'hC, 32'hFFFF_FFFF, 32'd0, "CLIP3 without full-scale outputs");
       group_end();
 
+      // Every lane at the identity set: parts at and next to full scale, then a stream with
+      // -32768 in I or in Q, which left as 0x8000 before ECO 2 and leaves as 0x8001 now
+      group_begin("workload negative full scale");
+      for (int l = 0; l < LANES; l++)
+        clear_clip(l, 32'h0);
+      first = now_edge() + 4;
+      for (int l = 0; l < LANES; l++) begin
+        identity_stream(l, words);
+        place_words(l, first, words);
+      end
+      lane_cycles(words.size() + 40);
+      for (int l = 0; l < LANES; l++) begin
+        identity_stream(l, words);
+        expect_identity(l, first, words, "identity set", full);
+        expect_reg(A_CLIP0 + 16'(4 * l), 32'hFFFF_FFFF, 32'(full),
+                   $sformatf("CLIP%0d after %0d outputs at -32767 or +32767", l, full));
+      end
+      expect_clips("counts of outputs at -32767 and +32767");
+      group_end();
+
       u_amp.start_measure();
       lane_cycles(3000);
       for (int l = 0; l < LANES; l++)
@@ -1282,7 +1408,7 @@
         expect_error(A_STATUS, 0, 0, "engine register in reset");
         expect_error(W_HISTORY, 0, 0, "memory in reset");
         expect_reg(A_HSTATUS, 32'h3, 32'h0, "HSTATUS in reset");
-        expect_reg(A_ID, 32'hFFFF_FF00, 32'h4450_0200, "ID in reset");
+        expect_reg(A_ID, 32'hFFFF_FF00, 32'h4450_0300, "ID in reset");
         lane_cycles(30);
 
         // an access in the first hclk cycle after the release
@@ -1313,11 +1439,15 @@
         lane_cycles(333 + 40);
         expect_reg(A_CLIP0 + 16'(4 * r), 32'hFFFF_FFFF, 32'd333, "CLIP after 333 full-scale outputs following rst_n");
 
-        // capture alignment and switch timing at this phase
+        // capture alignment and switch timing at this phase, with every third input of lane 0 at full scale
         wr(A_SETTLE, 16);
         set_capture(0, 5 + r % 2, r % 2);
+        u_radio.place_full(0, now_edge() + 2, 64'h1000_0000, 3, 0);
         one_turn(100000.0, lane, status, swapped);
         check_capture(lane, 0, 5 + r % 2, r % 2, start);
+        u_radio.full_to[0] = now_edge() + 2;
+        check(capture_clamped > 0, $sformatf("no sample of lane %0d read back at -32767 at TAP_PHASE %0d", lane, r % 2));
+        $display("  %0d of the lane samples read back hold a part at -32767", capture_clamped);
         group_end();
       end
     endtask
@@ -1981,6 +2111,15 @@
     task automatic run_swap();
       bit          swapped;
       logic [31:0] status;
+      logic [31:0] words [$];
+      logic [31:0] expected [$];
+      logic [31:0] zeros [$];
+      logic [31:0] value;
+      longint      first;
+      int          full;
+      int          filled;
+      int          wrong;
+      bit          awake;
 
       group_begin("swap set-up");
       power_on(0);
@@ -2020,6 +2159,77 @@
       frames_every(211);
       lane_cycles(2000);
       group_end();
+
+      group_begin("sums at full scale in every lane");
+      for (int l = 0; l < LANES; l++)
+        host_load(l, 13, skew_set(), 1, 1, swapped, status);
+      for (int l = 0; l < LANES; l++)
+        clear_clip(l, 32'h0);
+      skew_words(words, expected, full);
+      first = now_edge() + 4;
+      for (int l = 0; l < LANES; l++)
+        place_words(l, first + 3 * l, words);
+      lane_cycles(words.size() + 50);
+      for (int l = 0; l < LANES; l++) begin
+        expect_outputs(l, first + 3 * l, expected, "c[0][0] = 1 + 0.5j");
+        expect_reg(A_CLIP0 + 16'(4 * l), 32'hFFFF_FFFF, 32'(full),
+                   $sformatf("CLIP%0d after %0d sums at full scale", l, full));
+      end
+      group_end();
+
+      // -32768 in both parts into lanes switched off, and then into lanes filling after the enable
+      group_begin("negative full scale into disabled lanes");
+      set_ctrl(4'h0, 0);
+      lane_cycles(40);
+      for (int l = 0; l < LANES; l++)
+        clear_clip(l, 32'h0);
+      words = {};
+      zeros = {};
+      for (int k = 0; k < 64; k++) begin
+        words.push_back(pack(-32768, -32768));
+        zeros.push_back(32'h0);
+      end
+      first = now_edge() + 2;
+      for (int l = 0; l < LANES; l++)
+        place_words(l, first, words);
+      lane_cycles(words.size() + 40);
+      for (int l = 0; l < LANES; l++) begin
+        expect_outputs(l, first, zeros, "lane switched off");
+        expect_reg(A_CLIP0 + 16'(4 * l), 32'hFFFF_FFFF, 32'h0, "CLIP of a lane switched off");
+      end
+
+      for (int k = 0; k < 64; k++)
+        words.push_back(pack(-32768, -32768));
+      first = now_edge() + 2;
+      for (int l = 0; l < LANES; l++)
+        place_words(l, first, words);
+      set_ctrl(4'hF, 0);
+      while (now_edge() < first + words.size() + LATENCY + 8)
+        @(negedge clk_lane);
+      for (int l = 0; l < LANES; l++) begin
+        filled = 0;
+        wrong  = 0;
+        awake  = 0;
+        foreach (words[k]) begin
+          value = u_amp.output_at(l, first + k + LATENCY - 1);
+          if (value == 32'h0) begin
+            if (awake)
+              wrong++;
+          end else begin
+            awake = 1;
+            filled++;
+            if (value != pack(-16384, -32767))
+              wrong++;
+          end
+        end
+        check(wrong == 0 && filled > 0 && filled < words.size(),
+              $sformatf("lane %0d enabled into -32768: %0d outputs of %0d sent, %0d of them neither zero before the first nor C0008001",
+                        l, filled, words.size(), wrong));
+        expect_reg(A_CLIP0 + 16'(4 * l), 32'hFFFF_FFFF, 32'(filled),
+                   $sformatf("CLIP%0d after %0d outputs at -32767 following the enable", l, filled));
+      end
+      expect_clips("counts after the enable");
+      group_end();
     endtask
 
     // ==========================================================================
@@ -2513,6 +2723,8 @@
       one_turn(400000.0, lane, status, swapped);
       check(lane == 3, $sformatf("turn served lane %0d, the only one enabled is 3", lane));
       check_capture(3, 7, 5, 1, start);
+      check(capture_clamped > 0, "no lane sample of the capture read back at -32767");
+      $display("  %0d of the lane samples read back hold a part at -32767", capture_clamped);
       if (start >= 0)
         check_gram(3, start, 7, 5, 1, 32'h6000);
       set_ctrl(4'hF, 0);
@@ -2565,6 +2777,9 @@
       longint      write_start;
       longint      write_end;
       string       pattern;
+      logic [31:0] words [$];
+      longint      placed;
+      int          full;
 
       group_begin("before the first sync");
       u_radio.sync_hold = 1;
@@ -2580,6 +2795,11 @@
       read_id();
       stream_all(10000);
       lane_cycles(100);
+      placed = now_edge() + 4;
+      for (int l = 0; l < LANES; l++) begin
+        edge_words(l, words);
+        place_words(l, placed, words);
+      end
       moves = u_amp.switch_moves;
       expect_reg(A_HSTATUS, 32'h3, 32'h0, "HSTATUS before the first sync");
       expect_error(A_SETTLE, 0, 0, "engine register before the first sync");
@@ -2587,11 +2807,18 @@
       expect_error(W_HISTORY, 0, 0, "memory before the first sync");
       lane_cycles(2000);
       check(u_amp.switch_moves == moves, "fbsw_sel moved before the first sync");
+      for (int l = 0; l < LANES; l++) begin
+        edge_words(l, words);
+        expect_identity(l, placed, words, "identity set before the first sync", full);
+      end
       group_end();
 
+      // the outputs at full scale before the sync are not counted
       group_begin("first sync at the odd phase");
       start_sync(1);
       wait_ready(20000.0);
+      for (int l = 0; l < LANES; l++)
+        expect_reg(A_CLIP0 + 16'(4 * l), 32'hFFFF_FFFF, 32'h0, "CLIP after full-scale outputs before the first sync");
       check(u_amp.sync_edge % 2 == 1, $sformatf("first sync at edge %0d, wanted odd", u_amp.sync_edge));
       wr(A_SETTLE, 16);
       set_capture(0, 6, 0);
