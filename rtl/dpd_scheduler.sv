// ----------------------------------------------------------------------------
// dpd_scheduler.sv : lane turns, history init and coefficient loads
// ----------------------------------------------------------------------------
module dpd_scheduler (
  input  logic        clk_div2,
  input  logic        rst_div2_n,

  // Settings
  input  logic        ctrl_run,
  input  logic [3:0]  set_lane_en,
  input  logic [15:0] settle,
  input  logic [2:0]  set_cap_length,
  input  logic [9:0]  set_cap_offset,
  input  logic        set_tap_phase,
  input  logic [15:0] obs_gain,
  input  logic [3:0]  iterations,
  input  logic [31:0] res_floor,
  input  logic [31:0] curv_floor,
  input  logic [31:0] energy_floor_z,
  input  logic [31:0] energy_floor_o,
  input  logic [15:0] step_bound,
  input  logic [23:0] timeout,
  input  logic        load_go,
  input  logic [1:0]  load_lane,
  input  logic [3:0]  load_entry,
  input  logic        mem_busy,

  // Status
  output logic        engine_ready,
  output logic        busy,
  output logic        init,
  output logic        engine_owns,
  output logic [1:0]  cur_lane,
  output logic [3:0]  active_entry0,
  output logic [3:0]  active_entry1,
  output logic [3:0]  active_entry2,
  output logic [3:0]  active_entry3,
  output logic [3:0]  active_bank,
  output logic [31:0] energy_z,
  output logic [31:0] energy_o,
  output logic [3:0]  iterations_run,
  output logic        ev_skip_energy,
  output logic        ev_skip_step,
  output logic        ev_timeout,
  output logic        ev_early_stop,
  output logic        ev_turn_done,
  output logic        ev_load_done,
  output logic [1:0]  fbsw_sel,

  // Lanes
  output logic [3:0]  lane_en,
  output logic        tap_phase,
  output logic [3:0]  coef_we,
  output logic [2:0]  coef_addr,
  output logic [31:0] coef_wdata,
  output logic [3:0]  coef_arm,
  output logic [3:0]  coef_disarm,
  input  logic [3:0]  coef_armed,
  input  logic [3:0]  coef_bank,
  input  logic        lanes_ready,

  // Capture
  output logic        cap_start,
  output logic        cap_stop,
  output logic [1:0]  cap_lane,
  output logic [2:0]  cap_length,
  output logic [9:0]  cap_offset,
  input  logic        cap_done,
  // Only the energies shifted right by 12 are used.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [43:0] cap_energy_z,
  /* verilator lint_on UNUSEDSIGNAL */

  // Correlator
  output logic        corr_start,
  output logic        corr_stop,
  output logic [1:0]  corr_lane,
  output logic [2:0]  corr_length,
  output logic [15:0] corr_obs_gain,
  input  logic        corr_done,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [43:0] corr_energy_o,
  /* verilator lint_on UNUSEDSIGNAL */

  // Solver
  output logic        solve_req,
  output logic        solve_abort,
  output logic [1:0]  solve_lane,
  output logic [3:0]  solve_entry,
  output logic [3:0]  solve_new_entry,
  output logic [3:0]  solve_iterations,
  output logic [31:0] solve_res_floor,
  output logic [31:0] solve_curv_floor,
  output logic [15:0] solve_step_bound,
  input  logic        solve_ack,
  input  logic        solve_skip_step,
  input  logic        solve_early_stop,
  input  logic [3:0]  solve_iterations_run,

  // History port
  output logic        hist_req,
  output logic        hist_write,
  output logic [7:0]  hist_addr,
  output logic [63:0] hist_wdata,
  input  logic        hist_ack,
  input  logic [63:0] hist_rdata
);

  // ==========================================================================
  // States
  // ==========================================================================
  typedef enum logic [4:0] {
    INIT_REQUEST,
    INIT_RELEASE,
    IDLE,
    OWN,
    SETTLE_WAIT,
    CAPTURE,
    CORRELATE,
    CHECK,
    SOLVE_REQUEST,
    SOLVE_RELEASE,
    READ_REQUEST,
    READ_RELEASE,
    WRITE_HIGH,
    WRITE_NEXT,
    ARM,
    WAIT_SWAP,
    DISARM,
    DISARM_WAIT,
    FINISH,
    RELEASE
  } state_t;

  localparam logic [1:0] LAST_WORD = 2'(dpd_pkg::BRANCHES - 1);

  state_t      state;

  // Turn settings, latched at the start of each turn
  logic [15:0] settle_q;
  logic [2:0]  length_q;
  logic [9:0]  offset_q;
  logic [15:0] gain_q;
  logic [3:0]  iterations_q;
  logic [31:0] res_floor_q;
  logic [31:0] curv_floor_q;
  logic [31:0] floor_z_q;
  logic [31:0] floor_o_q;
  logic [15:0] bound_q;
  logic [23:0] timeout_q;

  // Turn state
  logic        host_load;
  logic        lane_was_enabled;
  logic        aborting;
  logic        timed_out;
  logic        armed_seen;
  logic        step_skipped;
  logic        bank_before;
  logic [1:0]  last_lane;
  logic [3:0]  base_entry;
  logic [3:0]  target_entry;
  logic [1:0]  word;
  logic [63:0] set_word;
  logic [23:0] timer;
  logic [3:0]  active_entry [dpd_pkg::LANES];

  // Host load request, held until the scheduler is idle
  logic        load_pending;
  logic [1:0]  pending_lane;
  logic [3:0]  pending_entry;

  // History initialisation address (lane, word)
  logic [3:0]  init_index;

  // ==========================================================================
  // Next enabled lane after the one served last
  // ==========================================================================
  logic       next_found;
  logic [1:0] next_lane;
  logic [1:0] candidate;

  always_comb begin
    next_found = 1'b0;
    next_lane  = last_lane;
    candidate  = last_lane;
    for (int step = 0; step < dpd_pkg::LANES; step++) begin
      candidate = candidate + 2'd1;
      if (!next_found && set_lane_en[candidate]) begin
        next_found = 1'b1;
        next_lane  = candidate;
      end
    end
  end

  // ==========================================================================
  // Lane of the turn and its live enable
  // ==========================================================================
  logic lane_armed;
  logic lane_bank;
  logic lane_dropped;
  logic stopping;

  assign lane_armed   = coef_armed[cur_lane];
  assign lane_bank    = coef_bank[cur_lane];
  assign lane_dropped = lane_was_enabled & ~set_lane_en[cur_lane];
  assign stopping     = aborting | lane_dropped;

  function automatic logic [3:0] lane_onehot(input logic [1:0] lane);
    lane_onehot = 4'b0001 << lane;
  endfunction

  // ==========================================================================
  // Turn sequence
  // ==========================================================================
  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      state            <= INIT_REQUEST;
      init             <= 1'b1;
      busy             <= 1'b0;
      engine_owns      <= 1'b1;
      engine_ready     <= 1'b0;
      init_index       <= 4'd0;
      host_load        <= 1'b0;
      lane_was_enabled <= 1'b0;
      aborting         <= 1'b0;
      timed_out        <= 1'b0;
      armed_seen       <= 1'b0;
      step_skipped     <= 1'b0;
      bank_before      <= 1'b0;
      last_lane        <= 2'd3;
      cur_lane         <= 2'd0;
      fbsw_sel         <= 2'd0;
      tap_phase        <= 1'b0;
      lane_en          <= 4'hF;
      active_entry     <= '{default: 4'd0};
      active_bank      <= 4'd0;
      energy_z         <= 32'd0;
      energy_o         <= 32'd0;
      iterations_run   <= 4'd0;
      load_pending     <= 1'b0;
      pending_lane     <= 2'd0;
      pending_entry    <= 4'd0;
      hist_req         <= 1'b0;
      hist_write       <= 1'b0;
      hist_addr        <= 8'd0;
      hist_wdata       <= 64'd0;
      solve_req        <= 1'b0;
      solve_abort      <= 1'b0;
      coef_we          <= 4'd0;
      coef_addr        <= 3'd0;
      coef_wdata       <= 32'd0;
      coef_arm         <= 4'd0;
      coef_disarm      <= 4'd0;
      cap_start        <= 1'b0;
      cap_stop         <= 1'b0;
      corr_start       <= 1'b0;
      corr_stop        <= 1'b0;
      ev_skip_energy   <= 1'b0;
      ev_skip_step     <= 1'b0;
      ev_timeout       <= 1'b0;
      ev_early_stop    <= 1'b0;
      ev_turn_done     <= 1'b0;
      ev_load_done     <= 1'b0;
      settle_q         <= 16'd0;
      length_q         <= 3'd0;
      offset_q         <= 10'd0;
      gain_q           <= 16'd0;
      iterations_q     <= 4'd0;
      res_floor_q      <= 32'd0;
      curv_floor_q     <= 32'd0;
      floor_z_q        <= 32'd0;
      floor_o_q        <= 32'd0;
      bound_q          <= 16'd0;
      timeout_q        <= 24'd0;
      base_entry       <= 4'd0;
      target_entry     <= 4'd0;
      word             <= 2'd0;
      set_word         <= 64'd0;
      timer            <= 24'd0;
    end else begin
      // one-cycle pulses
      coef_we        <= 4'd0;
      coef_arm       <= 4'd0;
      coef_disarm    <= 4'd0;
      cap_start      <= 1'b0;
      cap_stop       <= 1'b0;
      corr_start     <= 1'b0;
      corr_stop      <= 1'b0;
      ev_skip_energy <= 1'b0;
      ev_skip_step   <= 1'b0;
      ev_timeout     <= 1'b0;
      ev_early_stop  <= 1'b0;
      ev_turn_done   <= 1'b0;
      ev_load_done   <= 1'b0;

      lane_en      <= set_lane_en;
      engine_ready <= ~init & lanes_ready;

      if (load_go) begin
        load_pending  <= 1'b1;
        pending_lane  <= load_lane;
        pending_entry <= load_entry;
      end

      if (state != IDLE && state != FINISH && state != RELEASE && lane_dropped) begin
        aborting <= 1'b1;
      end

      // A host load may start on a disabled lane, so an enable seen later in
      // the turn counts too, and a fall after it ends the turn.
      if (busy && set_lane_en[cur_lane]) begin
        lane_was_enabled <= 1'b1;
      end

      case (state)
        // ---- identity set into entry 0 of every lane ----
        INIT_REQUEST: begin
          hist_write <= 1'b1;
          hist_addr  <= {init_index[3:2], 4'd0, init_index[1:0]};
          hist_wdata <= (init_index[1:0] == 2'd0) ? {32'd0, dpd_pkg::COEF_ONE} : 64'd0;
          hist_req   <= 1'b1;
          if (hist_req && hist_ack) begin
            hist_req <= 1'b0;
            state    <= INIT_RELEASE;
          end
        end

        INIT_RELEASE: begin
          if (!hist_ack) begin
            init_index <= init_index + 4'd1;
            if (init_index == 4'd15) begin
              init        <= 1'b0;
              engine_owns <= 1'b0;
              state       <= IDLE;
            end else begin
              state <= INIT_REQUEST;
            end
          end
        end

        // ---- turn start ----
        IDLE: begin
          if (engine_ready && !mem_busy && (load_pending || (ctrl_run && next_found))) begin
            busy         <= 1'b1;
            engine_owns  <= 1'b1;
            aborting     <= 1'b0;
            timed_out    <= 1'b0;
            settle_q     <= settle;
            length_q     <= set_cap_length;
            offset_q     <= set_cap_offset;
            tap_phase    <= set_tap_phase;
            gain_q       <= obs_gain;
            iterations_q <= iterations;
            res_floor_q  <= res_floor;
            curv_floor_q <= curv_floor;
            floor_z_q    <= energy_floor_z;
            floor_o_q    <= energy_floor_o;
            bound_q      <= step_bound;
            timeout_q    <= timeout;
            word         <= 2'd0;
            if (load_pending) begin
              host_load        <= 1'b1;
              load_pending     <= load_go;
              cur_lane         <= pending_lane;
              target_entry     <= pending_entry;
              lane_was_enabled <= set_lane_en[pending_lane];
            end else begin
              host_load        <= 1'b0;
              iterations_run   <= 4'd0;
              cur_lane         <= next_lane;
              last_lane        <= next_lane;
              lane_was_enabled <= 1'b1;
            end
            state <= OWN;
          end
        end

        // An access that began as ownership rose completes before any memory is used.
        OWN: begin
          if (stopping) begin
            state <= FINISH;
          end else if (!mem_busy) begin
            base_entry <= active_entry[cur_lane];
            if (host_load) begin
              state <= READ_REQUEST;
            end else begin
              fbsw_sel <= cur_lane;
              timer    <= {8'd0, settle_q};
              state    <= SETTLE_WAIT;
            end
          end
        end

        // ---- settle, capture, correlate ----
        SETTLE_WAIT: begin
          if (stopping) begin
            state <= FINISH;
          end else if (timer == 24'd0) begin
            cap_start <= 1'b1;
            state     <= CAPTURE;
          end else begin
            timer <= timer - 24'd1;
          end
        end

        CAPTURE: begin
          if (stopping) begin
            cap_stop <= 1'b1;
            state    <= FINISH;
          end else if (cap_done) begin
            energy_z   <= cap_energy_z[43:12];
            corr_start <= 1'b1;
            state      <= CORRELATE;
          end
        end

        CORRELATE: begin
          if (stopping) begin
            corr_stop <= 1'b1;
            state     <= FINISH;
          end else if (corr_done) begin
            energy_o <= corr_energy_o[43] ? 32'd0 : corr_energy_o[43:12];
            state    <= CHECK;
          end
        end

        CHECK: begin
          if (stopping) begin
            state <= FINISH;
          end else if (energy_z < floor_z_q || energy_o < floor_o_q) begin
            ev_skip_energy <= 1'b1;
            state          <= FINISH;
          end else begin
            target_entry <= base_entry + 4'd1;
            solve_req    <= 1'b1;
            state        <= SOLVE_REQUEST;
          end
        end

        // ---- solve on clk_div4 ----
        // An abort is held with the request until the acknowledge, and the
        // results that come with an aborted acknowledge are dropped.
        SOLVE_REQUEST: begin
          if (solve_ack) begin
            solve_req    <= 1'b0;
            solve_abort  <= 1'b0;
            step_skipped <= solve_skip_step;
            if (!solve_abort) begin
              iterations_run <= solve_iterations_run;
              ev_early_stop  <= solve_early_stop;
              ev_skip_step   <= solve_skip_step;
            end
            state <= SOLVE_RELEASE;
          end else if (stopping) begin
            solve_abort <= 1'b1;
          end
        end

        SOLVE_RELEASE: begin
          if (!solve_ack) begin
            state <= (stopping || step_skipped) ? FINISH : READ_REQUEST;
          end
        end

        // ---- new set from the history into the shadow bank ----
        READ_REQUEST: begin
          hist_write <= 1'b0;
          hist_addr  <= {cur_lane, target_entry, word};
          hist_req   <= 1'b1;
          if (hist_req && hist_ack) begin
            hist_req <= 1'b0;
            set_word <= hist_rdata;
            state    <= READ_RELEASE;
          end
        end

        // The shadow bank is written only while its lane is not armed.
        READ_RELEASE: begin
          if (!hist_ack) begin
            if (stopping) begin
              state <= FINISH;
            end else if (!lane_armed) begin
              coef_we    <= lane_onehot(cur_lane);
              coef_addr  <= {word, 1'b0};
              coef_wdata <= set_word[31:0];
              state      <= WRITE_HIGH;
            end
          end
        end

        WRITE_HIGH: begin
          if (stopping) begin
            state <= FINISH;
          end else begin
            coef_we    <= lane_onehot(cur_lane);
            coef_addr  <= {word, 1'b1};
            coef_wdata <= set_word[63:32];
            state      <= WRITE_NEXT;
          end
        end

        WRITE_NEXT: begin
          if (stopping) begin
            state <= FINISH;
          end else if (word == LAST_WORD) begin
            coef_arm    <= lane_onehot(cur_lane);
            bank_before <= lane_bank;
            armed_seen  <= 1'b0;
            timer       <= 24'd0;
            state       <= ARM;
          end else begin
            word  <= word + 2'd1;
            state <= READ_REQUEST;
          end
        end

        // ---- swap at the frame strobe ----
        // coef_armed shows the arm only from the edge after the pulse.
        ARM: begin
          if (stopping) begin
            coef_disarm <= lane_onehot(cur_lane);
            state       <= DISARM;
          end else begin
            state <= WAIT_SWAP;
          end
        end

        WAIT_SWAP: begin
          if (lane_armed) begin
            armed_seen <= 1'b1;
          end
          if (!lane_armed && (armed_seen || lane_bank != bank_before)) begin
            if (lane_bank != bank_before) begin
              active_entry[cur_lane] <= target_entry;
            end
            active_bank[cur_lane] <= lane_bank;
            state                 <= FINISH;
          end else if (stopping || timer >= timeout_q) begin
            timed_out   <= ~stopping;
            coef_disarm <= lane_onehot(cur_lane);
            state       <= DISARM;
          end else begin
            timer <= timer + 24'd1;
          end
        end

        DISARM: begin
          state <= DISARM_WAIT;
        end

        // A strobe that meets the disarm still swaps, so the bank decides.
        DISARM_WAIT: begin
          if (!lane_armed) begin
            if (lane_bank != bank_before) begin
              active_entry[cur_lane] <= target_entry;
            end else if (timed_out) begin
              ev_timeout <= 1'b1;
            end
            active_bank[cur_lane] <= lane_bank;
            state                 <= FINISH;
          end
        end

        // ---- turn end ----
        // The end event reaches STATUS one cycle before BUSY falls, so a
        // read that sees BUSY low always sees TURN_DONE or LOAD_DONE.
        FINISH: begin
          ev_turn_done <= ~host_load;
          ev_load_done <= host_load;
          state        <= RELEASE;
        end

        RELEASE: begin
          busy         <= 1'b0;
          engine_owns  <= 1'b0;
          aborting     <= 1'b0;
          state        <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Unit requests from the latched settings
  // ==========================================================================
  assign cap_lane         = cur_lane;
  assign cap_length       = length_q;
  assign cap_offset       = offset_q;
  assign corr_lane        = cur_lane;
  assign corr_length      = length_q;
  assign corr_obs_gain    = gain_q;
  assign solve_lane       = cur_lane;
  assign solve_entry      = base_entry;
  assign solve_new_entry  = target_entry;
  assign solve_iterations = iterations_q;
  assign solve_res_floor  = res_floor_q;
  assign solve_curv_floor = curv_floor_q;
  assign solve_step_bound = bound_q;

  assign active_entry0 = active_entry[0];
  assign active_entry1 = active_entry[1];
  assign active_entry2 = active_entry[2];
  assign active_entry3 = active_entry[3];

endmodule
