diff -ruN a/tb/dpd_tb_amp.sv b/tb/dpd_tb_amp.sv
--- a/tb/dpd_tb_amp.sv	2026-12-21 09:29:42.599233690 +0000
+++ b/tb/dpd_tb_amp.sv	2026-12-21 09:29:42.603542546 +0000
@@ -51,6 +51,7 @@
   logic [31:0] lane_output [LANES][RING];
   logic [31:0] amp_output  [LANES][RING];
   logic [31:0] observed    [RING];
+  longint      full_total  [LANES][RING];
   logic [1:0]  previous_select;
   int          switch_errors;
   int          switch_moves;
@@ -153,6 +154,7 @@
     outputs[3] = tx_out3_iq;
     for (int l = 0; l < LANES; l++) begin
       lane_output[l][now & RING_MASK] = outputs[l];
+      full_total[l][now & RING_MASK]  = full_total[l][(now - 1) & RING_MASK] + longint'(is_full(outputs[l]));
       amp_output[l][now & RING_MASK]  = amplify(l, outputs[l], lane_output[l][(now - 2) & RING_MASK]);
       if (measuring) begin
         ideal = lane_input[l][(now + 1 - LATENCY) & RING_MASK];
@@ -199,6 +201,17 @@
     return lane_output[lane][index & RING_MASK];
   endfunction
 
+  function automatic bit is_full(logic [31:0] word);
+    return word[31:16] == 16'h7FFF || word[31:16] == 16'h8000 || word[15:0] == 16'h7FFF || word[15:0] == 16'h8000;
+  endfunction
+
+  // full-scale outputs y(t) of a lane for first <= t <= last
+  function automatic longint full_between(int lane, longint first, longint last);
+    if (last < first)
+      return 0;
+    return full_total[lane][last & RING_MASK] - full_total[lane][(first - 1) & RING_MASK];
+  endfunction
+
   function automatic logic [31:0] observed_at(longint index);
     return observed[index & RING_MASK];
   endfunction
diff -ruN a/tb/dpd_tb_radio.sv b/tb/dpd_tb_radio.sv
--- a/tb/dpd_tb_radio.sv	2026-12-21 09:29:42.599518445 +0000
+++ b/tb/dpd_tb_radio.sv	2026-12-21 09:29:42.603600017 +0000
@@ -50,6 +50,13 @@
   longint      sync_once [$];
   longint      sync_sent [$];
 
+  // full-scale inputs by edge: every step-th from full_from up to full_to,
+  // and near-full-scale words between them where full_near is set
+  longint      full_from     [LANES];
+  longint      full_to       [LANES];
+  int          full_step     [LANES];
+  bit          full_near     [LANES];
+
   // ==========================================================================
   // Observation of the stream
   // ==========================================================================
@@ -89,6 +96,10 @@
       random_state[l] = 64'h9E37_79B9_7F4A_7C15 ^ (64'(l + 1) * 64'h2545_F491_4F6C_DD1D);
       first_input[l]  = -1;
       first_output[l] = -1;
+      full_from[l]    = -1;
+      full_to[l]      = -1;
+      full_step[l]    = 1;
+      full_near[l]    = 0;
     end
   end
 
@@ -145,6 +156,46 @@
     endcase
   endfunction
 
+  // The full-scale part and its sign follow the index, so that every code is met
+  function automatic logic [31:0] full_word(longint index);
+    longint other;
+    other = ((index * 7919) % 60001) - 30000;
+    case (index % 5)
+      0:       return pack(32767, other);
+      1:       return pack(-32768, other);
+      2:       return pack(other, 32767);
+      3:       return pack(other, -32768);
+      default: return pack(32767, -32768);
+    endcase
+  endfunction
+
+  // one step inside full scale in both parts
+  function automatic logic [31:0] near_word(longint index);
+    case (index % 4)
+      0:       return pack(32766, -32767);
+      1:       return pack(-32767, 32766);
+      2:       return pack(32766, 32766);
+      default: return pack(-32767, -32767);
+    endcase
+  endfunction
+
+  function automatic logic [31:0] placed_sample(int lane, longint index, logic [31:0] sample);
+    if (full_from[lane] < 0 || index < full_from[lane] || index >= full_to[lane])
+      return sample;
+    if ((index - full_from[lane]) % full_step[lane] == 0)
+      return full_word(index);
+    if (full_near[lane])
+      return near_word(index);
+    return sample;
+  endfunction
+
+  function automatic void place_full(int lane, longint first, longint count, int step, bit near);
+    full_from[lane] = first;
+    full_to[lane]   = first + count;
+    full_step[lane] = step;
+    full_near[lane] = near;
+  endfunction
+
   function automatic bit frame_at(longint index);
     if (index >= frame_dense_from && index < frame_dense_to)
       return 1;
