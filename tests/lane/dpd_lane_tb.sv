// ----------------------------------------------------------------------------
// dpd_lane_tb.sv : self-checking lane testbench
// ----------------------------------------------------------------------------
// The bench keeps its own list of the samples that the lane accepted and its
// own actuator arithmetic, and expects every output from those. The arithmetic
// is first compared with the expected outputs of the vector file.
//
// The lane registers lane_en at a clk_div2 edge and the datapath clock follows
// from the next clk_lane edge. The bench mirrors that to know which samples
// the lane accepted.
module dpd_lane_tb;
  import dpd_pkg::*;

  localparam int HALF      = 1;
  localparam int LATENCY   = 16;
  localparam int MAX_EDGES = 40000;
  localparam int MAX_SETS  = 32;
  localparam int MAX_RUN   = 8192;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic clk_lane = 1'b0;
  logic clk_div2;
  logic divide   = 1'b0;
  logic div_odd  = 1'b0;

  always #HALF clk_lane = ~clk_lane;

  // Like the top: full rate until the divider starts, then every second edge
  always @(posedge clk_lane) begin
    div_odd <= divide ? ~div_odd : 1'b0;
  end

  ICGx1_ASAP7_75t_R u_div2_gate (
    .CLK  (clk_lane),
    .ENA  (~div_odd),
    .SE   (1'b0),
    .GCLK (clk_div2)
  );

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic        rst_lane_n  = 1'b0;
  logic        rst_div2_n  = 1'b0;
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
  logic        meeting_disarm = 1'b0;
  logic        coef_armed;
  logic        coef_bank;
  logic [5:0]  scan_out;

  dpd_lane dut (
    .clk_lane    (clk_lane),
    .clk_div2    (clk_div2),
    .rst_lane_n  (rst_lane_n),
    .rst_div2_n  (rst_div2_n),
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
    .coef_disarm (coef_disarm | meeting_disarm),
    .coef_armed  (coef_armed),
    .coef_bank   (coef_bank),
    .scan_en     (1'b0),
    .scan_in     (6'd0),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Results
  // ==========================================================================
  int checks   = 0;
  int failures = 0;
  string test_name = "start";

  function automatic void check(bit ok, string what);
    checks++;
    if (!ok) begin
      failures++;
      if (failures <= 20) begin
        $display("MISS [%s] %s", test_name, what);
      end
    end
  endfunction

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

  // The output register sends -32768 as -32767
  function automatic longint sym16(longint v);
    return (v == -32768) ? -32767 : v;
  endfunction

  logic [31:0] sets [MAX_SETS][COEFS];
  int          set_total = 0;

  // Accepted samples since the last reset, with the set in force for each
  logic [31:0] accepted_sample [MAX_RUN];
  int          accepted_set    [MAX_RUN];
  int          accepted_total  = 0;

  function automatic logic [31:0] model_output(int index);
    longint acc_re;
    longint acc_im;
    acc_re = 0;
    acc_im = 0;
    for (int branch = 0; branch < BRANCHES; branch++) begin
      logic [31:0] x;
      logic [31:0] c0;
      logic [31:0] c1;
      longint xr, xi, e, ur, ui, pr, pi, vr, vi;
      x  = (index - 2 * branch >= 0) ? accepted_sample[index-2*branch] : 32'd0;
      c0 = sets[accepted_set[index]][2*branch];
      c1 = sets[accepted_set[index]][2*branch+1];
      xr = part_of(x, 0);
      xi = part_of(x, 1);
      e  = envelope(x);
      ur = xr * part_of(c0, 0) - xi * part_of(c0, 1);
      ui = xr * part_of(c0, 1) + xi * part_of(c0, 0);
      pr = xr * part_of(c1, 0) - xi * part_of(c1, 1);
      pi = xr * part_of(c1, 1) + xi * part_of(c1, 0);
      vr = (pr + 8192) >>> 14;
      vi = (pi + 8192) >>> 14;
      acc_re += 2 * ur + vr * e;
      acc_im += 2 * ui + vi * e;
    end
    return {16'(sym16(sat16((acc_re + 16384) >>> 15))),
            16'(sym16(sat16((acc_im + 16384) >>> 15)))};
  endfunction

  // ==========================================================================
  // Vectors
  // ==========================================================================
  logic [31:0] vector_in       [MAX_RUN];
  logic [31:0] vector_expected [MAX_RUN];
  int          vector_set      [MAX_RUN];
  int          vector_total = 0;

  task automatic read_vectors(string path);
    int          handle;
    string       line;
    logic [31:0] words [8];
    int          count;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("MISS cannot open %s", path);
      $fatal(1, "vector file missing");
    end
    sets[0]   = '{default: 32'd0};
    sets[0][0] = COEF_ONE;
    set_total = 1;
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      if (line.len() < 8 || line[0] == "#") begin
        continue;
      end
      count = 0;
      begin
        string token;
        token = "";
        for (int k = 0; k <= line.len(); k++) begin
          byte character;
          character = (k < line.len()) ? line[k] : " ";
          if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
            if (token.len() > 0 && count < 8) begin
              words[count] = token.atohex();
              count++;
            end
            token = "";
          end else begin
            token = {token, string'(character)};
          end
        end
      end
      if (count != COEFS + 2) begin
        $display("MISS vector line with %0d words, %0d expected: %s", count, COEFS + 2, line);
        $fatal(1, "vector file does not match BRANCHES");
      end
      vector_in[vector_total]       = words[0];
      vector_expected[vector_total] = words[1];
      begin
        bit same;
        same = 1'b1;
        for (int a = 0; a < COEFS; a++) begin
          same &= (sets[set_total-1][a] == words[a+2]);
        end
        if (!same) begin
          for (int a = 0; a < COEFS; a++) begin
            sets[set_total][a] = words[a+2];
          end
          set_total++;
        end
      end
      vector_set[vector_total] = set_total - 1;
      vector_total++;
    end
    $fclose(handle);
  endtask

  // ==========================================================================
  // Sample stream
  // ==========================================================================
  // The driver puts stream entry `position` on the port after each edge, so
  // the lane registers it at the next edge.
  logic [31:0] stream_sample [MAX_EDGES];
  bit          stream_frame  [MAX_EDGES];
  int          stream_swap   [MAX_EDGES];
  int          stream_vector [MAX_EDGES];
  int          stream_total  = 0;
  int          position      = 0;
  int          on_port       = -1;
  bit          streaming     = 1'b0;

  always @(posedge clk_lane) begin
    if (streaming && position < stream_total) begin
      tx_in_iq <= stream_sample[position];
      tx_frame <= stream_frame[position];
      on_port  <= position;
      position <= position + 1;
    end else begin
      tx_in_iq <= '0;
      tx_frame <= 1'b0;
      on_port  <= -1;
    end
  end

  function automatic int add_sample(logic [31:0] sample, int vector);
    stream_sample[stream_total] = sample;
    stream_frame[stream_total]  = 1'b0;
    stream_swap[stream_total]   = -1;
    stream_vector[stream_total] = vector;
    stream_total++;
    return stream_total - 1;
  endfunction

  // ==========================================================================
  // Edge monitor (values before each clk_lane edge)
  // ==========================================================================
  int          cycle = 0;
  logic [31:0] out_before     [MAX_EDGES];
  bit          output_loose   [MAX_EDGES];
  bit          accepted_edge  [MAX_EDGES];
  logic [31:0] output_of_edge [MAX_EDGES];
  int          vector_of_edge [MAX_EDGES];
  int          current_set     = 0;
  bit          enable_seen     = 1'b1;
  int          swap_edge       = -1;
  int          outputs_checked = 0;
  int          vectors_checked = 0;
  int          symmetric_parts = 0;

  // clk_div2 view of lane_en, as the lane's port register holds it
  always @(posedge clk_div2) begin
    enable_seen <= rst_div2_n ? lane_en : 1'b1;
  end

  always @(posedge clk_lane) begin
    accepted_edge[cycle]  = 1'b0;
    output_of_edge[cycle] = '0;
    vector_of_edge[cycle] = -1;
    out_before[cycle]     = tx_out_iq;

    if (!rst_lane_n) begin
      accepted_total = 0;
      current_set    = 0;
    end else begin
      // The strobe swaps whether or not the datapath runs
      if (on_port >= 0 && stream_swap[on_port] >= 0) begin
        current_set = stream_swap[on_port];
        swap_edge   = cycle;
      end
      if (enable_seen) begin
        accepted_sample[accepted_total] = (on_port >= 0) ? stream_sample[on_port] : 32'd0;
        accepted_set[accepted_total]    = current_set;
        accepted_edge[cycle]            = 1'b1;
        output_of_edge[cycle]           = model_output(accepted_total);
        if (on_port >= 0 && stream_vector[on_port] >= 0) begin
          vector_of_edge[cycle] = stream_vector[on_port];
          check(output_of_edge[cycle] == vector_expected[stream_vector[on_port]],
                $sformatf("bench arithmetic %08x against vector %0d %08x", output_of_edge[cycle],
                          stream_vector[on_port], vector_expected[stream_vector[on_port]]));
          check(current_set == vector_set[stream_vector[on_port]],
                $sformatf("set %0d in force for vector %0d, file has %0d", current_set,
                          stream_vector[on_port], vector_set[stream_vector[on_port]]));
        end
        accepted_total++;
      end
    end

    // The output seen now belongs to the sample registered 16 edges ago, if
    // the datapath ran without a stop or reset from then on
    if (cycle >= LATENCY) begin
      bit          open;
      int          from;
      logic [31:0] expected;
      from = cycle - LATENCY;
      open = 1'b1;
      for (int k = from; k < cycle; k++) begin
        open &= accepted_edge[k];
      end
      expected = open ? output_of_edge[from] : 32'd0;
      if (output_loose[cycle]) begin
        check(tx_out_iq == expected || tx_out_iq == 32'd0,
              $sformatf("edge %0d: tx_out_iq %08x, expected %08x or zero", cycle, tx_out_iq,
                        expected));
      end else begin
        check(tx_out_iq == expected, $sformatf("edge %0d: tx_out_iq %08x, expected %08x",
                                               cycle, tx_out_iq, expected));
      end
      outputs_checked++;
      check(tx_out_iq[31:16] != 16'h8000 && tx_out_iq[15:0] != 16'h8000,
            $sformatf("edge %0d: tx_out_iq %08x has a part at -32768", cycle, tx_out_iq));
      symmetric_parts += int'(tx_out_iq[31:16] == 16'h8001) + int'(tx_out_iq[15:0] == 16'h8001);
      if (open && vector_of_edge[from] >= 0 && tx_out_iq == expected) begin
        vectors_checked++;
      end
    end

    cycle <= cycle + 1;
  end

  // ==========================================================================
  // clk_div2 monitor: armed, bank and tap
  // ==========================================================================
  // A value seen before a clk_div2 edge was loaded at the previous one
  int   div2_cycle      = 0;
  logic armed_before    = 1'b0;
  logic bank_before     = 1'b0;
  int   armed_rise_edge = -1;
  int   armed_fall_edge = -1;
  int   bank_edge       = -1;
  int   tap_from        = 1 << 30;
  int   taps_checked    = 0;

  // Disarm meeting a strobe: the disarm is launched here, and the strobe is
  // placed on the entry that the lane registers `meeting_gap` edges after the
  // disarm reaches its arm register (three edges after the launch).
  bit   meeting_request = 1'b0;
  int   meeting_gap     = 0;
  int   meeting_set     = -1;
  bit   arm_launched    = 1'b0;
  int   arm_launch_edge = -1;

  always @(posedge clk_div2) begin
    if (coef_arm && !arm_launched) begin
      arm_launch_edge = div2_cycle;
    end
    arm_launched = coef_arm;

    if (meeting_request) begin
      stream_frame[position + 2 + meeting_gap] = 1'b1;
      stream_swap[position + 2 + meeting_gap]  = meeting_set;
      meeting_disarm  <= 1'b1;
      meeting_request = 1'b0;
    end else begin
      meeting_disarm <= 1'b0;
    end

    if (coef_armed !== armed_before) begin
      if (coef_armed) begin
        armed_rise_edge = div2_cycle;
      end else begin
        armed_fall_edge = div2_cycle;
      end
    end
    if (coef_bank !== bank_before) begin
      bank_edge = div2_cycle;
    end
    armed_before = coef_armed;
    bank_before  = coef_bank;

    // tap_iq loaded at edge E holds y(E - 2 - P), and y(t) is seen before t + 1
    if (!rst_div2_n) begin
      tap_from = cycle + 16;
    end else if (cycle >= tap_from) begin
      check(tap_iq == out_before[div2_cycle - 1 - tap_phase],
            $sformatf("tap at edge %0d phase %0d: %08x, expected %08x", div2_cycle,
                      tap_phase, tap_iq, out_before[div2_cycle - 1 - tap_phase]));
      taps_checked++;
    end
    div2_cycle = cycle;
  end

  // ==========================================================================
  // Control helpers (clk_div2)
  // ==========================================================================
  task automatic div2_edges(int count);
    repeat (count) @(posedge clk_div2);
  endtask

  task automatic write_set(int set_index);
    for (int a = 0; a < COEFS; a++) begin
      @(posedge clk_div2);
      coef_we    <= 1'b1;
      coef_addr  <= 3'(a);
      coef_wdata <= sets[set_index][a];
    end
    @(posedge clk_div2);
    coef_we <= 1'b0;
  endtask

  task automatic pulse(bit arm, bit disarm);
    @(posedge clk_div2);
    coef_arm    <= arm;
    coef_disarm <= disarm;
    @(posedge clk_div2);
    coef_arm    <= 1'b0;
    coef_disarm <= 1'b0;
  endtask

  task automatic wait_armed(bit level, int limit, string what);
    int waited;
    waited = 0;
    while (coef_armed !== level && waited < limit) begin
      @(posedge clk_div2);
      waited++;
    end
    check(coef_armed === level, $sformatf("coef_armed did not reach %0d: %s", level, what));
  endtask

  // coef_armed is high from the clk_div2 edge after the lane registers the arm
  task automatic arm_and_check();
    pulse(1'b1, 1'b0);
    wait_armed(1'b1, 4, "after arm");
    div2_edges(1);
    check(armed_rise_edge == arm_launch_edge + 4,
          $sformatf("coef_armed rose %0d edges after the arm was launched",
                    armed_rise_edge - arm_launch_edge));
  endtask

  task automatic wait_position(int target);
    while (position < target) begin
      @(posedge clk_lane);
    end
  endtask

  // Strobe on stream entry `entry`, expected to swap in set `set_index`
  task automatic expect_swap(int entry, int set_index, logic bank_after);
    stream_frame[entry] = 1'b1;
    stream_swap[entry]  = set_index;
    wait_position(entry + 1);
    wait_armed(1'b0, 12, "swap");
    div2_edges(2);
    check(swap_edge >= 0, "strobe registered");
    check(armed_fall_edge == bank_edge,
          $sformatf("coef_armed fell at edge %0d, coef_bank changed at %0d", armed_fall_edge,
                    bank_edge));
    check(armed_fall_edge > swap_edge && armed_fall_edge - swap_edge <= 8,
          $sformatf("status changed %0d edges after the strobe", armed_fall_edge - swap_edge));
    check(coef_bank == bank_after, $sformatf("coef_bank %0d after the swap", coef_bank));
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  logic expected_bank = 1'b0;
  int   garbage;
  int   random_first;

  initial begin
    string path;
    int    first;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/lane_vectors_eco2.hex";
    end
    read_vectors(path);
    $display("lane testbench: BRANCHES=%0d, %0d vectors, %0d sets from %s", BRANCHES,
             vector_total, set_total, path);

    // Random sets for the later tests, and a set that must never be used
    random_first = set_total;
    for (int s = 0; s < 4; s++) begin
      for (int a = 0; a < COEFS; a++) begin
        sets[set_total][a] = $urandom;
      end
      set_total++;
    end
    garbage = set_total;
    for (int a = 0; a < COEFS; a++) begin
      sets[garbage][a] = 32'h5a5a_a5a5 ^ 32'(a);
    end
    set_total++;

    // ------------------------------------------------------------------------
    // Vectors: latency, identity after reset, swaps at the strobe
    // ------------------------------------------------------------------------
    test_name = "vectors";
    for (int v = 0; v < vector_total; v++) begin
      void'(add_sample(vector_in[v], v));
    end
    // Strobes with no arm change nothing
    stream_frame[40]  = 1'b1;
    stream_frame[300] = 1'b1;

    repeat (24) @(posedge clk_lane);
    // Sample 0 is the first one registered after the release
    rst_lane_n <= 1'b1;
    streaming  <= 1'b1;
    repeat (6) @(posedge clk_lane);
    divide <= 1'b1;
    repeat (4) @(posedge clk_lane);
    rst_div2_n <= 1'b1;
    div2_edges(4);
    check(coef_bank == 1'b0 && coef_armed == 1'b0, "status after reset");

    for (int segment = 1; 256 * segment < vector_total; segment++) begin
      first = 256 * segment;
      wait_position(first - 200);
      test_name = $sformatf("segment %0d", segment);

      if (segment == 1) begin
        // A garbage set armed and withdrawn before any strobe
        test_name = "disarm";
        write_set(garbage);
        arm_and_check();
        pulse(1'b0, 1'b1);
        wait_armed(1'b0, 4, "after disarm");
        check(coef_bank == expected_bank, "disarm keeps the bank");
        // Arm and disarm together: the disarm wins
        test_name = "arm with disarm";
        pulse(1'b1, 1'b1);
        div2_edges(6);
        check(coef_armed == 1'b0 && armed_rise_edge < arm_launch_edge,
              "arm and disarm together leave the lane unarmed");
        write_set(vector_set[first]);
        arm_and_check();
      end else if (segment == 2) begin
        // A second arm changes nothing, and writes while armed are dropped
        test_name = "arm twice, write while armed";
        write_set(vector_set[first]);
        arm_and_check();
        pulse(1'b1, 1'b0);
        write_set(garbage);
      end else begin
        write_set(vector_set[first]);
        arm_and_check();
      end

      expected_bank = ~expected_bank;
      expect_swap(first, vector_set[first], expected_bank);
    end

    wait_position(vector_total);
    repeat (LATENCY + 4) @(posedge clk_lane);
    check(vectors_checked == vector_total,
          $sformatf("%0d of %0d vector outputs matched", vectors_checked, vector_total));

    // ------------------------------------------------------------------------
    // Disarm meeting a strobe, on random samples
    // ------------------------------------------------------------------------
    tap_phase <= 1'b1;
    tap_from  = cycle + 24;
    first = stream_total;
    for (int k = 0; k < 1200; k++) begin
      void'(add_sample($urandom, -1));
    end

    // The disarm reaches the arm register on the strobe's own edge: swap
    test_name = "disarm on the strobe edge";
    wait_position(first + 40);
    write_set(random_first);
    arm_and_check();
    meeting_gap     = 0;
    meeting_set     = random_first;
    meeting_request = 1'b1;
    div2_edges(2);
    wait_armed(1'b0, 8, "disarm meeting a strobe");
    div2_edges(2);
    expected_bank = ~expected_bank;
    check(coef_bank == expected_bank, "the strobe that meets the disarm swaps");
    check(armed_fall_edge == bank_edge, "coef_armed and coef_bank change together");

    // The disarm acts one edge before the strobe: no swap
    test_name = "disarm before the strobe";
    wait_position(first + 140);
    write_set(random_first + 1);
    arm_and_check();
    meeting_gap     = 1;
    meeting_set     = -1;
    meeting_request = 1'b1;
    div2_edges(2);
    wait_armed(1'b0, 8, "disarm before a strobe");
    div2_edges(4);
    check(coef_bank == expected_bank, "a disarm before the strobe keeps the bank");

    // The withdrawn set is armed again and swaps at a later strobe
    test_name = "arm again";
    arm_and_check();
    expected_bank = ~expected_bank;
    expect_swap(position + 30, random_first + 1, expected_bank);

    // ------------------------------------------------------------------------
    // Lane enable, with a swap while the lane is stopped
    // ------------------------------------------------------------------------
    test_name = "lane enable";
    wait_position(first + 400);
    write_set(random_first + 2);
    @(posedge clk_div2);
    lane_en <= 1'b0;
    for (int k = 1; k <= 4; k++) begin
      output_loose[cycle + k + 1] = 1'b1;
    end
    arm_and_check();
    expected_bank = ~expected_bank;
    expect_swap(position + 6, random_first + 2, expected_bank);
    repeat (30) @(posedge clk_lane);
    check(tx_out_iq == 32'd0, "output zero while stopped");
    @(posedge clk_div2);
    lane_en <= 1'b1;
    repeat (60) @(posedge clk_lane);

    // A short stop, shorter than the pipeline
    @(posedge clk_div2);
    lane_en <= 1'b0;
    for (int k = 1; k <= 4; k++) begin
      output_loose[cycle + k + 1] = 1'b1;
    end
    div2_edges(3);
    lane_en <= 1'b1;
    repeat (60) @(posedge clk_lane);

    // ------------------------------------------------------------------------
    // Reset in mid-stream: identity set, bank 0, zero delayed terms
    // ------------------------------------------------------------------------
    test_name = "reset";
    tap_phase <= 1'b0;
    tap_from  = cycle + 24;
    write_set(random_first + 3);
    arm_and_check();
    @(posedge clk_lane);
    for (int k = 1; k <= 6; k++) begin
      output_loose[cycle + k + 1] = 1'b1;
    end
    rst_lane_n <= 1'b0;
    rst_div2_n <= 1'b0;
    divide     <= 1'b0;
    repeat (12) @(posedge clk_lane);
    rst_lane_n <= 1'b1;
    repeat (5) @(posedge clk_lane);
    divide     <= 1'b1;
    repeat (3) @(posedge clk_lane);
    rst_div2_n <= 1'b1;
    expected_bank = 1'b0;
    div2_edges(4);
    check(coef_bank == 1'b0 && coef_armed == 1'b0, "status after the second reset");
    wait_position(stream_total);
    repeat (LATENCY + 8) @(posedge clk_lane);

    $display("lane testbench: %0d outputs, %0d vector outputs, %0d tap words checked",
             outputs_checked, vectors_checked, taps_checked);
    $display("lane testbench: %0d output parts at -32767", symmetric_parts);
    if (failures == 0 && outputs_checked > 3000 && taps_checked > 1000 && symmetric_parts > 100) begin
      $display("1 passed, 0 failed (%0d checks)", checks);
    end else begin
      $display("0 passed, 1 failed (%0d of %0d checks missed)", failures, checks);
      $fatal(1, "lane testbench failed");
    end
    $finish;
  end

  initial begin
    #100000;
    $display("0 passed, 1 failed (time-out)");
    $fatal(1, "lane testbench timed out");
  end

endmodule
