diff -ruN a/tests/ahb/tb_ahb_regs.sv b/tests/ahb/tb_ahb_regs.sv
--- a/tests/ahb/tb_ahb_regs.sv	2026-12-21 09:29:42.619846068 +0000
+++ b/tests/ahb/tb_ahb_regs.sv	2026-12-21 09:29:42.622899268 +0000
@@ -110,6 +110,8 @@
   logic [6:0]  events;
   logic [6:0]  tb_events;
   logic        event_on_clear;
+  logic [3:0]  clip_full_held;
+  logic [3:0]  clip_full_now;
 
   logic        mem_req;
   logic        mem_write;
@@ -172,6 +174,8 @@
     .energy_z          (32'h1234_5678),
     .energy_o          (32'h8765_4321),
     .solve_iterations  (4'd3),
+    .clip_full_held    (clip_full_held),
+    .clip_full_now     (clip_full_now),
     .ev_sync_err       (events[0]),
     .ev_skip_energy    (events[1]),
     .ev_skip_step      (events[2]),
@@ -677,6 +681,114 @@
   endfunction
 
   // ==========================================================================
+  // Full-scale flags and the count model
+  // ==========================================================================
+  // The flags sampled at clk_div2 edge k are driven after edge k - 1: the
+  // masks for every edge, and on one chosen edge its own masks as well. The
+  // model counts them at every edge where rst_div2_n is high, holding at 0xFFFF.
+  localparam logic [15:0] CLIP0      = 16'h0070;
+  localparam longint      CLIP_HOLD  = 64'h0000_FFFF;
+
+  // The clocks return to the same phase every 452 hclk cycles, 625 clk_div2 cycles.
+  localparam longint      PHASE_HCLK = 452;
+  localparam longint      PHASE_DIV2 = 625;
+
+  longint      div2_edges;
+  longint      hclk_edges;
+  logic [3:0]  full_held_all;
+  logic [3:0]  full_now_all;
+  longint      single_edge;
+  logic [3:0]  single_held;
+  logic [3:0]  single_now;
+  longint      clip_model [4];
+  longint      settle_edge;
+  logic [15:0] settle_last;
+
+  initial begin
+    div2_edges     = 0;
+    full_held_all  = 4'h0;
+    full_now_all   = 4'h0;
+    single_edge    = -1;
+    single_held    = 4'h0;
+    single_now     = 4'h0;
+    clip_full_held = 4'h0;
+    clip_full_now  = 4'h0;
+    for (int l = 0; l < 4; l++) begin
+      clip_model[l] = 0;
+    end
+    forever begin
+      @(posedge clk_div2);
+      div2_edges++;
+      for (int l = 0; l < 4; l++) begin
+        if (rst_div2_n !== 1'b1) begin
+          clip_model[l] = 0;
+        end else begin
+          clip_model[l] += longint'(clip_full_held[l]) + longint'(clip_full_now[l]);
+          if (clip_model[l] > CLIP_HOLD) begin
+            clip_model[l] = CLIP_HOLD;
+          end
+        end
+      end
+      #0.1;
+      clip_full_held = full_held_all | ((div2_edges + 1 == single_edge) ? single_held : 4'h0);
+      clip_full_now  = full_now_all | ((div2_edges + 1 == single_edge) ? single_now : 4'h0);
+    end
+  end
+
+  initial begin
+    hclk_edges = 0;
+    forever begin
+      @(posedge hclk);
+      hclk_edges++;
+    end
+  end
+
+  // A write to SETTLE shows the clk_div2 edge at which it was performed
+  initial begin
+    settle_edge = -1;
+    settle_last = 16'h0;
+    forever begin
+      @(posedge clk_div2);
+      #0.05;
+      if (settle !== settle_last) begin
+        settle_edge = div2_edges;
+      end
+      settle_last = settle;
+    end
+  end
+
+  task automatic at_hclk_edge(input longint edge_count);
+    do begin
+      @(posedge hclk);
+      #0.1;
+    end while (hclk_edges < edge_count);
+  endtask
+
+  // Flags on every edge for a number of clk_div2 edges
+  task automatic clip_drive(input logic [3:0] held, input logic [3:0] now, input int edges);
+    @(posedge clk_div2);
+    full_held_all = held;
+    full_now_all  = now;
+    repeat (edges) @(posedge clk_div2);
+    full_held_all = 4'h0;
+    full_now_all  = 4'h0;
+    repeat (2) @(posedge clk_div2);
+    #0.2;
+  endtask
+
+  task automatic clip_expect_model(input string what);
+    for (int l = 0; l < 4; l++) begin
+      expect_read(CLIP0 + 16'(4 * l), 32'(clip_model[l]), $sformatf("%s, CLIP%0d", what, l));
+    end
+  endtask
+
+  // a clear with the flags low leaves zero
+  task automatic clip_clear(input int lane, input logic [31:0] value, input string what);
+    expect_write(CLIP0 + 16'(4 * lane), value, OUTCOME_OKAY, what);
+    clip_model[lane] = 0;
+  endtask
+
+  // ==========================================================================
   // Tests
   // ==========================================================================
   int load_pulses;
@@ -699,7 +811,7 @@
     logic [31:0] data;
 
     // Answers before the engine is ready
-    expect_read(16'h0000, {16'h4450, 8'h01, 8'(dpd_pkg::BRANCHES)}, "boot, ID");
+    expect_read(16'h0000, {16'h4450, 8'h02, 8'(dpd_pkg::BRANCHES)}, "boot, ID");
     ahb_read(16'h0004, outcome, data);
     check(outcome == OUTCOME_OKAY && data[1] == 1'b0, "boot, HSTATUS before ready");
     check(t_waits[0] == 0, "boot, HSTATUS without wait state");
@@ -753,7 +865,6 @@
     expect_read_error(16'h001C, "unmapped 0x001C");
     expect_read_error(16'h004C, "unmapped 0x004C");
     expect_read_error(16'h006C, "unmapped 0x006C");
-    expect_read_error(16'h007C, "unmapped 0x007C");
     expect_read_error(16'h0080, "unmapped 0x0080");
     expect_read_error(16'h7FFC, "unmapped 0x7FFC");
     expect_read_error(16'hD000, "unmapped 0xD000");
@@ -776,7 +887,7 @@
     expect_write(16'h0004, 32'h0, OUTCOME_OKAY, "HSTATUS write");
     expect_write(16'h0050, 32'hFFFF_FFFF, OUTCOME_OKAY, "ACTIVE0 write");
     expect_read(16'h0050, 32'h0000_0001, "ACTIVE0 unchanged");
-    expect_read(16'h0000, {16'h4450, 8'h01, 8'(dpd_pkg::BRANCHES)}, "ID unchanged");
+    expect_read(16'h0000, {16'h4450, 8'h02, 8'(dpd_pkg::BRANCHES)}, "ID unchanged");
 
     // IDLE transfers and a pipelined mix
     queue_transfer(1'b0, 16'h0010, 32'h0, 3'b010, 1'b1);
@@ -887,6 +998,200 @@
     end
   endtask
 
+  // ==========================================================================
+  // Full-scale counts
+  // ==========================================================================
+  task automatic test_clip_counts();
+    int          outcome;
+    logic [31:0] data;
+    logic [31:0] later;
+    longint      low;
+    longint      high;
+
+    // reset value, then counting by each flag
+    clip_expect_model("CLIP at reset");
+    clip_drive(4'b0101, 4'b0011, 37);
+    clip_expect_model("CLIP after 37 edges of flags");
+    check(clip_model[0] == 74 && clip_model[1] == 37 && clip_model[2] == 37 && clip_model[3] == 0,
+          "count model after 37 edges of flags");
+    clip_expect_model("CLIP read twice");
+
+    // a write of any value clears its own count alone
+    clip_clear(1, 32'hFFFF_FFFF, "CLIP1 clear");
+    clip_expect_model("CLIP after a clear of CLIP1");
+    clip_clear(0, 32'h0000_0000, "CLIP0 clear");
+    clip_clear(2, 32'h0000_0001, "CLIP2 clear");
+    clip_clear(3, 32'h8000_0000, "CLIP3 clear");
+    clip_expect_model("CLIP after every clear");
+
+    // sizes other than word clear nothing
+    clip_drive(4'b1111, 4'b0000, 5);
+    queue_transfer(1'b1, CLIP0, 32'h0, 3'b000, 1'b0);
+    queue_transfer(1'b1, CLIP0 + 16'd4, 32'h0, 3'b001, 1'b0);
+    run_transfers();
+    check(t_outcome[0] == OUTCOME_ERROR && t_outcome[1] == OUTCOME_ERROR, "byte and halfword writes to CLIP");
+    clip_expect_model("CLIP after refused byte and halfword writes");
+
+    // A read in mid-count returns the count of one edge between its start
+    // and its end, and the next read shows the samples it left out.
+    clip_clear(3, 32'h0000_0003, "CLIP3 clear");
+    @(posedge clk_div2);
+    full_held_all = 4'b1000;
+    full_now_all  = 4'b1000;
+    hclk_cycles(3);
+    for (int k = 0; k < 6; k++) begin
+      low = clip_model[3];
+      ahb_read(CLIP0 + 16'hC, outcome, data);
+      high = clip_model[3];
+      check(outcome == OUTCOME_OKAY && data[0] == 1'b0 && longint'(data) >= low &&
+            longint'(data) <= high,
+            $sformatf("CLIP3 read while counting: %08h, expected an even count from %0d to %0d", data, low, high));
+      ahb_read(CLIP0 + 16'hC, outcome, later);
+      check(outcome == OUTCOME_OKAY && later > data, $sformatf("CLIP3 read again: %08h after %08h", later, data));
+      hclk_cycles(k);
+    end
+    @(posedge clk_div2);
+    full_held_all = 4'h0;
+    full_now_all  = 4'h0;
+    repeat (2) @(posedge clk_div2);
+    #0.2;
+    clip_expect_model("CLIP after counting under reads");
+  endtask
+
+  // The clear is performed at the edge where a SETTLE write started at the same
+  // phase of the clocks is performed. One flag, first (held) or second (now)
+  // position, on an edge from two before to two after that edge: earlier ones
+  // are cleared, the edge's own and later ones are counted.
+  task automatic test_clip_clear_edge();
+    longint start;
+    longint reference;
+    longint clear_edge;
+    longint expected;
+    longint trial;
+    int     lane;
+    string  pattern;
+
+    hclk_cycles(2);
+    start = hclk_edges + 8;
+    at_hclk_edge(start);
+    expect_write(16'h0020, 32'h0000_1357, OUTCOME_OKAY, "SETTLE placing the edge");
+    reference = settle_edge;
+    at_hclk_edge(start + PHASE_HCLK);
+    expect_write(16'h0020, 32'h0000_2468, OUTCOME_OKAY, "SETTLE placing the edge");
+    check(settle_edge == reference + PHASE_DIV2,
+          $sformatf("SETTLE write %0d hclk cycles later performed %0d clk_div2 edges later, expected %0d",
+                    PHASE_HCLK, settle_edge - reference, PHASE_DIV2));
+
+    trial = 0;
+    for (int kind = 1; kind < 4; kind++) begin
+      pattern = "";
+      for (longint offset = -2; offset <= 2; offset++) begin
+        lane = int'(trial % 4);
+        clip_drive(4'hF, 4'hF, 3);
+        clear_edge  = reference + PHASE_DIV2 * (trial + 2);
+        single_edge = clear_edge + offset;
+        single_held = kind[0] ? 4'hF : 4'h0;
+        single_now  = kind[1] ? 4'hF : 4'h0;
+        at_hclk_edge(start + PHASE_HCLK * (trial + 2));
+        expect_write(CLIP0 + 16'(4 * lane), 32'(trial), OUTCOME_OKAY, "CLIP clear at a placed edge");
+        repeat (4) @(posedge clk_div2);
+        #0.2;
+        expected = (offset >= 0) ? longint'(kind[0]) + longint'(kind[1]) : 0;
+        expect_read(CLIP0 + 16'(4 * lane), 32'(expected),
+                    $sformatf("CLIP%0d cleared at an edge with a flag (held %0d, now %0d) %0d edges after it", lane,
+                              kind[0], kind[1], offset));
+        clip_model[lane] = expected;
+        clip_expect_model("CLIP of the other lanes after a placed clear");
+        pattern = {pattern, $sformatf(" %0d", clip_model[lane])};
+        single_edge = -1;
+        trial++;
+      end
+      $display("tb_ahb_regs: flag (held %0d, now %0d) 2 edges before to 2 after a clear, count after it:%s",
+               kind[0], kind[1], pattern);
+    end
+  endtask
+
+  // Passing 0xFFFF by two, reaching it by one, and staying there
+  task automatic test_clip_hold();
+    for (int l = 0; l < 4; l++) begin
+      clip_clear(l, 32'h0, "CLIP clear before the hold");
+    end
+    clip_drive(4'b1111, 4'b0101, 32767);
+    clip_expect_model("CLIP one step below 0xFFFF");
+    check(clip_model[0] == 65534 && clip_model[1] == 32767, "count model below the hold");
+    clip_drive(4'b0001, 4'b0001, 1);
+    clip_drive(4'b0100, 4'b0000, 1);
+    clip_expect_model("CLIP at 0xFFFF from 0xFFFE");
+    check(clip_model[0] == CLIP_HOLD && clip_model[2] == CLIP_HOLD, "count model at the hold");
+    clip_drive(4'b1111, 4'b1111, 16383);
+    clip_expect_model("CLIP two steps below 0xFFFF");
+    clip_drive(4'b1010, 4'b0000, 400);
+    clip_expect_model("CLIP held at 0xFFFF");
+    check(clip_model[1] == CLIP_HOLD && clip_model[3] == CLIP_HOLD, "count model of every lane at the hold");
+    clip_clear(2, 32'h0, "CLIP2 clear of a held count");
+    clip_drive(4'b0100, 4'b0100, 3);
+    clip_expect_model("CLIP2 counting again after its clear");
+  endtask
+
+  // rst_n with the flags on: the counts are zero while rst_div2_n is low and
+  // count again from the first edge after it
+  task automatic test_clip_engine_reset();
+    int          outcome;
+    logic [31:0] data;
+    clip_drive(4'b0011, 4'b0110, 20);
+    check(clip_model[1] != 0, "counts before rst_n");
+    @(posedge clk_div2);
+    full_held_all = 4'b0011;
+    full_now_all  = 4'b0110;
+    hclk_cycles(3);
+    #0.37;
+    rst_n = 1'b0;
+    hclk_cycles(12);
+    rst_n = 1'b1;
+    @(posedge rst_hclk_engine_n);
+    #0.1;
+    ahb_read(CLIP0 + 16'h4, outcome, data);
+    check(outcome == OUTCOME_ERROR, "CLIP1 read in the first cycle after rst_n");
+    wait_ready("CLIP after rst_n");
+    repeat (37) @(posedge clk_div2);
+    full_held_all = 4'h0;
+    full_now_all  = 4'h0;
+    repeat (2) @(posedge clk_div2);
+    #0.2;
+    clip_expect_model("CLIP counting from the release of rst_div2_n");
+    check(clip_model[1] > 0, "count model after rst_n");
+    expect_write(16'h0014, 32'h0000_007F, OUTCOME_OKAY, "STATUS clear");
+  endtask
+
+  // hresetn alone with the flags on: the counts are kept and go on counting
+  task automatic test_clip_bus_reset();
+    int          outcome;
+    logic [31:0] data;
+    longint      kept;
+    clip_drive(4'b1001, 4'b1100, 11);
+    kept = clip_model[3];
+    check(kept != 0, "counts before hresetn");
+    @(posedge clk_div2);
+    full_held_all = 4'b1001;
+    full_now_all  = 4'b1100;
+    hclk_cycles(2);
+    hresetn = 1'b0;
+    hclk_cycles(6);
+    hresetn = 1'b1;
+    ahb_read(CLIP0 + 16'hC, outcome, data);
+    check(outcome == OUTCOME_ERROR && t_waits[0] == 1, "CLIP3 read in the first cycle after hresetn answered at once with ERROR");
+    while (!u_dut.u_front.link_ready) begin
+      hclk_cycles(1);
+    end
+    @(posedge clk_div2);
+    full_held_all = 4'h0;
+    full_now_all  = 4'h0;
+    repeat (2) @(posedge clk_div2);
+    #0.2;
+    clip_expect_model("CLIP kept and counting through hresetn");
+    check(clip_model[3] > kept + 20, $sformatf("count model through hresetn: %0d after %0d", clip_model[3], kept));
+  endtask
+
   // Shadow of the ten memories as written through the window
   logic [63:0] shadow [10][256];
   logic [9:0]  shadow_known [256];
@@ -1214,6 +1519,11 @@
     test_boot();
     test_registers();
     test_status();
+    test_clip_counts();
+    test_clip_clear_edge();
+    test_clip_hold();
+    test_clip_engine_reset();
+    test_clip_bus_reset();
     test_memory();
 
     for (int delay = 0; delay < 14; delay++) begin
