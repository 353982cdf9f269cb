// ----------------------------------------------------------------------------
// tb_lane_reset.sv : lane swap state across short rst_n pulses
// ----------------------------------------------------------------------------
module tb_lane_reset;
  import dpd_pkg::*;

  localparam real LANE_HALF     = 0.452;
  localparam real LANE_PERIOD   = 2.0 * LANE_HALF;
  localparam real DRIVE_DELAY   = 0.1;
  localparam int  EDGES         = 16384;
  localparam int  LATENCY       = 16;
  localparam int  SYNC_PERIOD   = 64;
  localparam int  SYNC_PHASE    = 15;
  localparam int  FRAME_PERIOD  = 97;
  localparam int  FRAME_PHASE   = 40;
  localparam int  AFTER_SWAP    = 64;
  localparam int  AFTER_RELEASE = 200;

  // Case A's pulse ends before this edge, rst_n low from 2,866,709 to
  // 2,867,274 ps
  localparam int  CASE_A_EDGE   = 3172;

  // ==========================================================================
  // Clock and reset root, reset stages and lane, wired as in the top
  // ==========================================================================
  logic        clk_lane   = 1'b0;
  logic        rst_n      = 1'b0;
  logic        tx_in_sync = 1'b0;
  logic        clk_lane_root;
  logic        clk_div2;
  logic        clk_div4;
  logic        hclk_root;
  logic        root_rst_lane_n;
  logic        root_rst_div2_n;
  logic        rst_div4_n;
  logic        rst_hclk_engine_n;
  logic        hreset_div2_n;
  logic        sync_error;

  // hclk is held low: nothing here reads the hclk side of the root
  dpd_clock_root u_clock_root (
    .clk_lane          (clk_lane),
    .hclk              (1'b0),
    .scan_clk          (1'b0),
    .scan_mode         (1'b0),
    .rst_n             (rst_n),
    .hresetn           (1'b1),
    .tx_in_sync        (tx_in_sync),
    .clk_lane_root     (clk_lane_root),
    .clk_div2          (clk_div2),
    .clk_div4          (clk_div4),
    .hclk_root         (hclk_root),
    .rst_lane_n        (root_rst_lane_n),
    .rst_div2_n        (root_rst_div2_n),
    .rst_div4_n        (rst_div4_n),
    .rst_hclk_engine_n (rst_hclk_engine_n),
    .hreset_div2_n     (hreset_div2_n),
    .sync_error        (sync_error)
  );

  logic lane_rst_lane_n;
  logic lane_rst_div2_n;

  dpd_reset_stage u_reset_lane0 (.clk(clk_lane_root), .reset_in_n(root_rst_lane_n), .reset_out_n(lane_rst_lane_n));
  dpd_reset_stage u_reset_div2_lane0 (.clk(clk_div2), .reset_in_n(root_rst_div2_n), .reset_out_n(lane_rst_div2_n));

  logic [31:0] tx_in_iq    = '0;
  logic        tx_frame    = 1'b0;
  logic [31:0] tx_out_iq;
  logic        lane_en     = 1'b1;
  logic        tap_phase   = 1'b0;
  logic [31:0] tap_iq;
  logic        coef_we     = 1'b0;
  logic [2:0]  coef_addr   = '0;
  logic [31:0] coef_wdata  = '0;
  logic        coef_arm    = 1'b0;
  logic        coef_disarm = 1'b0;
  logic        coef_armed;
  logic        coef_bank;
  logic [5:0]  scan_out;

  dpd_lane u_lane0 (
    .clk_lane    (clk_lane_root),
    .clk_div2    (clk_div2),
    .rst_lane_n  (lane_rst_lane_n),
    .rst_div2_n  (lane_rst_div2_n),
    .tx_in_iq    (tx_in_iq),
    .tx_frame    (tx_frame),
    .tx_out_iq   (tx_out_iq),
    .lane_en     (lane_en),
    .tap_phase   (tap_phase),
    .tap_iq      (tap_iq),
    .coef_we     (coef_we),
    .coef_addr   (coef_addr),
    .coef_wdata  (coef_wdata),
    .coef_arm    (coef_arm),
    .coef_disarm (coef_disarm),
    .coef_armed  (coef_armed),
    .coef_bank   (coef_bank),
    .scan_en     (1'b0),
    .scan_in     (6'd0),
    .scan_out    (scan_out)
  );

  logic unused;
  assign unused = ^{clk_div4, hclk_root, rst_div4_n, rst_hclk_engine_n, hreset_div2_n, sync_error,
                    tap_iq, scan_out};

  // ==========================================================================
  // Results
  // ==========================================================================
  int    checks   = 0;
  int    failures = 0;
  string case_name = "start";

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) begin
      failures++;
      $display("FAIL [case %s] at %0d ps: %s", case_name, now_ps(), what);
    end
  endfunction

  // A real variable keeps the fraction, which a cast of $realtime drops here
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic longint edge_ps(int index);
    longint wide;
    wide = longint'(index);
    return wide * 904;
  endfunction

  // ==========================================================================
  // Clock, sync and sample stream
  // ==========================================================================
  // Rising edge k of clk_lane falls at k * 904 ps. The stream for edge k is
  // driven 200 ps after edge k - 1.
  int lane_edge = 0;

  initial begin
    #(LANE_PERIOD);
    forever begin
      lane_edge++;
      clk_lane = 1'b1;
      #(LANE_HALF);
      clk_lane = 1'b0;
      #(LANE_HALF);
    end
  end

  logic [31:0] sample_at [EDGES];
  bit          frame_at  [EDGES];
  bit          frames_on = 1'b0;

  // Both parts nonzero, so that every output carries its own sample
  function automatic logic [31:0] fresh_sample();
    logic [15:0] i;
    logic [15:0] q;
    i = 16'($urandom);
    q = 16'($urandom);
    if (i == 16'd0) begin
      i = 16'h0101;
    end
    if (q == 16'd0) begin
      q = 16'hfefe;
    end
    return {i, q};
  endfunction

  always @(posedge clk_lane) begin
    int next;
    next = lane_edge + 1;
    #0.2;
    if (next < EDGES) begin
      sample_at[next] = fresh_sample();
      frame_at[next]  = frames_on && next % FRAME_PERIOD == FRAME_PHASE;
      tx_in_iq        = sample_at[next];
      tx_frame        = frame_at[next];
    end
    tx_in_sync = next % SYNC_PERIOD == SYNC_PHASE;
  end

  // ==========================================================================
  // Actuator arithmetic of the specification
  // ==========================================================================
  function automatic longint part_of(logic [31:0] word, int part);
    return (part == 0) ? longint'($signed(word[31:16])) : longint'($signed(word[15:0]));
  endfunction

  function automatic longint isqrt(longint s);
    longint r;
    r = 0;
    for (int bit_index = 15; bit_index >= 0; bit_index--) begin
      longint trial;
      trial = r | (longint'(1) << bit_index);
      if (trial * trial <= s) begin
        r = trial;
      end
    end
    return r;
  endfunction

  function automatic longint envelope(logic [31:0] x);
    longint i;
    longint q;
    longint s;
    longint r;
    i = part_of(x, 0);
    q = part_of(x, 1);
    s = i * i + q * q;
    r = isqrt(s);
    return r + ((s - r * r > r) ? 1 : 0);
  endfunction

  function automatic longint sat16(longint v);
    if (v > 32767) begin
      return 32767;
    end
    if (v < -32768) begin
      return -32768;
    end
    return v;
  endfunction

  function automatic longint sym16(longint v);
    return (v == -32768) ? -32767 : v;
  endfunction

  function automatic logic [31:0] actuator(logic [BRANCHES-1:0][31:0] x, logic [COEFS-1:0][31:0] c);
    longint acc_re;
    longint acc_im;
    acc_re = 0;
    acc_im = 0;
    for (int branch = 0; branch < BRANCHES; branch++) begin
      longint xr, xi, e, ur, ui, pr, pi, vr, vi;
      xr = part_of(x[branch], 0);
      xi = part_of(x[branch], 1);
      e  = envelope(x[branch]);
      ur = xr * part_of(c[2*branch], 0) - xi * part_of(c[2*branch], 1);
      ui = xr * part_of(c[2*branch], 1) + xi * part_of(c[2*branch], 0);
      pr = xr * part_of(c[2*branch+1], 0) - xi * part_of(c[2*branch+1], 1);
      pi = xr * part_of(c[2*branch+1], 1) + xi * part_of(c[2*branch+1], 0);
      vr = (pr + 8192) >>> 14;
      vi = (pi + 8192) >>> 14;
      acc_re += 2 * ur + vr * e;
      acc_im += 2 * ui + vi * e;
    end
    return {16'(sym16(sat16((acc_re + 16384) >>> 15))),
            16'(sym16(sat16((acc_im + 16384) >>> 15)))};
  endfunction

  // ==========================================================================
  // Coefficient sets
  // ==========================================================================
  localparam logic [COEFS-1:0][31:0] IDENTITY_SET = (COEFS * 32)'(COEF_ONE);
  localparam logic [31:0]            STRAY_WORD   = 32'h1234_5678;

  function automatic logic [COEFS-1:0][31:0] written_set(int set_index);
    logic [31:0]            words [2][6];
    logic [COEFS-1:0][31:0] set_words;
    words[0] = '{32'h3c00_0800, 32'h0400_fe00, 32'hf800_0600, 32'h0200_0100, 32'h0100_ff00, 32'hff80_0080};
    words[1] = '{32'h2a00_f400, 32'hfc00_0300, 32'h0900_fa00, 32'hfe00_0200, 32'h0080_0100, 32'h0040_ffc0};
    for (int a = 0; a < COEFS; a++) begin
      set_words[a] = words[set_index][a];
    end
    return set_words;
  endfunction

  // ==========================================================================
  // Lane model: banks, swap and expected outputs
  // ==========================================================================
  // alive_at[k] is the lane's rst_lane_n before edge k. The output loaded at
  // edge e belongs to the sample registered at e - 15 and is zero unless the
  // lane was out of reset at every edge from that sample to e. A delayed term
  // counts only if no reset edge lies between its sample and the new one.
  bit                     alive_at  [EDGES];
  logic [31:0]            result_of [EDGES];
  bit                     div2_at   [EDGES];
  logic [COEFS-1:0][31:0] model_active    = IDENTITY_SET;
  logic [COEFS-1:0][31:0] model_shadow    = IDENTITY_SET;
  bit                     swap_pending    = 1'b0;
  int                     model_swap_edge = -1;

  function automatic bit alive_span(int first, int last);
    if (first < 1) begin
      return 1'b0;
    end
    for (int k = first; k <= last; k++) begin
      if (!alive_at[k]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void model_edge(int edge_index);
    logic [BRANCHES-1:0][31:0] x;
    if (!alive_at[edge_index]) begin
      model_active = IDENTITY_SET;
      model_shadow = IDENTITY_SET;
      swap_pending = 1'b0;
    end else if (frame_at[edge_index] && swap_pending) begin
      logic [COEFS-1:0][31:0] held;
      held            = model_active;
      model_active    = model_shadow;
      model_shadow    = held;
      swap_pending    = 1'b0;
      model_swap_edge = edge_index;
    end
    for (int branch = 0; branch < BRANCHES; branch++) begin
      int from;
      from = edge_index - 2 * branch;
      x[branch] = alive_span(from, edge_index) ? sample_at[from] : 32'd0;
    end
    result_of[edge_index] = actuator(x, model_active);
  endfunction

  // ==========================================================================
  // Edge monitor, 300 ps after each clk_lane edge
  // ==========================================================================
  bit     output_watch    = 1'b0;
  int     window_start    = 0;
  int     window_outputs  = 0;
  int     window_after    = 0;
  int     window_misses   = 0;
  string  window_first    = "";

  bit     status_watch    = 1'b0;
  bit     bank_watch      = 1'b0;
  int     status_edges    = 0;
  int     armed_misses    = 0;
  int     bank_misses     = 0;
  string  armed_first     = "";
  string  bank_first      = "";

  logic   armed_last      = 1'b0;
  logic   bank_last       = 1'b0;
  int     armed_fall_edge = -1;
  int     bank_edge       = -1;
  int     released_edges  = 0;
  int     div2_low_edge   = -1;
  int     div2_high_edge  = -1;

  always @(posedge clk_lane) begin
    int e;
    e = lane_edge;
    #0.3;
    if (e + 1 < EDGES) begin
      div2_at[e]      = clk_div2;
      alive_at[e + 1] = lane_rst_lane_n;
      model_edge(e + 1);

      // Outputs
      if (output_watch && e >= 8) begin
        logic [31:0] expected;
        int          from;
        from     = e - (LATENCY - 1);
        expected = alive_span(from, e) ? result_of[from] : 32'd0;
        window_outputs++;
        if (model_swap_edge >= window_start && from >= model_swap_edge) begin
          window_after++;
        end
        if (tx_out_iq != expected) begin
          if (window_misses == 0) begin
            window_first = $sformatf("edge %0d (%0d ps) tx_out_iq %08x, expected %08x for %08x of edge %0d",
                                     e, edge_ps(e), tx_out_iq, expected, sample_at[from], from);
          end
          window_misses++;
        end
      end

      // Status ports at clk_div2 edges
      if (div2_at[e]) begin
        if (coef_armed != armed_last && !coef_armed) begin
          armed_fall_edge = e;
        end
        if (coef_bank != bank_last) begin
          bank_edge = e;
        end
        armed_last = coef_armed;
        bank_last  = coef_bank;

        if (status_watch) begin
          status_edges++;
          if (coef_armed) begin
            if (armed_misses == 0) begin
              armed_first = $sformatf("edge %0d (%0d ps)", e, edge_ps(e));
            end
            armed_misses++;
          end
          if (bank_watch && coef_bank) begin
            if (bank_misses == 0) begin
              bank_first = $sformatf("edge %0d (%0d ps)", e, edge_ps(e));
            end
            bank_misses++;
          end
          // coef_bank takes the reset at the clk_div2 edge after the lane's
          // rst_div2_n falls, and may show the old bank until then.
          if (!lane_rst_div2_n && !bank_watch) begin
            bank_watch    = 1'b1;
            div2_low_edge = e;
          end
          if (lane_rst_div2_n && bank_watch) begin
            if (div2_high_edge < 0) begin
              div2_high_edge = e;
            end
            released_edges++;
          end
        end
      end
    end
  end

  task automatic open_outputs();
    output_watch   = 1'b1;
    window_start   = lane_edge;
    window_outputs = 0;
    window_after   = 0;
    window_misses  = 0;
    window_first   = "";
  endtask

  // min_after counts outputs of samples registered at or after a swap made
  // while the window was open.
  task automatic close_outputs(string what, int min_after);
    check(window_misses == 0,
          $sformatf("%s: %0d of %0d outputs wrong, first at %s", what, window_misses,
                    window_outputs, window_first));
    if (min_after > 0) begin
      check(window_after >= min_after,
            $sformatf("%s: %0d outputs after the swap compared, %0d wanted", what, window_after,
                      min_after));
    end
    output_watch = 1'b0;
  endtask

  task automatic open_status();
    status_watch   = 1'b1;
    bank_watch     = 1'b0;
    status_edges   = 0;
    armed_misses   = 0;
    bank_misses    = 0;
    armed_first    = "";
    bank_first     = "";
    released_edges = 0;
  endtask

  task automatic close_status(string what);
    check(armed_misses == 0,
          $sformatf("%s: coef_armed high at %0d of %0d clk_div2 edges, first at %s", what,
                    armed_misses, status_edges, armed_first));
    check(bank_misses == 0,
          $sformatf("%s: coef_bank 1 at %0d of %0d clk_div2 edges, first at %s", what,
                    bank_misses, status_edges, bank_first));
    check(status_edges > 0, $sformatf("%s: no clk_div2 edge watched", what));
  endtask

  // ==========================================================================
  // Bench controls
  // ==========================================================================
  task automatic wait_until(real target);
    if (target > $realtime) begin
      /* verilator lint_off ZERODLY */
      #(target - $realtime);
      /* verilator lint_on ZERODLY */
    end
  endtask

  task automatic lane_edges(int count);
    repeat (count) @(posedge clk_lane);
  endtask

  // Like a clk_div2 register of the top: a short delay after the edge
  task automatic div2_step();
    @(posedge clk_div2);
    #(DRIVE_DELAY);
  endtask

  task automatic write_word(int address, logic [31:0] data);
    div2_step();
    coef_we    = 1'b1;
    coef_addr  = 3'(address);
    coef_wdata = data;
    model_shadow[address] = data;
    div2_step();
    coef_we = 1'b0;
  endtask

  task automatic write_set(logic [COEFS-1:0][31:0] words);
    for (int a = 0; a < COEFS; a++) begin
      div2_step();
      coef_we    = 1'b1;
      coef_addr  = 3'(a);
      coef_wdata = words[a];
      model_shadow[a] = words[a];
    end
    div2_step();
    coef_we = 1'b0;
  endtask

  function automatic bit wait_result(bit ok, string what);
    check(ok, what);
    return ok;
  endfunction

  task automatic wait_armed(logic level, int limit, output bit ok);
    int waited;
    waited = 0;
    while (coef_armed != level && waited < limit) begin
      div2_step();
      waited++;
    end
    ok = coef_armed == level;
  endtask

  // The arm is sent just after a strobe, so that the next strobe is the one
  // that must swap
  task automatic arm(string what);
    while (lane_edge % FRAME_PERIOD != FRAME_PHASE + 1) begin
      @(posedge clk_lane);
    end
    div2_step();
    coef_arm     = 1'b1;
    swap_pending = 1'b1;
    div2_step();
    coef_arm = 1'b0;
    check(coef_armed == 1'b0, $sformatf("%s: coef_armed high at the edge that registers the arm", what));
    div2_step();
    check(coef_armed == 1'b1, $sformatf("%s: coef_armed low at the clk_div2 edge after the arm", what));
  endtask

  // The strobe that swaps is registered at model_swap_edge, and both status
  // ports change together within eight clk_lane cycles of it
  task automatic expect_swap(logic bank_after, string what);
    bit ok;
    int strobe_before;
    strobe_before = model_swap_edge;
    wait_armed(1'b0, FRAME_PERIOD + 8, ok);
    check(ok, $sformatf("%s: coef_armed still high one frame after the arm", what));
    div2_step();
    div2_step();
    check(model_swap_edge != strobe_before, $sformatf("%s: no strobe sent while armed", what));
    check(coef_bank == bank_after, $sformatf("%s: coef_bank %0d after the strobe, %0d expected", what,
                                             coef_bank, bank_after));
    check(armed_fall_edge == bank_edge,
          $sformatf("%s: coef_armed fell at edge %0d, coef_bank changed at edge %0d", what,
                    armed_fall_edge, bank_edge));
    check(armed_fall_edge > model_swap_edge && armed_fall_edge - model_swap_edge <= 8,
          $sformatf("%s: coef_armed fell at edge %0d, strobe at edge %0d", what, armed_fall_edge,
                    model_swap_edge));
  endtask

  // First edge at or after `first` with the lane out of reset, seen from the
  // bench 300 ps after the edge before it
  function automatic int first_alive(int first, int last);
    for (int k = first; k <= last; k++) begin
      if (alive_at[k]) begin
        return k;
      end
    end
    return -1;
  endfunction

  // ==========================================================================
  // One case: fresh start, one arm, short pulse before edge P
  // ==========================================================================
  int     pulse_edge;
  longint fall_ps;
  longint rise_ps;
  int     pulse_high_edge;

  task automatic run_steps(bit on_div2_edge, int earliest, real fall_after, real width);
    int release_edge;
    int accepted;

    // ------------------------------------------------------------------------
    // Fresh start and one swap
    // ------------------------------------------------------------------------
    open_outputs();
    frames_on = 1'b1;
    @(posedge clk_lane);
    #0.15;
    rst_n = 1'b0;
    lane_edges(40);
    #0.15;
    rst_n = 1'b1;
    release_edge = lane_edge + 1;

    while (!lane_rst_div2_n && lane_edge < release_edge + 4 * SYNC_PERIOD) begin
      @(posedge clk_lane);
    end
    if (!wait_result(lane_rst_div2_n, "start: the lane's rst_div2_n did not rise")) begin
      return;
    end
    accepted = first_alive(release_edge, release_edge + 8);
    check(accepted == release_edge + 3 || accepted == release_edge + 4,
          $sformatf("start: first sample accepted at edge %0d, rst_n released before edge %0d",
                    accepted, release_edge));
    div2_step();
    div2_step();
    check(coef_armed == 1'b0 && coef_bank == 1'b0,
          $sformatf("start: coef_armed %0d, coef_bank %0d after the reset", coef_armed, coef_bank));

    write_set(written_set(0));
    arm("first arm");
    expect_swap(1'b1, "first swap");

    // Odd counts of arms and writes leave both toggles at 1, and the port
    // registers keep a stray word for address 0 through the reset.
    write_word(0, STRAY_WORD);
    lane_edges(AFTER_SWAP + LATENCY + 8);
    close_outputs("start and the swap to the written set", AFTER_SWAP);

    // ------------------------------------------------------------------------
    // Short pulse before edge P, strobes stopped
    // ------------------------------------------------------------------------
    frames_on  = 1'b0;
    pulse_edge = (lane_edge + 30 > earliest) ? lane_edge + 30 : earliest;
    while ((pulse_edge - SYNC_PHASE) % SYNC_PERIOD != (on_div2_edge ? 20 : 21)) begin
      pulse_edge++;
    end

    wait_until((pulse_edge - 1) * LANE_PERIOD + fall_after);
    open_outputs();
    open_status();
    div2_low_edge  = -1;
    div2_high_edge = -1;
    rst_n   = 1'b0;
    fall_ps = now_ps();
    /* verilator lint_off ZERODLY */
    #(width);
    /* verilator lint_on ZERODLY */
    rst_n   = 1'b1;
    rise_ps = now_ps();

    check(fall_ps > edge_ps(pulse_edge - 1) && rise_ps < edge_ps(pulse_edge),
          $sformatf("pulse %0d..%0d ps not inside the cycle before edge %0d", fall_ps, rise_ps,
                    pulse_edge));

    lane_edges(8);
    check(div2_at[pulse_edge] == on_div2_edge,
          $sformatf("edge P %0d: clk_div2 edge %0d, case wants %0d", pulse_edge, div2_at[pulse_edge],
                    on_div2_edge));
    check(!alive_at[pulse_edge + 1], "the pulse did not reach the lane's rst_lane_n");
    accepted = first_alive(pulse_edge + 1, pulse_edge + 8);
    check(accepted == pulse_edge + 3 || accepted == pulse_edge + 4,
          $sformatf("first sample after the pulse accepted at edge %0d, P is %0d", accepted,
                    pulse_edge));
    check(bank_watch, "the pulse did not reach the lane's rst_div2_n within 8 edges");
    pulse_high_edge = accepted - 1;

    // ------------------------------------------------------------------------
    // No arm and no swap through the divided reset and 200 cycles after it
    // ------------------------------------------------------------------------
    while (released_edges < AFTER_RELEASE &&
           lane_edge < pulse_edge + 4 * SYNC_PERIOD + 2 * AFTER_RELEASE) begin
      @(posedge clk_lane);
    end
    if (!wait_result(released_edges >= AFTER_RELEASE,
                     $sformatf("the lane's rst_div2_n high at only %0d clk_div2 edges after the pulse",
                               released_edges))) begin
      return;
    end
    close_status("strobes stopped, from the pulse to 200 clk_div2 cycles after the release");

    open_status();
    bank_watch = 1'b1;
    frames_on  = 1'b1;
    lane_edges(5 * FRAME_PERIOD);
    close_status("5 strobes without an arm");
    status_watch = 1'b0;
    close_outputs("identity from the pulse through the strobes without an arm", 0);

    // ------------------------------------------------------------------------
    // Arm without a write: the identity set comes in
    // ------------------------------------------------------------------------
    open_outputs();
    arm("arm after the pulse");
    expect_swap(1'b1, "swap after the pulse");
    lane_edges(AFTER_SWAP + LATENCY + 8);
    close_outputs("identity after the swap to bank 1", AFTER_SWAP);

    // ------------------------------------------------------------------------
    // A written set swaps in at the next strobe
    // ------------------------------------------------------------------------
    open_outputs();
    write_set(written_set(1));
    arm("arm of a written set");
    expect_swap(1'b0, "swap back to bank 0");
    lane_edges(AFTER_SWAP + LATENCY + 8);
    close_outputs("written set after the swap to bank 0", AFTER_SWAP);
  endtask

  int case_checks   [2];
  int case_failures [2];

  task automatic run_case(int index, string name, bit on_div2_edge, int earliest, real fall_after,
                          real width);
    int    checks_before;
    int    failures_before;
    string edge_kind;
    case_name       = name;
    checks_before   = checks;
    failures_before = failures;
    pulse_edge      = -1;
    fall_ps         = -1;
    rise_ps         = -1;

    run_steps(on_div2_edge, earliest, fall_after, width);
    output_watch = 1'b0;
    status_watch = 1'b0;

    edge_kind            = (pulse_edge > 0 && div2_at[pulse_edge]) ? "a" : "not a";
    case_checks[index]   = checks - checks_before;
    case_failures[index] = failures - failures_before;
    $display("case %s: rst_n low from %0d to %0d ps (%0d ps), %0d ps after edge %0d, %0d ps before edge P = %0d",
             name, fall_ps, rise_ps, rise_ps - fall_ps, fall_ps - edge_ps(pulse_edge - 1),
             pulse_edge - 1, edge_ps(pulse_edge) - rise_ps, pulse_edge);
    $display("case %s: P at %0d ps is %s clk_div2 edge, lane rst_lane_n seen low at edges %0d to %0d",
             name, edge_ps(pulse_edge), edge_kind, pulse_edge + 1,
             pulse_high_edge);
    $display("case %s: lane rst_div2_n low from clk_div2 edge %0d, high from edge %0d (t0 + 14, t0 = %0d)",
             name, div2_low_edge, div2_high_edge, div2_high_edge - 14);
    $display("case %s: %0d passed, %0d failed", name, case_checks[index] - case_failures[index],
             case_failures[index]);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    $display("tb_lane_reset: BRANCHES=%0d, clk_lane 904 ps, tx_in_sync at edges 64k+%0d, strobes at 97k+%0d",
             BRANCHES, SYNC_PHASE, FRAME_PHASE);

    run_case(0, "A", 1'b0, CASE_A_EDGE, 0.125, 0.565);
    run_case(1, "B", 1'b1, 0, 0.180, 0.320);

    $display("tb_lane_reset: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "tb_lane_reset failed");
    end
    $finish;
  end

  initial begin
    #((EDGES - 16) * LANE_PERIOD);
    check(1'b0, $sformatf("time-out at edge %0d", lane_edge));
    $display("tb_lane_reset: %0d passed, %0d failed", checks - failures, failures);
    $fatal(1, "tb_lane_reset timed out");
  end

endmodule