@@ -196,7 +247,7 @@
     if (sync)
       sync_sent.push_back(edge_index + 1);
     for (int l = 0; l < LANES; l++) begin
-      inputs[l] = next_sample(l);
+      inputs[l] = placed_sample(l, edge_index + 1, next_sample(l));
       lane_check[l].add_input(edge_index + 1, inputs[l], frame);
       if (latency_armed && first_input[l] < 0 && inputs[l] != 0)
         first_input[l] = edge_index + 1;
diff -ruN a/tb/dpd_top_tb.sv b/tb/dpd_top_tb.sv
--- a/tb/dpd_top_tb.sv	2026-12-21 09:29:42.599792857 +0000
+++ b/tb/dpd_top_tb.sv	2026-12-21 09:29:42.603663269 +0000
@@ -31,6 +31,7 @@
   localparam logic [15:0] A_ENERGY_Z     = 16'h0060;
   localparam logic [15:0] A_ENERGY_O     = 16'h0064;
   localparam logic [15:0] A_SOLVE_INFO   = 16'h0068;
+  localparam logic [15:0] A_CLIP0        = 16'h0070;
 
   localparam logic [15:0] W_CAP_OBS      = 16'h8000;
   localparam logic [15:0] W_CAP_LANE     = 16'hA000;
@@ -58,6 +59,8 @@
   localparam real BUS_OFFSET_NS          = 0.37;
   localparam real WATCHDOG_NS            = 1.2e6;
 
+  localparam longint CLIP_HOLD           = 64'h0000_FFFF;
+
   // reads started after a placed strobe, from the first to the last point of the sweep
   localparam int STROBE_FIRST            = -8;
   localparam int STROBE_POINTS           = 16;
@@ -249,6 +252,10 @@
   logic [3:0]  lanes_on;
   longint      release_edge;
 
+  // edges between which the last clear or reset release of each count was performed
+  longint      clip_from     [LANES];
+  longint      clip_to       [LANES];
+
   // ==========================================================================
   // Steps of the runs
   // Kept in a class so that the simulator compiles each step once instead of
@@ -402,6 +409,72 @@
     endtask
 
     // ==========================================================================
