// ----------------------------------------------------------------------------
// tb_scheduler.sv : unit testbench for the scheduler and capture unit
// ----------------------------------------------------------------------------
module tb_scheduler;

  localparam int B = dpd_pkg::BRANCHES;

  // ==========================================================================
  // Clocks and reset
  // ==========================================================================
  logic clk_div2 = 1'b0;
  logic clk_div4 = 1'b0;
  logic rst_n    = 1'b0;

  initial begin
    #5;
    forever begin
      clk_div2 = ~clk_div2;
      #5;
    end
  end

  initial begin
    #5;
    forever begin
      clk_div4 = ~clk_div4;
      #10;
    end
  end

  int unsigned cycle = 0;

  always @(posedge clk_div2) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Results
  // ==========================================================================
  int passed = 0;
  int failed = 0;
  int errors = 0;
  string test_name = "reset";

  task automatic fail(input string message);
    errors++;
    $display("[%0d] %s: FAIL %s", cycle, test_name, message);
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      fail(message);
    end
  endtask

  int errors_at_start;

  task automatic begin_test(input string name);
    test_name       = name;
    errors_at_start = errors;
    $display("[%0d] --- %s", cycle, name);
  endtask

  task automatic end_test();
    if (errors == errors_at_start) begin
      passed++;
      $display("[%0d] %s: pass", cycle, test_name);
    end else begin
      failed++;
      $display("[%0d] %s: MISS (%0d errors)", cycle, test_name, errors - errors_at_start);
    end
  endtask

  // ==========================================================================
  // Settings, as the register block would drive them
  // ==========================================================================
  logic        ctrl_run       = 1'b0;
  logic [3:0]  set_lane_en    = 4'hF;
  logic [15:0] settle         = 16'd16;
  logic [2:0]  set_cap_length = 3'd0;
  logic [9:0]  set_cap_offset = 10'd5;
  logic        set_tap_phase  = 1'b0;
  logic [15:0] obs_gain       = 16'h4000;
  logic [3:0]  iterations     = 4'd4;
  logic [31:0] res_floor      = 32'd1;
  logic [31:0] curv_floor     = 32'd1;
  logic [31:0] energy_floor_z = 32'h100;
  logic [31:0] energy_floor_o = 32'h100;
  logic [15:0] step_bound     = 16'h4000;
  logic [23:0] timeout        = 24'h10000;
  logic        load_go        = 1'b0;
  logic [1:0]  load_lane      = 2'd0;
  logic [3:0]  load_entry     = 4'd0;
  logic        mem_busy       = 1'b0;
  logic        lanes_ready    = 1'b0;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic        engine_ready;
  logic        busy;
  logic        init;
  logic        engine_owns;
  logic [1:0]  cur_lane;
  logic [3:0]  active_entry [4];
  logic [3:0]  active_bank;
  logic [31:0] energy_z;
  logic [31:0] energy_o;
  logic [3:0]  iterations_run;
  logic        ev_skip_energy;
  logic        ev_skip_step;
  logic        ev_timeout;
  logic        ev_early_stop;
  logic        ev_turn_done;
  logic        ev_load_done;
  logic [1:0]  fbsw_sel;
  logic [3:0]  lane_en;
  logic        tap_phase;
  logic [3:0]  coef_we;
  logic [2:0]  coef_addr;
  logic [31:0] coef_wdata;
  logic [3:0]  coef_arm;
  logic [3:0]  coef_disarm;
  logic [3:0]  coef_armed;
  logic [3:0]  coef_bank;
  logic        cap_start;
  logic        cap_stop;
  logic [1:0]  cap_lane;
  logic [2:0]  cap_length;
  logic [9:0]  cap_offset;
  logic        cap_done;
  logic [43:0] cap_energy_z;
  logic        corr_start;
  logic        corr_stop;
  logic [1:0]  corr_lane;
  logic [2:0]  corr_length;
  logic [15:0] corr_obs_gain;
  logic        corr_done = 1'b0;
  logic [43:0] corr_energy_o = 44'd0;
  logic        solve_req;
  logic        solve_abort;
  logic [1:0]  solve_lane;
  logic [3:0]  solve_entry;
  logic [3:0]  solve_new_entry;
  logic [3:0]  solve_iterations;
  logic [31:0] solve_res_floor;
  logic [31:0] solve_curv_floor;
  logic [15:0] solve_step_bound;
  logic        solve_ack = 1'b0;
  logic        solve_skip_step = 1'b0;
  logic        solve_early_stop = 1'b0;
  logic [3:0]  solve_iterations_run = 4'd0;
  logic        hist_req;
  logic        hist_write;
  logic [7:0]  hist_addr;
  logic [63:0] hist_wdata;
  logic        hist_ack = 1'b0;
  logic [63:0] hist_rdata = 64'd0;

  logic [31:0] tap_iq [4];
  logic [31:0] obs_iq;
  logic        rd_en = 1'b0;
  logic [9:0]  rd_addr = 10'd0;
  logic [63:0] rd_obs;
  logic [63:0] rd_lane;
  logic        mem_req = 1'b0;
  logic        mem_write = 1'b0;
  logic [3:0]  mem_sel = 4'd0;
  logic [7:0]  mem_addr = 8'd0;
  logic [63:0] mem_wdata = 64'd0;
  logic        mem_ack;
  logic [63:0] mem_rdata;

  dpd_scheduler u_scheduler (
    .clk_div2             (clk_div2),
    .rst_div2_n           (rst_n),
    .ctrl_run             (ctrl_run),
    .set_lane_en          (set_lane_en),
    .settle               (settle),
    .set_cap_length       (set_cap_length),
    .set_cap_offset       (set_cap_offset),
    .set_tap_phase        (set_tap_phase),
    .obs_gain             (obs_gain),
    .iterations           (iterations),
    .res_floor            (res_floor),
    .curv_floor           (curv_floor),
    .energy_floor_z       (energy_floor_z),
    .energy_floor_o       (energy_floor_o),
    .step_bound           (step_bound),
    .timeout              (timeout),
    .load_go              (load_go),
    .load_lane            (load_lane),
    .load_entry           (load_entry),
    .mem_busy             (mem_busy),
    .engine_ready         (engine_ready),
    .busy                 (busy),
    .init                 (init),
    .engine_owns          (engine_owns),
    .cur_lane             (cur_lane),
    .active_entry0        (active_entry[0]),
    .active_entry1        (active_entry[1]),
    .active_entry2        (active_entry[2]),
    .active_entry3        (active_entry[3]),
    .active_bank          (active_bank),
    .energy_z             (energy_z),
    .energy_o             (energy_o),
    .iterations_run       (iterations_run),
    .ev_skip_energy       (ev_skip_energy),
    .ev_skip_step         (ev_skip_step),
    .ev_timeout           (ev_timeout),
    .ev_early_stop        (ev_early_stop),
    .ev_turn_done         (ev_turn_done),
    .ev_load_done         (ev_load_done),
    .fbsw_sel             (fbsw_sel),
    .lane_en              (lane_en),
    .tap_phase            (tap_phase),
    .coef_we              (coef_we),
    .coef_addr            (coef_addr),
    .coef_wdata           (coef_wdata),
    .coef_arm             (coef_arm),
    .coef_disarm          (coef_disarm),
    .coef_armed           (coef_armed),
    .coef_bank            (coef_bank),
    .lanes_ready          (lanes_ready),
    .cap_start            (cap_start),
    .cap_stop             (cap_stop),
    .cap_lane             (cap_lane),
    .cap_length           (cap_length),
    .cap_offset           (cap_offset),
    .cap_done             (cap_done),
    .cap_energy_z         (cap_energy_z),
    .corr_start           (corr_start),
    .corr_stop            (corr_stop),
    .corr_lane            (corr_lane),
    .corr_length          (corr_length),
    .corr_obs_gain        (corr_obs_gain),
    .corr_done            (corr_done),
    .corr_energy_o        (corr_energy_o),
    .solve_req            (solve_req),
    .solve_abort          (solve_abort),
    .solve_lane           (solve_lane),
    .solve_entry          (solve_entry),
    .solve_new_entry      (solve_new_entry),
    .solve_iterations     (solve_iterations),
    .solve_res_floor      (solve_res_floor),
    .solve_curv_floor     (solve_curv_floor),
    .solve_step_bound     (solve_step_bound),
    .solve_ack            (solve_ack),
    .solve_skip_step      (solve_skip_step),
    .solve_early_stop     (solve_early_stop),
    .solve_iterations_run (solve_iterations_run),
    .hist_req             (hist_req),
    .hist_write           (hist_write),
    .hist_addr            (hist_addr),
    .hist_wdata           (hist_wdata),
    .hist_ack             (hist_ack),
    .hist_rdata           (hist_rdata)
  );

  dpd_capture u_capture (
    .clk_div2    (clk_div2),
    .rst_div2_n  (rst_n),
    .tap_iq0     (tap_iq[0]),
    .tap_iq1     (tap_iq[1]),
    .tap_iq2     (tap_iq[2]),
    .tap_iq3     (tap_iq[3]),
    .obs_iq      (obs_iq),
    .start       (cap_start),
    .stop        (cap_stop),
    .lane        (cap_lane),
    .length      (cap_length),
    .offset      (cap_offset),
    .done        (cap_done),
    .energy_z    (cap_energy_z),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .rd_obs      (rd_obs),
    .rd_lane     (rd_lane),
    .engine_owns (engine_owns),
    .mem_req     (mem_req),
    .mem_write   (mem_write),
    .mem_sel     (mem_sel),
    .mem_addr    (mem_addr),
    .mem_wdata   (mem_wdata),
    .mem_ack     (mem_ack),
    .mem_rdata   (mem_rdata)
  );

  // ==========================================================================
  // Stream sources
  // ==========================================================================
  // tap_iq of lane k after clk_div2 edge c is (k << 28) | c, and obs_iq
  // launched at edge c is 0x5 << 28 | c, so aligned samples differ by
  // OFFSET - 1 in their low 28 bits.
  always @(posedge clk_div2) begin
    for (int k = 0; k < 4; k++) begin
      tap_iq[k] <= (32'(k) << 28) | (32'(cycle + 1) & 32'h0FFF_FFFF);
    end
    obs_iq <= 32'h5000_0000 | (32'(cycle + 1) & 32'h0FFF_FFFF);
  end

  // ==========================================================================
  // Lane stand-ins: shadow and active banks, arm, disarm, frame strobe
  // ==========================================================================
  logic [31:0] bank_words [4][2][8];
  logic [3:0]  auto_frame       = 4'hF;
  int          frame_delay      = 20;
  int          disarm_delay     = 2;
  logic [3:0]  swap_on_disarm   = 4'h0;
  logic [3:0]  frame_strobe     = 4'h0;
  int          arm_wait [4];
  int          disarm_wait [4];
  logic [3:0]  disarm_pending;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    always @(posedge clk_div2) begin
      if (!rst_n) begin
        coef_armed[k]     <= 1'b0;
        coef_bank[k]      <= 1'b0;
        disarm_pending[k] <= 1'b0;
        arm_wait[k]       <= 0;
        disarm_wait[k]    <= 0;
        for (int b = 0; b < 2; b++) begin
          for (int a = 0; a < 8; a++) begin
            bank_words[k][b][a] <= (a == 0) ? 32'h4000_0000 : 32'h0;
          end
        end
      end else begin
        if (coef_we[k]) begin
          if (coef_armed[k]) begin
            fail($sformatf("lane %0d shadow written while armed", k));
          end else begin
            bank_words[k][~coef_bank[k]][coef_addr] <= coef_wdata;
          end
        end

        if (coef_armed[k]) begin
          arm_wait[k] <= arm_wait[k] + 1;
        end else begin
          arm_wait[k] <= 0;
        end

        if (coef_disarm[k] && coef_armed[k]) begin
          disarm_pending[k] <= 1'b1;
          disarm_wait[k]    <= 0;
        end else if (disarm_pending[k]) begin
          disarm_wait[k] <= disarm_wait[k] + 1;
        end

        // A strobe that meets the disarm swaps.
        if (coef_armed[k] && ((auto_frame[k] && arm_wait[k] == frame_delay) ||
                              frame_strobe[k] ||
                              (swap_on_disarm[k] && coef_disarm[k]))) begin
          coef_bank[k]      <= ~coef_bank[k];
          coef_armed[k]     <= 1'b0;
          disarm_pending[k] <= 1'b0;
        end else if (disarm_pending[k] && disarm_wait[k] >= disarm_delay) begin
          coef_armed[k]     <= 1'b0;
          disarm_pending[k] <= 1'b0;
        end else if (coef_disarm[k] && disarm_delay == 0) begin
          coef_armed[k] <= 1'b0;
        end else if (coef_arm[k] && !coef_disarm[k]) begin
          coef_armed[k] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Correlator stand-in: reads both captures back and checks them
  // ==========================================================================
  // A stop ends the reads at once and no done follows.
  logic [43:0] corr_energy_value = 44'd1 << 30;
  int          corr_count        = 0;
  int          corr_stopped      = 0;
  int          capture_checked   = 0;
  logic [63:0] expected_energy;

  initial begin
    forever begin
      wait_cycles(1);
      if (corr_start) begin
        int words;
        bit stopped;
        corr_count++;
        words   = 128 * (int'(corr_length) + 1);
        stopped = 1'b0;
        for (int w = 0; w < words && !stopped; w++) begin
          rd_en   <= 1'b1;
          rd_addr <= 10'(w);
          wait_cycles(1);
          stopped = corr_stop;
        end
        rd_en <= 1'b0;
        if (stopped) begin
          corr_stopped++;
        end else begin
          wait_cycles(2);
          corr_done     <= 1'b1;
          corr_energy_o <= corr_energy_value;
          capture_checked++;
          wait_cycles(1);
          corr_done <= 1'b0;
        end
      end
    end
  end

  // Capture read-back check on the read port, one word a cycle
  logic        check_valid = 1'b0;
  logic [9:0]  check_word;
  logic [27:0] first_z;
  int          check_offset;
  logic [1:0]  check_lane;

  always @(posedge clk_div2) begin
    check_valid <= rd_en;
    check_word  <= rd_addr;
    if (corr_start) begin
      check_offset <= int'(cap_offset);
      check_lane   <= corr_lane;
    end
    if (check_valid) begin
      for (int half = 0; half < 2; half++) begin
        logic [31:0] z;
        logic [31:0] o;
        int          j;
        z = half ? rd_lane[63:32] : rd_lane[31:0];
        o = half ? rd_obs[63:32] : rd_obs[31:0];
        j = 2 * int'(check_word) + half;
        if (j == 0) begin
          first_z = z[27:0];
          expected_energy = 64'd0;
        end
        if (z[31:28] != {2'b00, check_lane}) begin
          fail($sformatf("z[%0d] from the wrong lane: %08x", j, z));
        end
        if (j != 0 && z[27:0] != first_z + 28'(j)) begin
          fail($sformatf("z[%0d] = %08x not consecutive", j, z));
        end
        if (o[31:28] != 4'h5 || o[27:0] != z[27:0] + 28'(check_offset) - 28'd1) begin
          fail($sformatf("obs[%0d] = %08x against z %08x, offset %0d", j, o, z, check_offset));
        end
        expected_energy = expected_energy
                        + 64'($signed(z[31:16]) * $signed(z[31:16]))
                        + 64'($signed(z[15:0]) * $signed(z[15:0]));
      end
    end
  end

  // ==========================================================================
  // Solver stand-in on clk_div4: solve port and history port
  // ==========================================================================
  logic [63:0] history [256];
  logic        solve_skip_value  = 1'b0;
  logic        solve_early_value = 1'b0;
  logic [3:0]  solve_run_value   = 4'd3;
  int          solve_length      = 6;
  int          solve_count       = 0;
  int          solve_aborted     = 0;
  int          hist_writes       = 0;
  int          hist_reads        = 0;
  logic [7:0]  last_hist_write;
  logic [63:0] prefill_word      = 64'd0;
  logic [7:0]  prefill_addr      = 8'd0;
  logic        prefill           = 1'b0;

  function automatic logic [63:0] new_set_word(input logic [1:0] lane, input logic [3:0] entry,
                                               input int w, input int serial);
    new_set_word = {8'hA0 | 8'(lane), 8'(entry), 16'(w), 16'(serial), 16'hC0DE};
  endfunction

  task automatic solve_reply();
    if (!solve_skip_value) begin
      for (int w = 0; w < B; w++) begin
        history[{solve_lane, solve_new_entry, 2'(w)}] = new_set_word(solve_lane, solve_new_entry, w, solve_count);
      end
    end
    solve_skip_step      <= solve_skip_value;
    solve_early_stop     <= solve_early_value;
    solve_iterations_run <= solve_run_value;
    solve_ack            <= 1'b1;
    @(posedge clk_div4);
    #1;
    while (solve_req) begin
      @(posedge clk_div4);
      #1;
    end
    solve_ack        <= 1'b0;
    solve_skip_step  <= 1'b0;
    solve_early_stop <= 1'b0;
  endtask

  // As the solver at its slowest: the acknowledge rises four clk_div4 edges
  // after the edge that samples the abort and falls at the edge that samples
  // the request low, and nothing is written. Requests are sampled as the
  // solver's registers see them.
  logic abort_sampled = 1'b0;
  logic req_sampled   = 1'b0;

  always @(posedge clk_div4) begin
    abort_sampled <= solve_abort;
    req_sampled   <= solve_req;
  end

  task automatic abort_reply();
    solve_aborted++;
    repeat (4) begin
      @(posedge clk_div4);
    end
    #1;
    solve_ack = 1'b1;
    do begin
      @(posedge clk_div4);
      #1;
    end while (req_sampled);
    solve_ack = 1'b0;
  endtask

  initial begin
    for (int a = 0; a < 256; a++) begin
      history[a] = {$urandom, $urandom};
    end
    forever begin
      @(posedge clk_div4);
      #1;
      if (prefill) begin
        history[prefill_addr] = prefill_word;
      end
      if (!rst_n) begin
        solve_ack  <= 1'b0;
        hist_ack   <= 1'b0;
        hist_rdata <= 64'd0;
      end else if (hist_req && !hist_ack) begin
        @(posedge clk_div4);
        #1;
        if (hist_write) begin
          history[hist_addr] = hist_wdata;
          hist_writes++;
          last_hist_write = hist_addr;
        end else begin
          hist_rdata <= history[hist_addr];
          hist_reads++;
        end
        hist_ack <= 1'b1;
        @(posedge clk_div4);
        #1;
        while (hist_req) begin
          @(posedge clk_div4);
          #1;
        end
        hist_ack   <= 1'b0;
        hist_rdata <= 64'd0;
      end else if (solve_req && !solve_ack) begin
        bit aborted;
        solve_count++;
        aborted = 1'b0;
        for (int c = 0; c < solve_length && !aborted; c++) begin
          @(posedge clk_div4);
          #1;
          aborted = abort_sampled;
        end
        if (aborted) begin
          abort_reply();
        end else begin
          solve_reply();
        end
      end
    end
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================
  int count_skip_energy;
  int count_skip_step;
  int count_timeout;
  int count_early_stop;
  int count_turn_done;
  int count_load_done;
  int count_arm;
  int count_disarm;
  int count_cap_start;
  int count_cap_stop;
  int count_solve_req;
  int count_corr_stop;
  int cycle_fbsw;
  int cycle_cap_start;
  int cycle_arm;
  int cycle_disarm;
  int cycle_busy_rise;
  logic [1:0] turn_lanes [$];
  logic       last_busy = 1'b0;
  logic       last_solve_req = 1'b0;
  logic       last_solve_abort = 1'b0;
  logic       last_hist_req = 1'b0;
  logic [7:0] held_hist_addr;
  logic [1:0] last_fbsw = 2'd0;

  task automatic clear_counts();
    count_skip_energy = 0;
    count_skip_step   = 0;
    count_timeout     = 0;
    count_early_stop  = 0;
    count_turn_done   = 0;
    count_load_done   = 0;
    count_arm         = 0;
    count_disarm      = 0;
    count_cap_start   = 0;
    count_cap_stop    = 0;
    count_solve_req   = 0;
    count_corr_stop   = 0;
    turn_lanes.delete();
  endtask

  always @(posedge clk_div2) begin
    if (rst_n) begin
      count_skip_energy <= count_skip_energy + int'(ev_skip_energy);
      count_skip_step   <= count_skip_step + int'(ev_skip_step);
      count_timeout     <= count_timeout + int'(ev_timeout);
      count_early_stop  <= count_early_stop + int'(ev_early_stop);
      count_turn_done   <= count_turn_done + int'(ev_turn_done);
      count_load_done   <= count_load_done + int'(ev_load_done);
      count_arm         <= count_arm + int'(|coef_arm);
      count_disarm      <= count_disarm + int'(|coef_disarm);
      count_cap_start   <= count_cap_start + int'(cap_start);
      count_cap_stop    <= count_cap_stop + int'(cap_stop);
      count_solve_req   <= count_solve_req + int'(solve_req && !last_solve_req);
      count_corr_stop   <= count_corr_stop + int'(corr_stop);
      last_solve_req    <= solve_req;
      last_solve_abort  <= solve_abort;

      // solve handshake: request and abort held until the acknowledge
      if (solve_abort && !solve_req) begin
        fail("solve_abort without solve_req");
      end
      if (last_solve_req && !solve_req && !solve_ack) begin
        fail("solve_req fell before the acknowledge");
      end
      if (last_solve_abort && !solve_abort && !solve_ack) begin
        fail("solve_abort fell before the acknowledge");
      end
      if (|coef_arm) begin
        cycle_arm <= int'(cycle);
      end
      if (|coef_disarm) begin
        cycle_disarm <= int'(cycle);
      end
      if (cap_start) begin
        cycle_cap_start <= int'(cycle);
        if (!engine_owns) begin
          fail("capture started without ownership");
        end
      end
      last_fbsw <= fbsw_sel;
      if (fbsw_sel != last_fbsw) begin
        cycle_fbsw <= int'(cycle);
      end
      last_busy <= busy;
      if (busy && !last_busy) begin
        cycle_busy_rise <= int'(cycle);
        turn_lanes.push_back(cur_lane);
      end

      // ownership and arm invariants
      if (engine_owns != (busy | init)) begin
        fail("engine_owns differs from busy or init");
      end
      if (!busy && !init && |coef_armed) begin
        fail($sformatf("arm outlived its turn: armed %b", coef_armed));
      end
      if ((coef_we & coef_armed) != 4'd0) begin
        fail("coef_we to an armed lane");
      end

      // history handshake: address held while requesting
      last_hist_req <= hist_req;
      if (hist_req && last_hist_req && hist_addr != held_hist_addr) begin
        fail("hist_addr changed during a request");
      end
      held_hist_addr <= hist_addr;
    end
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================
  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(posedge clk_div2);
      #1;
    end
  endtask

  task automatic wait_idle(input int limit);
    int waited = 0;
    wait_cycles(1);
    while (busy && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (busy) begin
      fail("turn did not end");
    end
    wait_cycles(2);
  endtask

  task automatic wait_busy(input int limit);
    int waited = 0;
    while (!busy && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (!busy) begin
      fail("turn did not start");
    end
  endtask

  // Drops every lane enable between two edges and counts the clk_div2 edges
  // until busy is seen low. The first edge counted is the one that samples it.
  task automatic disable_and_count(output int edges);
    set_lane_en = 4'b0000;
    edges = 0;
    while (busy && edges < 1000) begin
      wait_cycles(1);
      edges++;
    end
  endtask

  // Drops one lane's enable between two edges and counts the clk_div2 edges
  // until busy is seen low, up to the limit.
  task automatic drop_lane_and_count(input logic [1:0] lane, input int limit, output int edges);
    set_lane_en = 4'hF & ~(4'b0001 << lane);
    edges = 0;
    while (busy && edges < limit) begin
      wait_cycles(1);
      edges++;
    end
  endtask

  // Runs exactly one learning turn: CTRL.RUN is cleared as soon as it starts.
  task automatic one_turn(input int limit);
    ctrl_run <= 1'b1;
    wait_busy(2000);
    ctrl_run <= 1'b0;
    wait_idle(limit);
    wait_cycles(2);
  endtask

  task automatic check_lane_set(input logic [1:0] lane, input logic [3:0] entry);
    logic bank;
    bank = coef_bank[lane];
    for (int w = 0; w < B; w++) begin
      logic [63:0] word;
      word = history[{lane, entry, 2'(w)}];
      if (bank_words[lane][bank][2 * w] != word[31:0] || bank_words[lane][bank][2 * w + 1] != word[63:32]) begin
        fail($sformatf("lane %0d active bank word %0d differs from history entry %0d", lane, w, entry));
      end
    end
  endtask

  task automatic check_shadow_set(input logic [1:0] lane, input logic [3:0] entry);
    logic bank;
    bank = ~coef_bank[lane];
    for (int w = 0; w < B; w++) begin
      logic [63:0] word;
      word = history[{lane, entry, 2'(w)}];
      if (bank_words[lane][bank][2 * w] != word[31:0] || bank_words[lane][bank][2 * w + 1] != word[63:32]) begin
        fail($sformatf("lane %0d shadow bank word %0d differs from history entry %0d", lane, w, entry));
      end
    end
  endtask

  task automatic prefill_set(input logic [1:0] lane, input logic [3:0] entry);
    for (int w = 0; w < B; w++) begin
      @(posedge clk_div4);
      #1;
      prefill_addr <= {lane, entry, 2'(w)};
      prefill_word <= {32'h9ABC_0000 | (32'(lane) << 8) | 32'(w), 32'hDEF0_0000 | (32'(lane) << 8) | 32'(w)};
      prefill      <= 1'b1;
      @(posedge clk_div4);
      #1;
      prefill <= 1'b0;
    end
    wait_cycles(1);
  endtask

  task automatic window_access(input logic write, input logic [3:0] sel, input logic [7:0] addr,
                               input logic [63:0] data, output logic [63:0] result);
    wait_cycles(1);
    mem_write <= write;
    mem_sel   <= sel;
    mem_addr  <= addr;
    mem_wdata <= data;
    mem_req   <= 1'b1;
    mem_busy  <= 1'b1;
    wait_cycles(1);
    while (!mem_ack) begin
      wait_cycles(1);
    end
    result = mem_rdata;
    mem_req <= 1'b0;
    wait_cycles(1);
    while (mem_ack) begin
      wait_cycles(1);
    end
    mem_busy <= 1'b0;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  // Turn end after a disable, in clk_div2 edges from the one that samples it.
  // BUSY falls one edge after the turn's end event, so that a STATUS read
  // with BUSY low always holds TURN_DONE.
  localparam int CORRELATE_END_LIMIT = 3;
  localparam int SOLVE_END_LIMIT     = 16;
  localparam int LOAD_END_LIMIT      = 200;

  logic [63:0] result;
  logic [3:0]  entry_before;
  logic        bank_before;
  int          corr_before;
  int          stopped_before;
  int          aborted_before;
  int          edges;
  logic [63:0] saved_words [B];

  // Host load started with its lane disabled, the lane enabled 150 cycles
  // after the LOAD write and disabled again 50 cycles later, while the arm
  // waits for a strobe. With strobe set, one frame strobe follows the end of
  // the load, or the limit if the load has not ended.
  task automatic load_enable_drop(input logic [1:0] lane, input bit strobe);
    logic [3:0] entry_held;
    logic       bank_held;
    int         cycle_drop;
    int         ended;

    clear_counts();
    auto_frame  <= 4'h0;
    timeout     <= 24'h10000;
    set_lane_en <= 4'hF & ~(4'b0001 << lane);
    prefill_set(lane, 4'd5);
    entry_held = active_entry[lane];
    bank_held  = coef_bank[lane];

    // load with the lane disabled
    load_lane  <= lane;
    load_entry <= 4'd5;
    load_go    <= 1'b1;
    wait_cycles(1);
    load_go <= 1'b0;
    wait_cycles(149);
    check(busy && cur_lane == lane, $sformatf("load on lane %0d in progress", lane));
    check(count_arm == 1 && coef_armed[lane], $sformatf("lane %0d armed by the load", lane));
    check_shadow_set(lane, 4'd5);

    // enable, then disable again
    set_lane_en <= 4'hF;
    wait_cycles(50);
    check(busy && coef_armed[lane], $sformatf("lane %0d still armed after its enable", lane));
    cycle_drop = int'(cycle);
    drop_lane_and_count(lane, LOAD_END_LIMIT, ended);
    if (busy) begin
      $display("[%0d] lane %0d: load still busy %0d cycles after the disable", cycle, lane, ended);
    end else begin
      $display("[%0d] lane %0d: load ended %0d cycles after the disable", cycle, lane, ended);
    end
    check(!busy, $sformatf("load on lane %0d ended within %0d cycles of the disable", lane, LOAD_END_LIMIT));

    if (strobe) begin
      wait_cycles(2);
      frame_strobe[lane] <= 1'b1;
      wait_cycles(1);
      frame_strobe[lane] <= 1'b0;
    end

    // recovery from a load left waiting for its time-out
    wait_idle(70000);
    wait_cycles(2);
    check(count_disarm == 1 && cycle_disarm >= cycle_drop, "disarm sent after the disable");
    check(!coef_armed[lane], $sformatf("no arm left on lane %0d", lane));
    check(count_load_done == 1 && count_turn_done == 0, "LOAD_DONE only");
    check(count_timeout == 0, "no TIMEOUT");
    check(coef_bank[lane] == bank_held && active_bank[lane] == bank_held,
          $sformatf("lane %0d keeps bank %0d: coef_bank %0d, recorded %0d", lane, bank_held,
                    coef_bank[lane], active_bank[lane]));
    check(active_entry[lane] == entry_held,
          $sformatf("lane %0d keeps entry %0d: active entry %0d", lane, entry_held, active_entry[lane]));
    check_lane_set(lane, entry_held);
  endtask

  initial begin
    clear_counts();
    wait_cycles(8);
    rst_n <= 1'b1;

    // ---- history initialisation ----
    begin_test("history init");
    wait_cycles(2);
    check(init && engine_owns && !engine_ready, "init, ownership and ready after reset");
    while (init) begin
      wait_cycles(1);
    end
    wait_cycles(40);
    check(!engine_ready, "engine_ready rose before the lanes were ready");
    check(hist_writes == 16, $sformatf("%0d history writes, expected 16", hist_writes));
    for (int lane = 0; lane < 4; lane++) begin
      for (int w = 0; w < 4; w++) begin
        logic [63:0] expected;
        expected = (w == 0) ? 64'h0000_0000_4000_0000 : 64'd0;
        check(history[64 * lane + w] == expected,
              $sformatf("history lane %0d word %0d = %016x", lane, w, history[64 * lane + w]));
      end
    end
    lanes_ready <= 1'b1;
    wait_cycles(3);
    check(engine_ready, "engine_ready after the lanes are ready");
    check(!engine_owns, "memories released after init");
    end_test();

    // ---- normal turn ----
    begin_test("normal turn");
    clear_counts();
    set_lane_en    <= 4'b0010;
    settle         <= 16'd30;
    set_cap_offset <= 10'd5;
    one_turn(20000);
    check(turn_lanes.size() == 1 && turn_lanes[0] == 2'd1, "one turn on lane 1");
    check(fbsw_sel == 2'd1, "fbsw_sel on lane 1");
    check(cycle_cap_start - cycle_fbsw >= 30, $sformatf("settle %0d cycles", cycle_cap_start - cycle_fbsw));
    check(capture_checked == 1, "capture read back once");
    check(energy_z == 32'(expected_energy >> 12),
          $sformatf("ENERGY_Z %0d, expected %0d", energy_z, expected_energy >> 12));
    check(energy_o == 32'(corr_energy_value >> 12), "ENERGY_O");
    check(count_solve_req == 1 && count_arm == 1 && count_disarm == 0, "one solve, one arm, no disarm");
    check(active_entry[1] == 4'd1 && active_bank[1] == 1'b1, "lane 1 active entry 1, bank 1");
    check(active_entry[0] == 4'd0 && active_entry[2] == 4'd0, "other lanes unchanged");
    check_lane_set(2'd1, 4'd1);
    check(count_turn_done == 1 && count_timeout == 0 && count_skip_energy == 0, "status events");
    check(iterations_run == solve_run_value, "SOLVE_INFO iterations");
    end_test();

    // ---- round robin, long capture, settings latched at turn start ----
    begin_test("round robin and capture geometry");
    clear_counts();
    set_lane_en    <= 4'b1101;
    set_cap_length <= 3'd3;
    set_cap_offset <= 10'd37;
    set_tap_phase  <= 1'b1;
    ctrl_run       <= 1'b1;
    wait_busy(2000);
    set_cap_offset <= 10'd0;
    set_tap_phase  <= 1'b0;
    wait_cycles(4);
    check(tap_phase == 1'b1 && cap_offset == 10'd37 && cap_length == 3'd3, "settings latched");
    wait_idle(40000);
    check(capture_checked == 2, "long capture read back");
    wait_busy(2000);
    wait_cycles(4);
    check(tap_phase == 1'b0 && cap_offset == 10'd0, "new settings at the next turn");
    wait_idle(40000);
    wait_busy(2000);
    ctrl_run <= 1'b0;
    wait_idle(40000);
    wait_cycles(4);
    check(turn_lanes.size() == 3, $sformatf("%0d turns", turn_lanes.size()));
    if (turn_lanes.size() == 3) begin
      check(turn_lanes[0] == 2'd2 && turn_lanes[1] == 2'd3 && turn_lanes[2] == 2'd0,
            $sformatf("lane order %0d %0d %0d", turn_lanes[0], turn_lanes[1], turn_lanes[2]));
    end
    check(active_entry[2] == 4'd1 && active_entry[3] == 4'd1 && active_entry[0] == 4'd1, "entries advanced");
    check_lane_set(2'd0, 4'd1);
    check(count_turn_done == 3, "three turns done");
    set_cap_length <= 3'd0;
    set_cap_offset <= 10'd5;
    end_test();

    // ---- energy floors ----
    begin_test("energy skip");
    clear_counts();
    set_lane_en    <= 4'b0010;
    energy_floor_z <= 32'hFFFF_FFFF;
    one_turn(20000);
    check(count_skip_energy == 1 && count_solve_req == 0 && count_arm == 0, "skipped on Ez");
    check(count_turn_done == 1, "turn done after the skip");
    check(iterations_run == 4'd0, "no iterations in a skipped turn");
    check(active_entry[1] == 4'd1, "entry unchanged");
    energy_floor_z    <= 32'h100;
    corr_energy_value <= 44'd100;
    clear_counts();
    one_turn(20000);
    check(count_skip_energy == 1 && count_solve_req == 0 && count_arm == 0, "skipped on Eo");
    corr_energy_value <= 44'd1 << 30;
    end_test();

    // ---- step bound ----
    begin_test("step skip");
    clear_counts();
    solve_skip_value  <= 1'b1;
    solve_early_value <= 1'b1;
    solve_run_value   <= 4'd2;
    hist_reads = 0;
    one_turn(20000);
    check(count_skip_step == 1 && count_early_stop == 1, "skip and early stop events");
    check(count_arm == 0 && hist_reads == 0, "nothing loaded or armed");
    check(active_entry[1] == 4'd1, "entry unchanged");
    check(iterations_run == 4'd2, "iterations run");
    solve_skip_value  <= 1'b0;
    solve_early_value <= 1'b0;
    solve_run_value   <= 4'd3;
    end_test();

    // ---- time-out ----
    begin_test("time-out with disarm");
    clear_counts();
    auto_frame   <= 4'b0000;
    timeout      <= 24'd40;
    disarm_delay <= 3;
    entry_before = active_entry[1];
    bank_before  = coef_bank[1];
    one_turn(20000);
    check(count_arm == 1 && count_disarm == 1, "armed once, disarmed once");
    check(cycle_disarm - cycle_arm >= 40, $sformatf("disarm %0d cycles after the arm", cycle_disarm - cycle_arm));
    check(count_timeout == 1, "TIMEOUT set");
    check(active_entry[1] == entry_before && coef_bank[1] == bank_before && active_bank[1] == bank_before,
          "active set unchanged");
    check(count_turn_done == 1, "turn done");
    end_test();

    begin_test("time-out meets a swapping strobe");
    clear_counts();
    swap_on_disarm <= 4'b0010;
    entry_before = active_entry[1];
    bank_before  = coef_bank[1];
    one_turn(20000);
    check(count_disarm == 1 && count_timeout == 0, "disarm sent, no TIMEOUT");
    check(coef_bank[1] != bank_before && active_bank[1] == coef_bank[1], "bank recorded");
    check(active_entry[1] == entry_before + 4'd1, "entry recorded");
    check_lane_set(2'd1, active_entry[1]);
    swap_on_disarm <= 4'b0000;
    end_test();

    // ---- lane disabled mid-turn ----
    begin_test("lane disabled with arm pending");
    clear_counts();
    timeout     <= 24'hFF_FFFF;
    set_lane_en <= 4'b0100;
    entry_before = active_entry[2];
    bank_before  = coef_bank[2];
    ctrl_run    <= 1'b1;
    wait_busy(2000);
    ctrl_run <= 1'b0;
    while (!coef_armed[2]) begin
      wait_cycles(1);
    end
    wait_cycles(10);
    set_lane_en <= 4'b0000;
    wait_idle(200);
    check(count_disarm == 1 && count_timeout == 0, "disarmed without TIMEOUT");
    check(coef_armed[2] == 1'b0, "no arm left");
    check(active_entry[2] == entry_before && coef_bank[2] == bank_before, "active set unchanged");
    check(count_turn_done == 1, "turn done");
    end_test();

    begin_test("lane disabled, swap meets the disarm");
    clear_counts();
    set_lane_en    <= 4'b0100;
    swap_on_disarm <= 4'b0100;
    entry_before = active_entry[2];
    bank_before  = coef_bank[2];
    ctrl_run    <= 1'b1;
    wait_busy(2000);
    ctrl_run <= 1'b0;
    while (!coef_armed[2]) begin
      wait_cycles(1);
    end
    set_lane_en <= 4'b0000;
    wait_idle(200);
    check(count_disarm == 1, "disarm sent");
    check(coef_bank[2] != bank_before && active_bank[2] == coef_bank[2], "bank recorded");
    check(active_entry[2] == entry_before + 4'd1, "entry recorded");
    swap_on_disarm <= 4'b0000;
    end_test();

    begin_test("lane disabled during capture");
    clear_counts();
    corr_before = corr_count;
    set_lane_en <= 4'b0100;
    settle      <= 16'd4;
    ctrl_run    <= 1'b1;
    wait_busy(2000);
    ctrl_run <= 1'b0;
    while (count_cap_start == 0) begin
      wait_cycles(1);
    end
    wait_cycles(20);
    set_lane_en <= 4'b0000;
    wait_idle(10);
    wait_cycles(4);
    check(count_cap_stop == 1 && corr_count == corr_before, "capture stopped, no correlation");
    check(count_solve_req == 0 && count_arm == 0, "nothing solved or armed");
    end_test();

    begin_test("lane disabled during correlation");
    clear_counts();
    stopped_before = corr_stopped;
    set_lane_en <= 4'b0100;
    ctrl_run    <= 1'b1;
    wait_busy(2000);
    ctrl_run <= 1'b0;
    while (!rd_en) begin
      wait_cycles(1);
    end
    wait_cycles(20);
    disable_and_count(edges);
    $display("[%0d] turn ended %0d cycles after the disable", cycle, edges);
    check(edges <= CORRELATE_END_LIMIT,
          $sformatf("turn ended %0d cycles after the disable, limit %0d", edges, CORRELATE_END_LIMIT));
    wait_cycles(4);
    check(count_corr_stop == 1 && corr_stopped == stopped_before + 1 && !rd_en, "correlation stopped");
    check(count_solve_req == 0 && count_arm == 0, "nothing solved or armed");
    check(count_turn_done == 1, "turn done");
    end_test();

    // four disables, one for each clk_div2 phase against clk_div4 and the request
    begin_test("lane disabled during solve");
    solve_length = 400;
    entry_before = active_entry[2];
    bank_before  = coef_bank[2];
    for (int w = 0; w < B; w++) begin
      saved_words[w] = history[{2'd2, entry_before + 4'd1, 2'(w)}];
    end
    for (int phase = 0; phase < 4; phase++) begin
      clear_counts();
      aborted_before = solve_aborted;
      hist_reads  = 0;
      hist_writes = 0;
      set_lane_en <= 4'b0100;
      ctrl_run    <= 1'b1;
      wait_busy(2000);
      ctrl_run <= 1'b0;
      while (!solve_req) begin
        wait_cycles(1);
      end
      wait_cycles(100 + phase);
      disable_and_count(edges);
      $display("[%0d] turn ended %0d cycles after the disable", cycle, edges);
      check(edges <= SOLVE_END_LIMIT,
            $sformatf("turn ended %0d cycles after the disable, limit %0d", edges, SOLVE_END_LIMIT));
      wait_cycles(4);
      check(solve_aborted == aborted_before + 1 && !solve_req && !solve_abort && !solve_ack, "solve aborted");
      for (int w = 0; w < B; w++) begin
        check(history[{2'd2, entry_before + 4'd1, 2'(w)}] == saved_words[w], $sformatf("history word %0d written", w));
      end
      check(hist_reads == 0 && hist_writes == 0 && count_arm == 0, "nothing loaded or armed");
      check(count_skip_step == 0 && count_early_stop == 0 && iterations_run == 4'd0, "no solve results reported");
      check(active_entry[2] == entry_before && coef_bank[2] == bank_before, "active set unchanged");
      check(count_turn_done == 1, "turn done");
    end
    clear_counts();

    // the next turn solves and swaps as usual
    solve_length = 6;
    auto_frame  <= 4'hF;
    timeout     <= 24'h1000;
    set_lane_en <= 4'b0100;
    one_turn(20000);
    check(count_solve_req == 1 && count_arm == 1, "next turn solved and armed");
    check(active_entry[2] == entry_before + 4'd1, "next turn advanced the entry");
    check_lane_set(2'd2, active_entry[2]);
    end_test();

    // ---- host load ----
    begin_test("host load");
    clear_counts();
    auto_frame  <= 4'hF;
    timeout     <= 24'h1000;
    set_lane_en <= 4'b0000;
    for (int w = 0; w < B; w++) begin
      @(posedge clk_div4);
      #1;
      prefill_addr <= {2'd3, 4'd9, 2'(w)};
      prefill_word <= {32'h1234_0000 | 32'(w), 32'h5678_0000 | 32'(w)};
      prefill      <= 1'b1;
      @(posedge clk_div4);
      #1;
      prefill <= 1'b0;
    end
    wait_cycles(1);
    load_lane  <= 2'd3;
    load_entry <= 4'd9;
    load_go    <= 1'b1;
    wait_cycles(1);
    load_go <= 1'b0;
    wait_busy(100);
    check(cur_lane == 2'd3, "load on lane 3");
    wait_idle(2000);
    wait_cycles(2);
    check(count_load_done == 1 && count_turn_done == 0, "LOAD_DONE only");
    check(active_entry[3] == 4'd9, "lane 3 active entry 9");
    check_lane_set(2'd3, 4'd9);
    check(cycle_fbsw < cycle_busy_rise, "fbsw_sel not moved by a load");
    end_test();

    begin_test("host load meets a turn start");
    clear_counts();
    set_lane_en <= 4'b0001;
    // load_go arrives in the cycle in which the idle scheduler starts a turn
    wait_cycles(1);
    load_lane  <= 2'd2;
    load_entry <= 4'd1;
    load_go    <= 1'b1;
    ctrl_run   <= 1'b1;
    wait_cycles(1);
    load_go  <= 1'b0;
    ctrl_run <= 1'b0;
    wait_idle(20000);
    wait_busy(100);
    wait_idle(2000);
    wait_cycles(2);
    check(count_turn_done == 1 && count_load_done == 1, "turn, then load");
    check(turn_lanes.size() == 2 && turn_lanes[0] == 2'd0 && turn_lanes[1] == 2'd2, "load ran after the turn");
    check(active_entry[2] == 4'd1, "lane 2 entry 1");
    end_test();

    // A load that starts on a disabled lane must still end at a later fall of
    // its enable, or its arm waits for the time-out and a strobe swaps the lane.
    begin_test("host load, lane enabled and disabled again");
    load_enable_drop(2'd1, 1'b0);
    load_enable_drop(2'd3, 1'b0);
    end_test();

    begin_test("host load, lane enabled and disabled again, then a strobe");
    load_enable_drop(2'd0, 1'b1);
    load_enable_drop(2'd2, 1'b1);
    auto_frame  <= 4'hF;
    timeout     <= 24'h1000;
    end_test();

    // ---- memory window and ownership ----
    begin_test("memory window and ownership");
    clear_counts();
    window_access(1'b1, 4'd2, 8'd17, 64'hDEAD_BEEF_0123_4567, result);
    window_access(1'b1, 4'd6, 8'd200, 64'h0BAD_F00D_89AB_CDEF, result);
    window_access(1'b0, 4'd2, 8'd17, 64'd0, result);
    check(result == 64'hDEAD_BEEF_0123_4567, $sformatf("CAP_OBS 2 read %016x", result));
    window_access(1'b0, 4'd6, 8'd200, 64'd0, result);
    check(result == 64'h0BAD_F00D_89AB_CDEF, $sformatf("CAP_LANE 2 read %016x", result));
    wait_cycles(1);
    mem_sel <= 4'd8;
    mem_req <= 1'b1;
    wait_cycles(10);
    check(!mem_ack && mem_rdata == 64'd0, "other selects left to their slave");
    mem_req <= 1'b0;
    wait_cycles(2);

    // a turn waits for the window access in progress
    set_lane_en <= 4'b0001;
    settle      <= 16'd200;
    wait_cycles(1);
    mem_busy <= 1'b1;
    ctrl_run <= 1'b1;
    wait_cycles(50);
    check(!busy, "turn started during a window access");
    mem_busy <= 1'b0;
    wait_busy(10);
    ctrl_run <= 1'b0;
    wait_cycles(4);
    window_access(1'b1, 4'd2, 8'd17, 64'h1111_2222_3333_4444, result);
    check(result == 64'd0, "owned access returns zero");
    wait_idle(20000);
    wait_cycles(2);
    window_access(1'b0, 4'd2, 8'd17, 64'd0, result);
    check(result == 64'hDEAD_BEEF_0123_4567, "write during the turn changed nothing");
    end_test();

    // ---- summary ----
    wait_cycles(10);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || errors != 0) begin
      $fatal(1, "scheduler bench: %0d checks failed", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "scheduler bench: time limit");
  end

endmodule
