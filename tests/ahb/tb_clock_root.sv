// ----------------------------------------------------------------------------
// tb_clock_root.sv : testbench for the clock and reset root
// ----------------------------------------------------------------------------
module tb_clock_root;

  localparam real LANE_HALF = 0.452;
  localparam real LANE_PERIOD = 2.0 * LANE_HALF;
  localparam int  EDGES = 4096;

  logic clk_lane;
  logic hclk;
  logic scan_clk;
  logic scan_mode;
  logic rst_n;
  logic hresetn;
  logic tx_in_sync;
  logic clk_lane_root;
  logic clk_div2;
  logic clk_div4;
  logic hclk_root;
  logic rst_lane_n;
  logic rst_div2_n;
  logic rst_div4_n;
  logic rst_hclk_engine_n;
  logic hreset_div2_n;
  logic sync_error;

  dpd_clock_root u_root (
    .clk_lane          (clk_lane),
    .hclk              (hclk),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .rst_n             (rst_n),
    .hresetn           (hresetn),
    .tx_in_sync        (tx_in_sync),
    .clk_lane_root     (clk_lane_root),
    .clk_div2          (clk_div2),
    .clk_div4          (clk_div4),
    .hclk_root         (hclk_root),
    .rst_lane_n        (rst_lane_n),
    .rst_div2_n        (rst_div2_n),
    .rst_div4_n        (rst_div4_n),
    .rst_hclk_engine_n (rst_hclk_engine_n),
    .hreset_div2_n     (hreset_div2_n),
    .sync_error        (sync_error)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic lane_running;
  logic scan_running;

  initial begin
    clk_lane = 1'b0;
    forever begin
      #(LANE_HALF);
      clk_lane = lane_running ? ~clk_lane : 1'b0;
    end
  end

  initial begin
    hclk = 1'b0;
    forever #1.25 hclk = ~hclk;
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #5;
      scan_clk = scan_running ? ~scan_clk : 1'b0;
    end
  end

  // ==========================================================================
  // Edge record
  // ==========================================================================
  // Edge k of clk_lane falls at LANE_HALF + k * LANE_PERIOD. A gated clock
  // that is high just after edge k rose at edge k.
  int   edge_index;
  logic div2_rose [EDGES];
  logic div4_rose [EDGES];
  logic root_rose [EDGES];
  logic div2_reset_at [EDGES];
  logic div4_reset_at [EDGES];

  initial begin
    edge_index = -1;
  end

  initial forever begin
    @(posedge clk_lane);
    if (!scan_mode) begin
      edge_index = int'(($realtime - LANE_HALF) / LANE_PERIOD);
      #0.1;
      if (edge_index < EDGES) begin
        div2_rose[edge_index] = clk_div2;
        div4_rose[edge_index] = clk_div4;
        root_rose[edge_index] = clk_lane_root;
        div2_reset_at[edge_index] = rst_div2_n;
        div4_reset_at[edge_index] = rst_div4_n;
      end
    end
  end

  int sync_error_pulses;
  int sync_error_long;
  logic sync_error_last;

  initial forever begin
    @(posedge clk_div2);
    #0.1;
    if (sync_error) begin
      sync_error_pulses++;
      if (sync_error_last) begin
        sync_error_long++;
      end
    end
    sync_error_last = sync_error;
  end

  int div2_reset_rises;
  int div4_reset_rises;

  initial forever begin
    @(posedge rst_div2_n);
    div2_reset_rises++;
  end

  initial forever begin
    @(posedge rst_div4_n);
    div4_reset_rises++;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  int checks;
  int failures;

  task automatic check(input logic condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL at %0t: %s", $realtime, what);
    end
  endtask

  // Waits until just after clk_lane edge `index`
  task automatic after_edge(input int index);
    real target;
    target = LANE_HALF + index * LANE_PERIOD + 0.2;
    if (target > $realtime) begin
      /* verilator lint_off ZERODLY */
      #(target - $realtime);
      /* verilator lint_on ZERODLY */
    end
  endtask

  // Drives tx_in_sync so that edge `index` registers it
  task automatic sync_at(input int index);
    after_edge(index - 1);
    tx_in_sync = 1'b1;
    after_edge(index);
    tx_in_sync = 1'b0;
  endtask

  // Every edge in [first, last] has both divided clocks rising
  task automatic check_full_rate(input int first, input int last, input string what);
    int bad;
    bad = 0;
    for (int k = first; k <= last; k++) begin
      if (!div2_rose[k] || !div4_rose[k] || !root_rose[k]) begin
        bad++;
      end
    end
    check(bad == 0, $sformatf("%s: %0d edges in %0d..%0d without a divided edge", what, bad, first, last));
  endtask

  // Divided edges in [first, last] follow the phase of t0
  task automatic check_phase(input int t0, input int first, input int last, input string what);
    int bad;
    logic want2;
    logic want4;
    bad = 0;
    for (int k = first; k <= last; k++) begin
      want2 = k >= t0 + 4 && (k - t0) % 2 == 0;
      want4 = k >= t0 + 4 && (k - t0) % 4 == 0;
      if (div2_rose[k] !== want2 || div4_rose[k] !== want4 || root_rose[k] !== 1'b1) begin
        bad++;
        if (bad < 4) begin
          $display("  edge %0d (t0 %0d): div2 %b want %b, div4 %b want %b",
                   k, t0, div2_rose[k], want2, div4_rose[k], want4);
        end
      end
    end
    check(bad == 0, $sformatf("%s: %0d edges off phase in %0d..%0d", what, bad, first, last));
  endtask

  // Divided resets leave reset together after edge t0 + 12
  task automatic check_release(input int t0, input string what);
    check(div2_reset_at[t0 + 11] == 1'b0 && div4_reset_at[t0 + 11] == 1'b0,
          $sformatf("%s: divided reset released before t0 + 12", what));
    check(div2_reset_at[t0 + 12] == 1'b1 && div4_reset_at[t0 + 12] == 1'b1,
          $sformatf("%s: divided reset not released at t0 + 12", what));
  endtask

  // Divided resets asserted at every edge in [first, last]
  task automatic check_held(input int first, input int last, input string what);
    int bad;
    bad = 0;
    for (int k = first; k <= last; k++) begin
      if (div2_reset_at[k] !== 1'b0 || div4_reset_at[k] !== 1'b0) begin
        bad++;
        if (bad < 4) begin
          $display("  edge %0d: rst_div2_n %b, rst_div4_n %b, want 0",
                   k, div2_reset_at[k], div4_reset_at[k]);
        end
      end
    end
    check(bad == 0, $sformatf("%s: %0d edges in %0d..%0d with a divided reset released", what, bad, first, last));
  endtask

  // rst_n pulse of 100 ps ending 100 ps before edge t0 + offset, then a new t0
  task automatic short_reset(inout int t0, input int offset, input string what);
    int pulse_edge;
    int div2_before;
    int div4_before;

    // Pulse in the low phase before the edge
    pulse_edge = t0 + offset;
    check(edge_index < pulse_edge - 1, $sformatf("%s: edge %0d already passed", what, pulse_edge));
    after_edge(pulse_edge - 1);
    check(rst_div2_n == 1'b1 && rst_div4_n == 1'b1, $sformatf("%s: divided resets not released before the pulse", what));
    div2_before = div2_reset_rises;
    div4_before = div4_reset_rises;
    #(LANE_PERIOD - 0.4);
    rst_n = 1'b0;
    #0.01;
    check(rst_lane_n == 1'b0 && rst_div2_n == 1'b0 && rst_div4_n == 1'b0,
          $sformatf("%s: rst_n assertion not asynchronous", what));
    #0.09;
    rst_n = 1'b1;

    // Held without a sync
    after_edge(pulse_edge + 40);
    check(div2_rose[pulse_edge] === (offset % 2 == 0) && div4_rose[pulse_edge] === (offset % 4 == 0),
          $sformatf("%s: divided edges at edge %0d not as placed", what, pulse_edge));
    check_held(pulse_edge, pulse_edge + 40, what);
    check(div2_reset_rises == div2_before && div4_reset_rises == div4_before,
          $sformatf("%s: divided reset rose %0d and %0d times without a sync", what,
                    div2_reset_rises - div2_before, div4_reset_rises - div4_before));

    // First sync after the pulse
    t0 = pulse_edge + 44;
    sync_at(t0);
    after_edge(t0 + 40);
    check_full_rate(pulse_edge + 1, t0, $sformatf("%s, before first sync", what));
    check_phase(t0, t0 + 1, t0 + 40, what);
    check_release(t0, what);
    check(div2_reset_rises == div2_before + 1 && div4_reset_rises == div4_before + 1,
          $sformatf("%s: divided reset rose %0d and %0d times up to t0 + 40, not once", what,
                    div2_reset_rises - div2_before, div4_reset_rises - div4_before));
  endtask

  // One reset, release and first sync at phase `t0`
  task automatic reset_and_sync(input int offset, input string what);
    int release_edge;
    int t0;

    // Asynchronous assertion between edges
    #0.13;
    rst_n = 1'b0;
    #0.01;
    check(rst_lane_n == 1'b0 && rst_div2_n == 1'b0 && rst_div4_n == 1'b0,
          $sformatf("%s: rst_n assertion not asynchronous", what));
    release_edge = edge_index + 8;
    after_edge(release_edge - 6);

    // Syncs while in reset move nothing
    sync_at(release_edge - 3);
    after_edge(release_edge - 1);
    rst_n = 1'b1;
    after_edge(release_edge + 2);
    check(rst_lane_n == 1'b1, $sformatf("%s: rst_lane_n not released", what));
    check_full_rate(release_edge - 5, release_edge + 2, $sformatf("%s, held counter", what));

    // First sync after the release
    t0 = release_edge + 6 + offset;
    sync_at(t0);
    after_edge(t0 + 40);
    check_full_rate(release_edge - 5, t0, $sformatf("%s, before first sync", what));
    check_phase(t0, t0 + 1, t0 + 40, what);
    check_release(t0, what);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int t0;
  int pulses_before;

  initial begin
    checks = 0;
    failures = 0;
    sync_error_pulses = 0;
    sync_error_long = 0;
    sync_error_last = 1'b0;
    div2_reset_rises = 0;
    div4_reset_rises = 0;
    lane_running = 1'b1;
    scan_running = 1'b1;
    scan_mode = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    tx_in_sync = 1'b0;

    // Counter held in reset
    after_edge(20);
    check(rst_lane_n == 1'b0 && rst_div2_n == 1'b0 && rst_div4_n == 1'b0, "resets asserted at start");
    check_full_rate(4, 20, "in reset");

    // First release and sync
    rst_n = 1'b1;
    hresetn = 1'b1;
    after_edge(40);
    check_full_rate(4, 40, "after release without sync");
    check(rst_div2_n == 1'b0 && rst_div4_n == 1'b0, "divided resets held until the first sync");
    t0 = 43;
    sync_at(t0);
    after_edge(t0 + 40);
    check_phase(t0, t0 + 1, t0 + 40, "first sync");
    check_release(t0, "first sync");
    check(sync_error_pulses == 0, "no sync error after the first sync");

    // Later syncs in phase
    sync_at(t0 + 48);
    sync_at(t0 + 64);
    after_edge(t0 + 90);
    check(sync_error_pulses == 0, "no sync error for syncs in phase");
    check_phase(t0, t0 + 1, t0 + 90, "syncs in phase");

    // Later syncs off phase
    for (int shift = 1; shift < 4; shift++) begin
      pulses_before = sync_error_pulses;
      sync_at(t0 + 96 + 16 * shift + shift);
      after_edge(t0 + 96 + 16 * shift + 12);
      check(sync_error_pulses == pulses_before + 1,
            $sformatf("one sync error pulse for a sync off by %0d", shift));
    end
    check(sync_error_long == 0, "sync error pulses last one clk_div2 cycle");
    after_edge(t0 + 200);
    check_phase(t0, t0 + 1, t0 + 200, "syncs off phase move nothing");

    // Reset again at each phase
    for (int offset = 0; offset < 4; offset++) begin
      reset_and_sync(offset, $sformatf("reset, sync offset %0d", offset));
    end

    // Sync at the release edge does not count
    #0.13;
    rst_n = 1'b0;
    after_edge(edge_index + 6);
    begin
      int release_edge;

      // rst_n rises after edge R - 2, so rst_lane_n rises at edge R
      release_edge = edge_index + 2;
      rst_n = 1'b1;
      sync_at(release_edge);
      check(rst_lane_n == 1'b1, "released for the release-edge sync");
      t0 = release_edge + 9;
      sync_at(t0);
      after_edge(t0 + 30);
      check_full_rate(release_edge + 1, t0, "sync at the release edge ignored");
      check_phase(t0, t0 + 1, t0 + 30, "first sync after the release edge");
    end

    // Short rst_n pulses before a divided edge
    short_reset(t0, 44, "short reset before a clk_div4 edge");
    short_reset(t0, 46, "short reset before a clk_div2 edge only");

    // Engine reset into hclk, both edges on hclk
    @(posedge hclk);
    #0.3;
    rst_n = 1'b0;
    #0.01;
    check(rst_hclk_engine_n == 1'b1, "rst_hclk_engine_n not asserted asynchronously");
    @(posedge hclk);
    #0.01;
    check(rst_hclk_engine_n == 1'b1, "rst_hclk_engine_n after one hclk edge");
    @(posedge hclk);
    #0.01;
    check(rst_hclk_engine_n == 1'b0, "rst_hclk_engine_n asserted after two hclk edges");
    #0.3;
    rst_n = 1'b1;
    @(posedge hclk);
    #0.01;
    check(rst_hclk_engine_n == 1'b0, "rst_hclk_engine_n held after one hclk edge");
    @(posedge hclk);
    #0.01;
    check(rst_hclk_engine_n == 1'b1, "rst_hclk_engine_n released after two hclk edges");

    // hresetn into clk_div2, both edges on clk_div2
    @(posedge clk_div2);
    #0.1;
    hresetn = 1'b0;
    #0.01;
    check(hreset_div2_n == 1'b1, "hreset_div2_n not asserted asynchronously");
    @(posedge clk_div2);
    #0.01;
    check(hreset_div2_n == 1'b1, "hreset_div2_n after one clk_div2 edge");
    @(posedge clk_div2);
    #0.01;
    check(hreset_div2_n == 1'b0, "hreset_div2_n asserted after two clk_div2 edges");
    hresetn = 1'b1;
    @(posedge clk_div2);
    @(posedge clk_div2);
    #0.01;
    check(hreset_div2_n == 1'b1, "hreset_div2_n released after two clk_div2 edges");

    // Scan shift: scan_clk on every root clock, gates open
    t0 = edge_index + 3;
    sync_at(t0);
    after_edge(t0 + 20);
    scan_mode = 1'b1;
    lane_running = 1'b0;
    begin
      int lane_edges;
      int div2_edges;
      int div4_edges;
      int hclk_edges;
      lane_edges = 0;
      div2_edges = 0;
      div4_edges = 0;
      hclk_edges = 0;
      #20;
      fork
        begin
          repeat (16) @(posedge scan_clk);
          #1;
        end
        forever @(posedge clk_lane_root) lane_edges++;
        forever @(posedge clk_div2) div2_edges++;
        forever @(posedge clk_div4) div4_edges++;
        forever @(posedge hclk_root) hclk_edges++;
      join_any
      disable fork;
      check(lane_edges == 16 && div2_edges == 16 && div4_edges == 16 && hclk_edges == 16,
            $sformatf("scan shift edges lane %0d div2 %0d div4 %0d hclk %0d of 16",
                      lane_edges, div2_edges, div4_edges, hclk_edges));
    end

    $display("tb_clock_root: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "tb_clock_root failed");
    end
    $finish;
  end

endmodule