+    // Full-scale counts
+    // ==========================================================================
+    // A read performed at clk_div2 edge R after a clear performed at edge C returns
+    // the full-scale outputs y(C - 2) to y(R - 3), held at 0xFFFF. C may be any
+    // clk_div2 edge of the recorded window and R any of the read's.
+    function automatic bit clip_agrees(int lane, longint first, longint last, logic [31:0] value,
+                                       output longint low, output longint high);
+      longint expected;
+      bit     agrees;
+      agrees = 0;
+      low    = -1;
+      high   = -1;
+      for (longint c = clip_from[lane]; c <= clip_to[lane]; c++) begin
+        if (!u_amp.is_div2_edge(c))
+          continue;
+        for (longint r = (first > c + 2) ? first : c + 2; r <= last; r++) begin
+          if (!u_amp.is_div2_edge(r))
+            continue;
+          expected = u_amp.full_between(lane, c - 2, r - 3);
+          if (expected > CLIP_HOLD)
+            expected = CLIP_HOLD;
+          if (low < 0 || expected < low)
+            low = expected;
+          if (expected > high)
+            high = expected;
+          if (value == 32'(expected))
+            agrees = 1;
+        end
+      end
+      return agrees;
+    endfunction
+
+    task automatic read_clip(input int lane, input string what, output logic [31:0] data);
+      longint first;
+      longint last;
+      longint low;
+      longint high;
+      bit     agrees;
+      first = now_edge();
+      rd(A_CLIP0 + 16'(4 * lane), data);
+      last = now_edge();
+      check(last - clip_from[lane] < RING - 4096,
+            $sformatf("%s: CLIP%0d cleared too long ago for the output record", what, lane));
+      agrees = clip_agrees(lane, first, last, data, low, high);
+      check(agrees,
+            $sformatf("%s: CLIP%0d read %08h, expected %0d to %0d full-scale outputs", what, lane, data, low, high));
+    endtask
+
+    task automatic expect_clips(input string what);
+      logic [31:0] data;
+      for (int l = 0; l < LANES; l++)
+        read_clip(l, what, data);
+    endtask
+
+    task automatic clear_clip(input int lane, input logic [31:0] wdata);
+      clip_from[lane] = now_edge();
+      wr(A_CLIP0 + 16'(4 * lane), wdata);
+      clip_to[lane] = now_edge();
+    endtask
+
+    // the input registered at edge i leaves as y(i + LATENCY - 1)
+    function automatic longint input_for(longint output_edge);
+      return output_edge - (LATENCY - 1);
+    endfunction
+
+    // ==========================================================================
     // Memory windows
     // ==========================================================================
     task automatic mem_write(input logic [15:0] base, input int word, input logic [63:0] value);
@@ -618,6 +691,10 @@
       u_radio.sync_hold   = 0;
       lane_cycles(80);
       u_amp.judge_switch = 1;
+      for (int l = 0; l < LANES; l++) begin
+        clip_from[l] = u_amp.sync_edge + 4;
+        clip_to[l]   = u_amp.sync_edge + 4;
+      end
     endtask
 
     task automatic engine_reset_cycle(input int hold_cycles, input int phase);
@@ -649,7 +726,7 @@
       logic [31:0] id;
       rd(A_ID, id);
       check(id[31:16] == 16'h4450, $sformatf("ID.DEVICE expected 4450, actual %04h", id[31:16]));
-      check(id[15:8] == 8'h01, $sformatf("ID.VERSION expected 01, actual %02h", id[15:8]));
+      check(id[15:8] == 8'h02, $sformatf("ID.VERSION expected 02, actual %02h", id[15:8]));
       check(id[7:0] == 2 || id[7:0] == 3, $sformatf("ID.BRANCHES expected 2 or 3, actual %0d", id[7:0]));
       branches = (id[7:0] == 3) ? 3 : 2;
       coefs    = 2 * branches;
@@ -950,6 +1027,7 @@
         expect_reg(SETTING_ADDR[k], SETTING_MASK[k], SETTING_RESET[k], "reset value");
       expect_reg(A_STATUS, 32'h0000_307F, 32'h0, "STATUS after reset");
       for (int l = 0; l < LANES; l++) begin
+        expect_reg(A_CLIP0 + 16'(4 * l), 32'hFFFF_FFFF, 32'h0, "CLIP after reset");
         read_active(l, entry, bank);
         check(entry == 0 && bank == 0, $sformatf("ACTIVE%0d after reset: entry %0d bank %0d", l, entry, bank));
         read_set(l, 0, set);
@@ -973,6 +1051,9 @@
       longint      latency_max;
       longint      latency_min;
       longint      latency;
+      longint      first;
+      logic [31:0] data;
+      logic [31:0] clear_data [LANES];
 
       group_begin("workload set-up");
       power_on(0);
@@ -1003,6 +1084,25 @@
       end
       group_end();
 
+      // Lane 0 at full scale, lane 1 one input in seven at full scale and near-full-scale
+      // words between, lane 2 the corner source, lane 3 none, all at the identity set
+      group_begin("workload full-scale counts");
+      expect_clips("counts before any full-scale output");
+      first = now_edge() + 4;
+      u_radio.place_full(0, first, 1500, 1, 0);
+      u_radio.place_full(1, first, 1500, 7, 1);
+      u_radio.source[2] = u_radio.SOURCE_FULL_SCALE;
+      lane_cycles(700);
+      expect_clips("counts during full-scale traffic");
+      lane_cycles(800);
+      u_radio.source[2] = u_radio.SOURCE_RANDOM;
+      lane_cycles(40);
+      expect_clips("counts after full-scale traffic");
+      expect_reg(A_CLIP0, 32'hFFFF_FFFF, 32'd1500, "CLIP0 after 1500 full-scale outputs");
+      expect_reg(A_CLIP0 + 16'h4, 32'hFFFF_FFFF, 32'd215, "CLIP1 after 215 full-scale outputs");
+      expect_reg(A_CLIP0 + 16'hC, 32'hFFFF_FFFF, 32'd0, "CLIP3 without full-scale outputs");
+      group_end();
+
       u_amp.start_measure();
       lane_cycles(3000);
       for (int l = 0; l < LANES; l++)
@@ -1051,6 +1151,29 @@
       end
       group_end();
 
+      // The learned sets undo the amplifier's compression, so loud inputs saturate in the actuator.
+      group_begin("workload full-scale counts after learning");
+      expect_clips("counts kept through the learning turns");
+      clear_data[0] = 32'h0000_0000;
+      clear_data[1] = 32'hFFFF_FFFF;
+      clear_data[2] = 32'h1234_5678;
+      clear_data[3] = 32'h0000_0001;
+      for (int l = 0; l < LANES; l++)
+        clear_clip(l, clear_data[l]);
+      expect_clips("counts after their clear");
+      stream_all(31000);
+      lane_cycles(1000);
+      expect_clips("counts of saturating outputs");
+      lane_cycles(1000);
+      stream_all(10000);
+      lane_cycles(40);
+      for (int l = 0; l < LANES; l++) begin
+        read_clip(l, "counts after saturating traffic", data);
+        check(data != 0, $sformatf("lane %0d: no output saturated at amplitude 31000 after learning", l));
+        $display("  lane %0d: %0d saturated outputs of the learned set at amplitude 31000", l, data);
+      end
+      group_end();
+
       group_begin("workload throughput");
       rate = -1.0;
       for (int l = 0; l < LANES; l++) begin
@@ -1082,6 +1205,7 @@
       bit          swapped;
       longint      start;
       int          phase;
+      cset_t       gain;
 
       group_begin("reset_engine set-up");
       power_on(0);
@@ -1113,8 +1237,18 @@
         lane_cycles(40);
         check(ahb_hreadyout, "ahb_hreadyout low while rst_n is asserted and the bus is idle");
         lane_cycles(20);
-        @(negedge clk_lane);
-        release_engine_reset();
+
+        // a count read in the first hclk cycle after the release
+        fork
+          u_ahb.transfer(A_CLIP0 + 16'(4 * (d % 4)), 0, 0, 3'b010, 2'b10, 0, -1, data, resp, waits);
+          begin
+            @(negedge hclk);
+            @(negedge clk_lane);
+            release_engine_reset();
+          end
+        join
+        check(resp == ERROR, $sformatf("CLIP%0d read in the first cycle after rst_n: expected ERROR, actual %s",
+                                       d % 4, resp_name(resp)));
         start_sync(d % 2);
         wait_ready(20000.0);
         expect_reg(A_SETTLE, 32'hFFFF, 32'h40, "SETTLE after rst_n");
@@ -1129,19 +1263,26 @@
         wr(A_SETTLE, 16);
         wr(A_TIMEOUT, 32'h2345);
         wr(A_RES_FLOOR, 32'h5);
-        load_all_lanes(3 + r, 5 + 4 * r);
+        // lane r takes a gain of 1.5 in place of its mild set and saturates on every
+        // third input, up to the first sync
+        gain = make_set(pack(24576, 0), 0, 0, 0, 0, 0);
+        for (int l = 0; l < LANES; l++)
+          host_load(l, 3 + r, (l == r) ? gain : mild_set(5 + 4 * r + l), 1, 1, swapped, status);
+        u_radio.place_full(r, now_edge() + 2, 64'h1000_0000, 3, 0);
 
         // a turn in its capture or correlation, where nothing can swap yet
         set_ctrl(4'hF, 1);
         wait_busy(20000.0, status);
         lane_cycles(900);
+        read_clip(r, "count before rst_n", data);
+        check(data != 0, $sformatf("lane %0d: no saturated output counted before rst_n", r));
         @(negedge clk_lane);
         assert_engine_reset();
         lane_cycles(12);
         expect_error(A_STATUS, 0, 0, "engine register in reset");
         expect_error(W_HISTORY, 0, 0, "memory in reset");
         expect_reg(A_HSTATUS, 32'h3, 32'h0, "HSTATUS in reset");
-        expect_reg(A_ID, 32'hFFFF_FF00, 32'h4450_0100, "ID in reset");
+        expect_reg(A_ID, 32'hFFFF_FF00, 32'h4450_0200, "ID in reset");
         lane_cycles(30);
 
         // an access in the first hclk cycle after the release
@@ -1155,6 +1296,9 @@
         join
         check(resp == ERROR, $sformatf("access in the first cycle after rst_n: expected ERROR, actual %s",
                                        resp_name(resp)));
+
+        // The identity set passes full-scale outputs before the sync, which are never counted.
+        u_radio.full_to[r] = (release_edge + 20 > now_edge() + 2) ? release_edge + 20 : now_edge() + 2;
         lane_cycles(100);
         expect_error(A_SETTLE, 1, 32'h77, "engine register before the first sync");
         expect_reg(A_HSTATUS, 32'h3, 32'h0, "HSTATUS before the first sync");
@@ -1164,6 +1308,11 @@
                                                                 u_amp.sync_edge, phase));
         check_after_engine_reset();
 
+        // counting from the sync on
+        u_radio.place_full(r, now_edge() + 2, 333, 1, 0);
+        lane_cycles(333 + 40);
+        expect_reg(A_CLIP0 + 16'(4 * r), 32'hFFFF_FFFF, 32'd333, "CLIP after 333 full-scale outputs following rst_n");
+
         // capture alignment and switch timing at this phase
         wr(A_SETTLE, 16);
         set_capture(0, 5 + r % 2, r % 2);
@@ -1194,6 +1343,16 @@
       int          lane;
       longint      start;
       bit          swapped;
+      longint      first;
+      longint      last;
+      longint      low;
+      longint      high;
+      longint      kept_from;
+      longint      kept_to;
+      longint      clear_from;
+      bit          cleared;
+      bit          unchanged;
+      string       pattern;
 
       target[0] = A_RES_FLOOR;
       target[1] = A_CURV_FLOOR;
@@ -1293,6 +1452,71 @@
         set_ctrl(4'hF, 0);
         group_end();
       end
+
+      // Every lane at the identity set, with full-scale inputs at its own spacing
+      group_begin("hresetn alone and the full-scale counts");
+      for (int l = 0; l < LANES; l++)
+        host_load(l, 6, identity_set(), 1, 1, swapped, status);
+      u_radio.place_full(0, now_edge() + 2, 64'h1000_0000, 1, 0);
+      u_radio.place_full(1, now_edge() + 2, 64'h1000_0000, 2, 0);
+      u_radio.place_full(2, now_edge() + 2, 64'h1000_0000, 5, 1);
+      u_radio.place_full(3, now_edge() + 2, 64'h1000_0000, 16, 0);
+      lane_cycles(300);
+      expect_clips("counts before the bus resets");
+
+      // a count read in the first cycle after each bus reset, then every count
+      pattern = "";
+      for (int l = 0; l < LANES; l++) begin
+        u_ahb.bus_reset_assert();
+        bus_cycles(1 + l % 3);
+        first = now_edge();
+        u_ahb.transfer(A_CLIP0 + 16'(4 * l), 0, 0, 3'b010, 2'b10, 1, -1, data, resp, waits);
+        last = now_edge();
+        unchanged = clip_agrees(l, first, last, data, low, high);
+        check(resp == ERROR || (resp == OKAY && unchanged),
+              $sformatf("CLIP%0d read in the first cycle after hresetn: %s %08h, expected ERROR or %0d to %0d", l,
+                        resp_name(resp), data, low, high));
+        pattern = {pattern, $sformatf(" %s", resp_name(resp))};
+        wait_ready(5000.0);
+        expect_clips("counts after hresetn alone");
+      end
+      $display("  count reads in the first cycle after hresetn:%s", pattern);
+
+      // A clear met by the bus reset either cleared its count or left it counting on.
+      pattern = "";
+      for (int k = 0; k < 8; k++) begin
+        lane       = k % 4;
+        kept_from  = clip_from[lane];
+        kept_to    = clip_to[lane];
+        clear_from = now_edge();
+        u_ahb.transfer(A_CLIP0 + 16'(4 * lane), 1, 32'hFFFF_FFFF, 3'b010, 2'b10, 0, k, data, resp, waits);
+        if (resp != ABORT)
+          u_ahb.bus_reset_assert();
+        bus_cycles(1 + k % 3);
+        u_ahb.bus_reset_release();
+        wait_ready(5000.0);
+        first = now_edge();
+        rd(A_CLIP0 + 16'(4 * lane), data);
+        last = now_edge();
+        unchanged         = clip_agrees(lane, first, last, data, low, high);
+        clip_from[lane]   = clear_from;
+        clip_to[lane]     = first;
+        cleared           = clip_agrees(lane, first, last, data, low, high);
+        check(cleared || unchanged,
+              $sformatf("CLIP%0d after a clear met by hresetn %0d cycles into its data phase: %08h, neither cleared nor kept",
+                        lane, k, data));
+        if (!cleared) begin
+          clip_from[lane] = kept_from;
+          clip_to[lane]   = kept_to;
+        end
+        pattern = {pattern, cleared ? "1" : "0"};
+      end
+      $display("  clears met by hresetn 0 to 7 cycles into the data phase, 1 where performed: %s", pattern);
+      for (int l = 0; l < LANES; l++)
+        u_radio.full_to[l] = now_edge() + 2;
+      lane_cycles(40);
+      expect_clips("counts after the bus resets");
+      group_end();
     endtask
 
     // ==========================================================================
@@ -1323,9 +1547,21 @@
       bit          bank;
       bit          swapped;
       longint      start;
-      logic [15:0] unmapped [6];
+      logic [15:0] unmapped [7];
       logic [15:0] read_only [6];
       logic [15:0] windows [10];
+      longint      first;
+      longint      last;
+      longint      low;
+      longint      high;
+      longint      last_full;
+      longint      sample;
+      longint      base;
+      longint      clear_edge;
+      longint      latency_min;
+      longint      latency_max;
+      bit          cleared;
+      string       counted;
 
       group_begin("engine_meet set-up");
       power_on(0);
@@ -1335,6 +1571,94 @@
       frames_every(257);
       group_end();
 
+      // Each clear meets a run of full-scale outputs whose last output L sits at the second
+      // position of a clk_div2 cycle on even points and at the first on odd points. A clear
+      // performed at edge C leaves y(C - 2) to y(L) counted, L - C + 3 outputs, which is even
+      // on even points and odd on odd ones for every C of the write's window. An output of
+      // the clear's own cycle lost or counted twice therefore shows as the wrong parity.
+      // A read at edge R inside the run returns R - C, always even.
+      group_begin("CLIP clear meeting full-scale outputs");
+      latency_min = -1;
+      latency_max = -1;
+      for (int k = 0; k < 16; k++) begin
+        lane = k % 4;
+        u_radio.place_full(lane, now_edge() + 2, 64'h1000_0000, 1, 0);
+        lane_cycles(40 + k);
+        bus_cycles(k % 3);
+        clear_clip(lane, 32'(k) << 28);
+        first = now_edge();
+        rd(A_CLIP0 + 16'(4 * lane), data);
+        last = now_edge();
+        cleared = clip_agrees(lane, first, last, data, low, high);
+        check(data[0] == 1'b0 && cleared,
+              $sformatf("CLIP%0d read inside a full-scale run: %0d, expected an even count from %0d to %0d", lane,
+                        data, low, high));
+        last_full = now_edge() + 30;
+        while (!u_amp.is_div2_edge(last_full + 1 - k % 2))
+          last_full++;
+        u_radio.full_to[lane] = input_for(last_full) + 1;
+        lane_cycles(last_full - now_edge() + 40);
+        read_clip(lane, "count after a clear inside a full-scale run", data);
+        if (k % 2 == 0)
+          check(data[0] == 1'b0, $sformatf("CLIP%0d: %0d outputs counted after a clear inside a full-scale run ending at the second position, an odd count, so an output of the clear's own cycle was lost or counted twice",
+                                           lane, data));
+        else
+          check(data[0] == 1'b1, $sformatf("CLIP%0d: %0d outputs counted after a clear inside a full-scale run ending at the first position, an even count, so an output of the clear's own cycle was lost or counted twice",
+                                           lane, data));
+        clear_edge = last_full + 3 - longint'(data);
+        if (latency_min < 0 || clear_edge - clip_from[lane] < latency_min)
+          latency_min = clear_edge - clip_from[lane];
+        if (clear_edge - clip_from[lane] > latency_max)
+          latency_max = clear_edge - clip_from[lane];
+      end
+      $display("  clears inside full-scale runs performed %0d to %0d clk_lane cycles after the write began",
+               latency_min, latency_max);
+
+      // One full-scale output at the first or the second position of a clk_div2 cycle,
+      // swept from before the write to after its end. It must be cleared when it
+      // leaves before the earliest clear edge and counted when it leaves after the
+      // write, and either is allowed in between.
+      for (int position = 0; position < 2; position++) begin
+        counted = "";
+        for (int j = 0; j < 24; j++) begin
+          lane   = j % 4;
+          base   = now_edge() + 40;
+          sample = base - 10 + 2 * j;
+          while (!u_amp.is_div2_edge(sample + position))
+            sample++;
+          u_radio.place_full(lane, input_for(sample), 1, 1, 0);
+          while (now_edge() < base)
+            @(negedge hclk);
+          clear_clip(lane, 32'h0);
+          lane_cycles((sample > now_edge() ? sample - now_edge() : 0) + 20);
+          read_clip(lane, $sformatf("count after a clear and one full-scale output %0d cycles after the write began",
+                                    sample - clip_from[lane]), data);
+          counted = {counted, $sformatf(" %0d:%0d", sample - clip_from[lane], data)};
+        end
+        if (position == 0)
+          $display("  one full-scale output at the first position, cycles after the write began:count%s", counted);
+        else
+          $display("  one full-scale output at the second position, cycles after the write began:count%s", counted);
+      end
+
+      // sizes other than word leave the count alone, and a read back to back with the clear sees it
+      clear_clip(2, 32'h0);
+      u_radio.place_full(2, now_edge() + 2, 101, 1, 0);
+      lane_cycles(101 + 40);
+      read_clip(2, "count of 101 full-scale outputs", data);
+      u_ahb.transfer(A_CLIP0 + 16'h8, 1, 32'h0, 3'b001, 2'b10, 0, -1, data, resp, waits);
+      check(resp == ERROR, $sformatf("halfword write to CLIP2: expected ERROR, actual %s", resp_name(resp)));
+      u_ahb.transfer(A_CLIP0 + 16'h8, 1, 32'h0, 3'b000, 2'b10, 0, -1, data, resp, waits);
+      check(resp == ERROR, $sformatf("byte write to CLIP2: expected ERROR, actual %s", resp_name(resp)));
+      expect_reg(A_CLIP0 + 16'h8, 32'hFFFF_FFFF, 32'd101, "CLIP2 after refused halfword and byte writes");
+      clip_from[2] = now_edge();
+      u_ahb.transfer_pair(A_CLIP0 + 16'h8, 1, 32'h5A5A_5A5A, A_CLIP0 + 16'h8, 0, 0, data, resp, data_b, resp_b);
+      clip_to[2] = now_edge();
+      check(resp == OKAY && resp_b == OKAY && data_b == 32'h0,
+            $sformatf("CLIP2 clear then read back to back: %s, %s %08h", resp_name(resp), resp_name(resp_b), data_b));
+      expect_clips("counts after the clear sweeps");
+      group_end();
+
       group_begin("AHB transfers and responses");
       u_ahb.transfer(A_ID, 0, 0, 3'b010, 2'b10, 0, -1, data, resp, waits);
       check(resp == OKAY && waits == 0, $sformatf("ID read: %s after %0d wait states", resp_name(resp), waits));
@@ -1351,6 +1675,7 @@
       unmapped[3] = 16'h0100;
       unmapped[4] = 16'h7FFC;
       unmapped[5] = 16'hD000;
+      unmapped[6] = 16'h0080;
       foreach (unmapped[k]) begin
         expect_error(unmapped[k], 0, 0, "unmapped address");
         expect_error(unmapped[k], 1, 32'hFFFF_FFFF, "unmapped address");
@@ -2140,6 +2465,9 @@
       cset_t       loud;
       int          lane;
       longint      start;
+      logic [31:0] data;
+      longint      total;
+      int          held;
 
       group_begin("gram set-up");
       power_on(0);
@@ -2203,6 +2531,22 @@
       set_ctrl(4'hF, 0);
       lane_cycles(1000);
       group_end();
+
+      // Lanes 0 and 3 have run on the corner source since the sync.
+      group_begin("full-scale counts held at 0xFFFF");
+      held = 0;
+      for (int l = 0; l < LANES; l++) begin
+        read_clip(l, "count at the end of the run", data);
+        total = u_amp.full_between(l, clip_from[l] - 2, now_edge() - 1);
+        $display("  lane %0d: %0d full-scale outputs since the sync, CLIP%0d %08h", l, total, l, data);
+        if (total > CLIP_HOLD)
+          held++;
+      end
+      check(held > 0, "no lane reached 0xFFFF full-scale outputs");
+      clear_clip(3, 32'h0);
+      lane_cycles(200);
+      expect_clips("counts after a clear of a held count");
+      group_end();
     endtask
 
     // ==========================================================================
