// ----------------------------------------------------------------------------
// dpd_regs.sv : engine registers and memory window on clk_div2
// ----------------------------------------------------------------------------
module dpd_regs (
  input  logic        clk_div2,
  input  logic        rst_div2_n,
  input  logic        hreset_div2_n,

  // Handshake from hclk
  input  logic        request,
  input  logic        request_write,
  input  logic [13:0] request_address,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic        response_error,
  output logic [31:0] response_rdata,
  output logic        handshake_ready,
  output logic        engine_ready_flag,
  output logic        interrupt,

  // Settings
  output logic        ctrl_run,
  output logic [3:0]  lane_en,
  output logic [15:0] settle,
  output logic [2:0]  cap_length,
  output logic [9:0]  cap_offset,
  output logic        tap_phase,
  output logic [15:0] obs_gain,
  output logic [3:0]  iterations,
  output logic [31:0] res_floor,
  output logic [31:0] curv_floor,
  output logic [31:0] energy_floor_z,
  output logic [31:0] energy_floor_o,
  output logic [15:0] step_bound,
  output logic [23:0] timeout,
  output logic        load_go,
  output logic [1:0]  load_lane,
  output logic [3:0]  load_entry,

  // Engine state
  input  logic        engine_ready,
  input  logic        busy,
  input  logic        init,
  input  logic [1:0]  cur_lane,
  input  logic [3:0]  active_entry0,
  input  logic [3:0]  active_entry1,
  input  logic [3:0]  active_entry2,
  input  logic [3:0]  active_entry3,
  input  logic [3:0]  active_bank,
  input  logic [31:0] energy_z,
  input  logic [31:0] energy_o,
  input  logic [3:0]  solve_iterations,
  input  logic [6:0]  events,

  // Full-scale flags of the lane outputs
  input  logic [3:0]  clip_full_held,
  input  logic [3:0]  clip_full_now,

  // Memory window master
  input  logic        engine_owns,
  output logic        mem_req,
  output logic        mem_write,
  output logic [3:0]  mem_sel,
  output logic [7:0]  mem_addr,
  output logic [63:0] mem_wdata,
  input  logic        mem_ack,
  input  logic [63:0] mem_rdata,
  output logic        mem_busy
);

  // ==========================================================================
  // Register offsets (word index)
  // ==========================================================================
  localparam logic [4:0] CTRL           = 5'd4;
  localparam logic [4:0] STATUS         = 5'd5;
  localparam logic [4:0] IRQ_EN         = 5'd6;
  localparam logic [4:0] SETTLE         = 5'd8;
  localparam logic [4:0] CAPTURE        = 5'd9;
  localparam logic [4:0] OBS_GAIN       = 5'd10;
  localparam logic [4:0] SOLVE          = 5'd11;
  localparam logic [4:0] RES_FLOOR      = 5'd12;
  localparam logic [4:0] CURV_FLOOR     = 5'd13;
  localparam logic [4:0] ENERGY_FLOOR_Z = 5'd14;
  localparam logic [4:0] ENERGY_FLOOR_O = 5'd15;
  localparam logic [4:0] STEP_BOUND     = 5'd16;
  localparam logic [4:0] TIMEOUT        = 5'd17;
  localparam logic [4:0] LOAD           = 5'd18;
  localparam logic [4:0] ACTIVE0        = 5'd20;
  localparam logic [4:0] ACTIVE1        = 5'd21;
  localparam logic [4:0] ACTIVE2        = 5'd22;
  localparam logic [4:0] ACTIVE3        = 5'd23;
  localparam logic [4:0] ENERGY_Z       = 5'd24;
  localparam logic [4:0] ENERGY_O       = 5'd25;
  localparam logic [4:0] SOLVE_INFO     = 5'd26;
  localparam logic [4:0] CLIP0          = 5'd28;
  localparam logic [4:0] CLIP1          = 5'd29;
  localparam logic [4:0] CLIP2          = 5'd30;
  localparam logic [4:0] CLIP3          = 5'd31;

  // ==========================================================================
  // Handshake end
  // ==========================================================================
  logic       request_sync;
  logic       link_rst_n;
  logic       engine_ready_q;
  logic [1:0] ready_count;
  logic       deliver;

  dpd_sync u_request_sync (
    .clk   (clk_div2),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  assign link_rst_n        = rst_div2_n && hreset_div2_n;
  assign engine_ready_flag = engine_ready_q;

  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      engine_ready_q <= 1'b0;
    end else begin
      engine_ready_q <= engine_ready;
    end
  end

  // The ready level stays low for at least four cycles after any reset or
  // loss of the engine, long enough for the hclk synchroniser to sample it.
  // A request still high from before the reset is met in those cycles and
  // refused, so it is never performed.
  always_ff @(posedge clk_div2) begin
    if (!link_rst_n || !engine_ready_q) begin
      ready_count     <= 2'd0;
      handshake_ready <= 1'b0;
    end else begin
      if (ready_count != 2'd3) begin
        ready_count <= ready_count + 2'd1;
      end
      handshake_ready <= ready_count == 2'd3;
    end
  end

  // ==========================================================================
  // Request decode
  // ==========================================================================
  typedef enum logic [1:0] {
    OP_IDLE,
    OP_CHECK,
    OP_ACCESS,
    OP_RELEASE
  } op_state_t;

  op_state_t  op_state;
  logic       accept;
  logic       refuse;
  logic       is_memory;
  logic       is_staging;
  logic [4:0] index;
  logic       register_write;
  logic       mapped;
  logic       load_refused;
  logic [31:0] register_rdata;
  logic       memory_done;
  logic       memory_error;
  logic [31:0] memory_rdata;

  assign accept     = link_rst_n && request_sync && !acknowledge && op_state == OP_IDLE;
  assign refuse     = !handshake_ready;
  assign is_memory  = request_address[13];
  assign is_staging = is_memory && request_write && !request_address[0];
  assign index      = request_address[4:0];

  always_comb begin
    case (index)
      CTRL, STATUS, IRQ_EN, SETTLE, CAPTURE, OBS_GAIN, SOLVE, RES_FLOOR, CURV_FLOOR,
      ENERGY_FLOOR_Z, ENERGY_FLOOR_O, STEP_BOUND, TIMEOUT, LOAD, ACTIVE0, ACTIVE1,
      ACTIVE2, ACTIVE3, ENERGY_Z, ENERGY_O, SOLVE_INFO, CLIP0, CLIP1, CLIP2,
      CLIP3:   mapped = 1'b1;
      default: mapped = 1'b0;
    endcase
  end

  assign load_refused   = index == LOAD && request_write && busy;
  assign register_write = accept && !refuse && !is_memory && request_write && mapped && !load_refused;

  // ==========================================================================
  // Acknowledge
  // ==========================================================================
  always_ff @(posedge clk_div2) begin
    if (!link_rst_n) begin
      acknowledge <= 1'b0;
      deliver     <= 1'b0;
    end else if (accept) begin
      if (refuse) begin
        acknowledge    <= 1'b1;
        response_error <= 1'b1;
        response_rdata <= 32'd0;
      end else if (!is_memory) begin
        acknowledge    <= 1'b1;
        response_error <= !mapped || load_refused;
        response_rdata <= register_rdata;
      end else if (is_staging) begin
        acknowledge    <= 1'b1;
        response_error <= engine_owns;
        response_rdata <= 32'd0;
      end else begin
        deliver <= 1'b1;
      end
    end else if (memory_done && deliver) begin
      acknowledge    <= 1'b1;
      deliver        <= 1'b0;
      response_error <= memory_error;
      response_rdata <= memory_rdata;
    end else if (acknowledge && !request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // ==========================================================================
  // Memory window
  // ==========================================================================
  logic [31:0] staging;

  always_ff @(posedge clk_div2) begin
    if (accept && !refuse && is_staging && !engine_owns) begin
      staging <= request_wdata;
    end
  end

  // mem_busy rises in the cycle after the request is taken and engine_owns is
  // checked only then, so a turn that starts in the same cycle wins and the
  // access ends with ERROR. The access runs to completion once mem_req is
  // raised, whatever hresetn does meanwhile.
  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      op_state  <= OP_IDLE;
      mem_req   <= 1'b0;
      mem_busy  <= 1'b0;
      mem_write <= 1'b0;
      mem_sel   <= 4'd0;
      mem_addr  <= 8'd0;
    end else begin
      case (op_state)
        OP_IDLE: begin
          if (accept && !refuse && is_memory && !is_staging) begin
            op_state  <= OP_CHECK;
            mem_busy  <= 1'b1;
            mem_write <= request_write;
            mem_sel   <= request_address[12:9];
            mem_addr  <= request_address[8:1];
          end
        end

        OP_CHECK: begin
          if (engine_owns) begin
            op_state <= OP_IDLE;
            mem_busy <= 1'b0;
          end else begin
            op_state <= OP_ACCESS;
            mem_req  <= 1'b1;
          end
        end

        OP_ACCESS: begin
          if (mem_ack) begin
            op_state <= OP_RELEASE;
            mem_req  <= 1'b0;
          end
        end

        OP_RELEASE: begin
          if (!mem_ack) begin
            op_state <= OP_IDLE;
            mem_busy <= 1'b0;
          end
        end

        default: begin
          op_state <= OP_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_div2) begin
    if (accept && is_memory) begin
      mem_wdata <= {request_wdata, staging};
    end
  end

  assign memory_done  = (op_state == OP_CHECK && engine_owns) || (op_state == OP_ACCESS && mem_ack);
  assign memory_error = op_state == OP_CHECK;
  assign memory_rdata = mem_write ? 32'd0 : (request_address[0] ? mem_rdata[63:32] : mem_rdata[31:0]);

  // ==========================================================================
  // Settings
  // ==========================================================================
  logic [6:0] irq_mask;

  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      ctrl_run       <= 1'b0;
      lane_en        <= 4'hF;
      irq_mask       <= 7'd0;
      settle         <= 16'h0040;
      cap_length     <= 3'd7;
      cap_offset     <= 10'd0;
      tap_phase      <= 1'b0;
      obs_gain       <= 16'h4000;
      iterations     <= 4'd4;
      res_floor      <= 32'd1;
      curv_floor     <= 32'd1;
      energy_floor_z <= 32'h0000_0100;
      energy_floor_o <= 32'h0000_0100;
      step_bound     <= 16'h4000;
      timeout        <= 24'h01_0000;
      load_lane      <= 2'd0;
      load_entry     <= 4'd0;
      load_go        <= 1'b0;
    end else begin
      load_go <= 1'b0;
      if (register_write) begin
        case (index)
          CTRL: begin
            ctrl_run <= request_wdata[0];
            lane_en  <= request_wdata[7:4];
          end
          IRQ_EN: begin
            irq_mask <= request_wdata[6:0];
          end
          SETTLE: begin
            settle <= request_wdata[15:0];
          end
          CAPTURE: begin
            cap_length <= request_wdata[2:0];
            cap_offset <= request_wdata[25:16];
            tap_phase  <= request_wdata[28];
          end
          OBS_GAIN: begin
            obs_gain <= request_wdata[15:0];
          end
          SOLVE: begin
            iterations <= request_wdata[3:0];
          end
          RES_FLOOR: begin
            res_floor <= request_wdata;
          end
          CURV_FLOOR: begin
            curv_floor <= request_wdata;
          end
          ENERGY_FLOOR_Z: begin
            energy_floor_z <= request_wdata;
          end
          ENERGY_FLOOR_O: begin
            energy_floor_o <= request_wdata;
          end
          STEP_BOUND: begin
            step_bound <= request_wdata[15:0];
          end
          TIMEOUT: begin
            timeout <= request_wdata[23:0];
          end
          LOAD: begin
            load_lane  <= request_wdata[1:0];
            load_entry <= request_wdata[7:4];
            load_go    <= request_wdata[31];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Status and interrupt
  // ==========================================================================
  logic [6:0] status;
  logic [6:0] status_clear;

  assign status_clear = register_write && index == STATUS ? request_wdata[6:0] : 7'd0;

  // An event in the cycle of a clear wins
  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      status    <= 7'd0;
      interrupt <= 1'b0;
    end else begin
      status    <= (status & ~status_clear) | events;
      interrupt <= |(status & irq_mask);
    end
  end

  // ==========================================================================
  // Full-scale counts
  // ==========================================================================
  logic [15:0] clip_count [4];

  for (genvar lane = 0; lane < 4; lane++) begin : g_clip
    dpd_clip_count u_count (
      .clk_div2   (clk_div2),
      .rst_div2_n (rst_div2_n),
      .clear      (register_write && index == CLIP0 + 5'(lane)),
      .full_held  (clip_full_held[lane]),
      .full_now   (clip_full_now[lane]),
      .count      (clip_count[lane])
    );
  end

  // ==========================================================================
  // Read data
  // ==========================================================================
  always_comb begin
    case (index)
      CTRL:           register_rdata = {24'd0, lane_en, 3'd0, ctrl_run};
      STATUS:         register_rdata = {18'd0, init, busy, 2'd0, cur_lane, 1'b0, status};
      IRQ_EN:         register_rdata = {25'd0, irq_mask};
      SETTLE:         register_rdata = {16'd0, settle};
      CAPTURE:        register_rdata = {3'd0, tap_phase, 2'd0, cap_offset, 13'd0, cap_length};
      OBS_GAIN:       register_rdata = {16'd0, obs_gain};
      SOLVE:          register_rdata = {28'd0, iterations};
      RES_FLOOR:      register_rdata = res_floor;
      CURV_FLOOR:     register_rdata = curv_floor;
      ENERGY_FLOOR_Z: register_rdata = energy_floor_z;
      ENERGY_FLOOR_O: register_rdata = energy_floor_o;
      STEP_BOUND:     register_rdata = {16'd0, step_bound};
      TIMEOUT:        register_rdata = {8'd0, timeout};
      LOAD:           register_rdata = {24'd0, load_entry, 2'd0, load_lane};
      ACTIVE0:        register_rdata = {23'd0, active_bank[0], 4'd0, active_entry0};
      ACTIVE1:        register_rdata = {23'd0, active_bank[1], 4'd0, active_entry1};
      ACTIVE2:        register_rdata = {23'd0, active_bank[2], 4'd0, active_entry2};
      ACTIVE3:        register_rdata = {23'd0, active_bank[3], 4'd0, active_entry3};
      ENERGY_Z:       register_rdata = energy_z;
      ENERGY_O:       register_rdata = energy_o;
      SOLVE_INFO:     register_rdata = {28'd0, solve_iterations};
      CLIP0:          register_rdata = {16'd0, clip_count[0]};
      CLIP1:          register_rdata = {16'd0, clip_count[1]};
      CLIP2:          register_rdata = {16'd0, clip_count[2]};
      CLIP3:          register_rdata = {16'd0, clip_count[3]};
      default:        register_rdata = 32'd0;
    endcase
  end

endmodule
