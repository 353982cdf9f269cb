// ----------------------------------------------------------------------------
// tb_ahb_regs.sv : testbench for the AHB-Lite slave and its handshake
// ----------------------------------------------------------------------------
module tb_ahb_regs;

  localparam real LANE_HALF   = 0.452;
  localparam real HCLK_HALF   = 1.25;
  localparam int  INIT_CYCLES = 24;
  localparam int  STALL_LIMIT = 64;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic clk_lane;
  logic hclk;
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

  initial begin
    clk_lane = 1'b0;
    forever #(LANE_HALF) clk_lane = ~clk_lane;
  end

  initial begin
    hclk = 1'b0;
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  // Sync pulse every 16 clk_lane cycles
  int sync_count;

  initial begin
    sync_count = 0;
    tx_in_sync = 1'b0;
    forever begin
      @(posedge clk_lane);
      #0.1;
      sync_count = (sync_count + 1) % 16;
      tx_in_sync = sync_count == 0;
    end
  end

  dpd_clock_root u_root (
    .clk_lane          (clk_lane),
    .hclk              (hclk),
    .scan_clk          (1'b0),
    .scan_mode         (1'b0),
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
  // Device under test
  // ==========================================================================
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;

  logic        ctrl_run;
  logic [3:0]  lane_en;
  logic [15:0] settle;
  logic [2:0]  cap_length;
  logic [9:0]  cap_offset;
  logic        tap_phase;
  logic [15:0] obs_gain;
  logic [3:0]  iterations;
  logic [31:0] res_floor;
  logic [31:0] curv_floor;
  logic [31:0] energy_floor_z;
  logic [31:0] energy_floor_o;
  logic [15:0] step_bound;
  logic [23:0] timeout;
  logic        load_go;
  logic [1:0]  load_lane;
  logic [3:0]  load_entry;

  logic        engine_ready;
  logic        busy;
  logic        init;
  logic        engine_owns;
  logic [6:0]  events;
  logic [6:0]  tb_events;
  logic        event_on_clear;
  logic [3:0]  clip_full_held;
  logic [3:0]  clip_full_now;

  logic        mem_req;
  logic        mem_write;
  logic [3:0]  mem_sel;
  logic [7:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic        mem_ack;
  logic [63:0] mem_rdata;
  logic        mem_busy;

  // An event can be raised in exactly the cycle of a STATUS clear
  assign events = tb_events | (event_on_clear ? u_dut.u_regs.status_clear : 7'd0);

  dpd_ahb_regs u_dut (
    .hclk_root         (hclk_root),
    .hresetn           (hresetn),
    .rst_hclk_engine_n (rst_hclk_engine_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hburst        (3'd0),
    .ahb_hprot         (4'd3),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_irq           (ahb_irq),
    .clk_div2          (clk_div2),
    .rst_div2_n        (rst_div2_n),
    .hreset_div2_n     (hreset_div2_n),
    .ctrl_run          (ctrl_run),
    .lane_en           (lane_en),
    .settle            (settle),
    .cap_length        (cap_length),
    .cap_offset        (cap_offset),
    .tap_phase         (tap_phase),
    .obs_gain          (obs_gain),
    .iterations        (iterations),
    .res_floor         (res_floor),
    .curv_floor        (curv_floor),
    .energy_floor_z    (energy_floor_z),
    .energy_floor_o    (energy_floor_o),
    .step_bound        (step_bound),
    .timeout           (timeout),
    .load_go           (load_go),
    .load_lane         (load_lane),
    .load_entry        (load_entry),
    .engine_ready      (engine_ready),
    .busy              (busy),
    .init              (init),
    .cur_lane          (2'd2),
    .active_entry0     (4'd1),
    .active_entry1     (4'd5),
    .active_entry2     (4'd9),
    .active_entry3     (4'd15),
    .active_bank       (4'b1010),
    .energy_z          (32'h1234_5678),
    .energy_o          (32'h8765_4321),
    .solve_iterations  (4'd3),
    .clip_full_held    (clip_full_held),
    .clip_full_now     (clip_full_now),
    .ev_sync_err       (events[0]),
    .ev_skip_energy    (events[1]),
    .ev_skip_step      (events[2]),
    .ev_timeout        (events[3]),
    .ev_early_stop     (events[4]),
    .ev_turn_done      (events[5]),
    .ev_load_done      (events[6]),
    .engine_owns       (engine_owns),
    .mem_req           (mem_req),
    .mem_write         (mem_write),
    .mem_sel           (mem_sel),
    .mem_addr          (mem_addr),
    .mem_wdata         (mem_wdata),
    .mem_ack           (mem_ack),
    .mem_rdata         (mem_rdata),
    .mem_busy          (mem_busy)
  );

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

  // ==========================================================================
  // Scheduler model
  // ==========================================================================
  // Initialises after reset, then runs a turn whenever one is wanted and no
  // window access is in progress.
  logic turn_wanted;
  logic drop_ready;
  int   turn_length;
  int   init_count;
  int   turn_count;
  int   turns_started;

  initial begin
    turn_wanted = 1'b0;
    drop_ready = 1'b0;
    turn_length = 20;
    turns_started = 0;
  end

  always @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      init_count   <= 0;
      init         <= 1'b1;
      engine_ready <= 1'b0;
      busy         <= 1'b0;
      engine_owns  <= 1'b1;
      turn_count   <= 0;
    end else if (init) begin
      init_count <= init_count + 1;
      if (init_count == INIT_CYCLES) begin
        init        <= 1'b0;
        engine_owns <= 1'b0;
      end
    end else begin
      engine_ready <= !drop_ready;
      if (!busy) begin
        if (turn_wanted && engine_ready && !mem_busy) begin
          busy          <= 1'b1;
          engine_owns   <= 1'b1;
          turn_count    <= turn_length;
          turns_started <= turns_started + 1;
        end
      end else if (turn_count == 0) begin
        busy        <= 1'b0;
        engine_owns <= 1'b0;
      end else begin
        turn_count <= turn_count - 1;
      end
    end
  end

  // ==========================================================================
  // Memory slaves
  // ==========================================================================
  logic [9:0]  sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata [10];
  logic [3:0]  slave_sel;
  int          slave_state;
  int          slave_delay;
  int          memory_writes;
  int          memory_requests;
  logic        mem_req_last;

  for (genvar k = 0; k < 10; k++) begin : g_sram
    dpd_sram_256x64 u_sram (
      .clk   (clk_div2),
      .ce    (sram_ce[k]),
      .we    (sram_we),
      .addr  (sram_addr),
      .wdata (sram_wdata),
      .rdata (sram_rdata[k])
    );
  end

  assign mem_rdata = mem_ack ? sram_rdata[slave_sel] : 64'd0;

  initial begin
    memory_writes = 0;
    memory_requests = 0;
  end

  always @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      slave_state <= 0;
      mem_ack     <= 1'b0;
      sram_ce     <= 10'd0;
      slave_sel   <= 4'd0;
    end else begin
      case (slave_state)
        0: begin
          if (mem_req && !mem_ack) begin
            sram_ce              <= 10'd0;
            sram_ce[mem_sel]     <= 1'b1;
            sram_we              <= mem_write;
            sram_addr            <= mem_addr;
            sram_wdata           <= mem_wdata;
            slave_sel            <= mem_sel;
            slave_delay          <= int'(mem_addr[1:0]);
            slave_state          <= 1;
            memory_writes        <= memory_writes + int'(mem_write);
          end
        end
        1: begin
          sram_ce     <= 10'd0;
          slave_state <= 2;
        end
        2: begin
          if (slave_delay == 0) begin
            mem_ack     <= 1'b1;
            slave_state <= 3;
          end else begin
            slave_delay <= slave_delay - 1;
          end
        end
        default: begin
          if (!mem_req) begin
            mem_ack     <= 1'b0;
            slave_state <= 0;
          end
        end
      endcase
    end
  end

  // Window protocol: no access while the engine owns the memories, and the
  // request is held with its data
  logic [75:0] mem_held;

  initial forever begin
    @(posedge clk_div2);
    #0.05;
    if (rst_div2_n === 1'b1) begin
      if (mem_req && engine_owns) begin
        check(1'b0, "mem_req while engine_owns");
      end
      if (mem_req && !mem_busy) begin
        check(1'b0, "mem_req without mem_busy");
      end
      if (mem_req && mem_req_last && mem_held != {mem_write, mem_sel, mem_addr, mem_wdata[62:0]}) begin
        check(1'b0, "mem_req fields changed while requested");
      end
      if (mem_req && !mem_req_last) begin
        memory_requests++;
      end
    end
    mem_req_last = mem_req;
    mem_held = {mem_write, mem_sel, mem_addr, mem_wdata[62:0]};
  end

  // ==========================================================================
  // AHB protocol monitor
  // ==========================================================================
  logic monitor_reset_last;
  logic monitor_ready_last;
  logic monitor_resp_last;
  int   monitor_low;

  initial begin
    monitor_reset_last = 1'b1;
    monitor_ready_last = 1'b1;
    monitor_resp_last = 1'b0;
    monitor_low = 0;
    forever begin
      @(negedge hclk);
      if (monitor_reset_last) begin
        if (!(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0)) begin
          check(1'b0, "HREADYOUT high and OKAY after a reset edge");
        end
      end else begin
        if (!monitor_ready_last && monitor_resp_last && !(ahb_hreadyout && ahb_hresp)) begin
          check(1'b0, "ERROR first cycle not followed by the second");
        end
        if (ahb_hreadyout && ahb_hresp && !(!monitor_ready_last && monitor_resp_last)) begin
          check(1'b0, "ERROR second cycle without the first");
        end
      end
      monitor_low = ahb_hreadyout ? 0 : monitor_low + 1;
      if (monitor_low == STALL_LIMIT) begin
        check(1'b0, "HREADYOUT low too long");
      end
      monitor_reset_last = !hresetn;
      monitor_ready_last = ahb_hreadyout;
      monitor_resp_last = ahb_hresp;
    end
  end

  // ==========================================================================
  // AHB master
  // ==========================================================================
  localparam int OUTCOME_OKAY  = 0;
  localparam int OUTCOME_ERROR = 1;
  localparam int OUTCOME_RESET = 2;
  localparam int MAX_TRANSFERS = 16;

  logic        t_write  [MAX_TRANSFERS];
  logic [15:0] t_addr   [MAX_TRANSFERS];
  logic [31:0] t_wdata  [MAX_TRANSFERS];
  logic [2:0]  t_size   [MAX_TRANSFERS];
  logic        t_idle   [MAX_TRANSFERS];
  int          t_outcome[MAX_TRANSFERS];
  logic [31:0] t_rdata  [MAX_TRANSFERS];
  int          t_waits  [MAX_TRANSFERS];
  int          transfer_count;

  initial begin
    ahb_hsel   = 1'b0;
    ahb_haddr  = 16'd0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'b010;
    ahb_hwdata = 32'd0;
    transfer_count = 0;
  end

  task automatic queue_transfer(input logic write, input logic [15:0] address,
                                input logic [31:0] data, input logic [2:0] size,
                                input logic idle);
    t_write[transfer_count] = write;
    t_addr[transfer_count]  = address;
    t_wdata[transfer_count] = data;
    t_size[transfer_count]  = size;
    t_idle[transfer_count]  = idle;
    transfer_count++;
  endtask

  task automatic drive_address(input int index);
    ahb_hsel   = 1'b1;
    ahb_haddr  = t_addr[index];
    ahb_htrans = t_idle[index] ? 2'b00 : 2'b10;
    ahb_hwrite = t_write[index];
    ahb_hsize  = t_size[index];
  endtask

  task automatic drive_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  // Runs the queued transfers pipelined in one bus process, so the bus code
  // exists once. Called just after an hclk edge; the first address phase is
  // driven at once.
  logic bus_go;

  task automatic run_transfers();
    bus_go = 1'b1;
    wait (!bus_go);
  endtask

  initial begin
    bus_go = 1'b0;
    forever begin
      wait (bus_go);
      bus_transfers();
      bus_go = 1'b0;
    end
  end

  task automatic bus_transfers();
    int   on_bus;
    int   in_data;
    int   next;
    logic ready;
    logic resp;
    logic reset_seen;
    logic [31:0] rdata;

    for (int k = 0; k < transfer_count; k++) begin
      t_outcome[k] = OUTCOME_RESET;
      t_rdata[k] = 32'd0;
      t_waits[k] = 0;
    end
    on_bus = -1;
    in_data = -1;
    next = 0;
    if (transfer_count > 0) begin
      drive_address(0);
      on_bus = 0;
      next = 1;
    end
    while (on_bus != -1 || in_data != -1) begin
      @(negedge hclk);
      ready = ahb_hreadyout;
      resp = ahb_hresp;
      rdata = ahb_hrdata;
      reset_seen = !hresetn;
      @(posedge hclk);
      #0.1;
      if (reset_seen) begin
        drive_idle();
        on_bus = -1;
        in_data = -1;
      end else if (ready) begin
        if (in_data != -1) begin
          t_outcome[in_data] = resp ? OUTCOME_ERROR : OUTCOME_OKAY;
          t_rdata[in_data] = rdata;
        end
        in_data = on_bus;
        if (in_data != -1) begin
          ahb_hwdata = t_write[in_data] ? t_wdata[in_data] : 32'hDEAD_BEEF;
        end
        if (next < transfer_count) begin
          drive_address(next);
          on_bus = next;
          next++;
        end else begin
          drive_idle();
          on_bus = -1;
        end
      end else if (in_data != -1) begin
        t_waits[in_data]++;
        if (t_waits[in_data] > STALL_LIMIT) begin
          check(1'b0, "transfer never completed");
          drive_idle();
          on_bus = -1;
          in_data = -1;
        end
      end
    end
    transfer_count = 0;
  endtask

  // Single transfers go through one server process as well
  localparam int OP_READ        = 0;
  localparam int OP_WRITE       = 1;
  localparam int OP_EXPECT_READ = 2;
  localparam int OP_READ_ERROR  = 3;

  logic        op_go;
  int          op_kind;
  logic [15:0] op_address;
  logic [31:0] op_value;
  int          op_want;
  string       op_what;
  int          op_outcome;
  logic [31:0] op_data;

  initial begin
    op_go = 1'b0;
    forever begin
      wait (op_go);
      queue_transfer(op_kind == OP_WRITE, op_address, op_value, 3'b010, 1'b0);
      bus_transfers();
      op_outcome = t_outcome[0];
      op_data = t_rdata[0];
      case (op_kind)
        OP_WRITE: begin
          if (op_want >= 0) begin
            check(op_outcome == op_want, $sformatf("%s: write %04h gave outcome %0d, expected %0d",
                                                   op_what, op_address, op_outcome, op_want));
          end
        end
        OP_EXPECT_READ: begin
          check(op_outcome == OUTCOME_OKAY && op_data == op_value,
                $sformatf("%s: read %04h gave outcome %0d data %08h, expected %08h",
                          op_what, op_address, op_outcome, op_data, op_value));
        end
        OP_READ_ERROR: begin
          check(op_outcome == OUTCOME_ERROR, $sformatf("%s: read %04h gave outcome %0d, expected ERROR",
                                                       op_what, op_address, op_outcome));
        end
        default: begin
        end
      endcase
      op_go = 1'b0;
    end
  end

  task automatic run_op(input int kind, input logic [15:0] address, input logic [31:0] value,
                        input int want, input string what);
    op_kind = kind;
    op_address = address;
    op_value = value;
    op_want = want;
    op_what = what;
    op_go = 1'b1;
    wait (!op_go);
  endtask

  task automatic ahb_read(input logic [15:0] address, output int outcome, output logic [31:0] data);
    run_op(OP_READ, address, 32'd0, -1, "");
    outcome = op_outcome;
    data = op_data;
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data, output int outcome);
    run_op(OP_WRITE, address, data, -1, "");
    outcome = op_outcome;
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value, input string what);
    run_op(OP_EXPECT_READ, address, value, 0, what);
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] value, input int want, input string what);
    run_op(OP_WRITE, address, value, want, what);
  endtask

  task automatic expect_read_error(input logic [15:0] address, input string what);
    run_op(OP_READ_ERROR, address, 32'd0, 1, what);
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
    #0.1;
  endtask

  // Polls HSTATUS until both flags are set
  task automatic wait_ready(input string what);
    int outcome;
    logic [31:0] data;
    int polls;
    polls = 0;
    data = 32'd0;
    while (data != 32'd3 && polls < 200) begin
      ahb_read(16'h0004, outcome, data);
      polls++;
    end
    check(data == 32'd3, $sformatf("%s: HSTATUS never showed ready", what));
  endtask

  // ==========================================================================
  // Register reset values
  // ==========================================================================
  localparam int REGISTERS = 21;
  localparam logic [15:0] REG_OFFSET [REGISTERS] = '{
    16'h0010, 16'h0014, 16'h0018, 16'h0020, 16'h0024, 16'h0028, 16'h002C,
    16'h0030, 16'h0034, 16'h0038, 16'h003C, 16'h0040, 16'h0044, 16'h0048,
    16'h0050, 16'h0054, 16'h0058, 16'h005C, 16'h0060, 16'h0064, 16'h0068
  };
  localparam logic [31:0] REG_RESET [REGISTERS] = '{
    32'h0000_00F0, 32'h0000_0200, 32'h0000_0000, 32'h0000_0040, 32'h0000_0007,
    32'h0000_4000, 32'h0000_0004, 32'h0000_0001, 32'h0000_0001, 32'h0000_0100,
    32'h0000_0100, 32'h0000_4000, 32'h0001_0000, 32'h0000_0000,
    32'h0000_0001, 32'h0000_0105, 32'h0000_0009, 32'h0000_010F,
    32'h1234_5678, 32'h8765_4321, 32'h0000_0003
  };
  localparam logic [31:0] REG_WRITABLE [REGISTERS] = '{
    32'h0000_00F1, 32'h0000_0000, 32'h0000_007F, 32'h0000_FFFF, 32'h13FF_0007,
    32'h0000_FFFF, 32'h0000_000F, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
    32'hFFFF_FFFF, 32'h0000_FFFF, 32'h00FF_FFFF, 32'h0000_00F3,
    32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0
  };

  // STATUS reads LANE = 2 from the model's cur_lane
  task automatic check_reset_values(input string what);
    for (int k = 0; k < REGISTERS; k++) begin
      expect_read(REG_OFFSET[k], REG_RESET[k], $sformatf("%s, reset value", what));
    end
    check(ctrl_run == 1'b0 && lane_en == 4'hF && settle == 16'h0040 && cap_length == 3'd7 &&
          cap_offset == 10'd0 && tap_phase == 1'b0 && obs_gain == 16'h4000 && iterations == 4'd4 &&
          res_floor == 32'd1 && curv_floor == 32'd1 && energy_floor_z == 32'h100 &&
          energy_floor_o == 32'h100 && step_bound == 16'h4000 && timeout == 24'h010000 &&
          load_lane == 2'd0 && load_entry == 4'd0,
          $sformatf("%s: settings outputs at reset values", what));
  endtask

  // ==========================================================================
  // Pseudo-random values
  // ==========================================================================
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // ==========================================================================
  // Full-scale flags and the count model
  // ==========================================================================
  // The flags sampled at clk_div2 edge k are driven after edge k - 1: the
  // masks for every edge, and on one chosen edge its own masks as well. The
  // model counts them at every edge where rst_div2_n is high, holding at 0xFFFF.
  localparam logic [15:0] CLIP0      = 16'h0070;
  localparam longint      CLIP_HOLD  = 64'h0000_FFFF;

  // The clocks return to the same phase every 452 hclk cycles, 625 clk_div2 cycles.
  localparam longint      PHASE_HCLK = 452;
  localparam longint      PHASE_DIV2 = 625;

  longint      div2_edges;
  longint      hclk_edges;
  logic [3:0]  full_held_all;
  logic [3:0]  full_now_all;
  longint      single_edge;
  logic [3:0]  single_held;
  logic [3:0]  single_now;
  longint      clip_model [4];
  longint      settle_edge;
  logic [15:0] settle_last;

  initial begin
    div2_edges     = 0;
    full_held_all  = 4'h0;
    full_now_all   = 4'h0;
    single_edge    = -1;
    single_held    = 4'h0;
    single_now     = 4'h0;
    clip_full_held = 4'h0;
    clip_full_now  = 4'h0;
    for (int l = 0; l < 4; l++) begin
      clip_model[l] = 0;
    end
    forever begin
      @(posedge clk_div2);
      div2_edges++;
      for (int l = 0; l < 4; l++) begin
        if (rst_div2_n !== 1'b1) begin
          clip_model[l] = 0;
        end else begin
          clip_model[l] += longint'(clip_full_held[l]) + longint'(clip_full_now[l]);
          if (clip_model[l] > CLIP_HOLD) begin
            clip_model[l] = CLIP_HOLD;
          end
        end
      end
      #0.1;
      clip_full_held = full_held_all | ((div2_edges + 1 == single_edge) ? single_held : 4'h0);
      clip_full_now  = full_now_all | ((div2_edges + 1 == single_edge) ? single_now : 4'h0);
    end
  end

  initial begin
    hclk_edges = 0;
    forever begin
      @(posedge hclk);
      hclk_edges++;
    end
  end

  // A write to SETTLE shows the clk_div2 edge at which it was performed
  initial begin
    settle_edge = -1;
    settle_last = 16'h0;
    forever begin
      @(posedge clk_div2);
      #0.05;
      if (settle !== settle_last) begin
        settle_edge = div2_edges;
      end
      settle_last = settle;
    end
  end

  task automatic at_hclk_edge(input longint edge_count);
    do begin
      @(posedge hclk);
      #0.1;
    end while (hclk_edges < edge_count);
  endtask

  // Flags on every edge for a number of clk_div2 edges
  task automatic clip_drive(input logic [3:0] held, input logic [3:0] now, input int edges);
    @(posedge clk_div2);
    full_held_all = held;
    full_now_all  = now;
    repeat (edges) @(posedge clk_div2);
    full_held_all = 4'h0;
    full_now_all  = 4'h0;
    repeat (2) @(posedge clk_div2);
    #0.2;
  endtask

  task automatic clip_expect_model(input string what);
    for (int l = 0; l < 4; l++) begin
      expect_read(CLIP0 + 16'(4 * l), 32'(clip_model[l]), $sformatf("%s, CLIP%0d", what, l));
    end
  endtask

  // a clear with the flags low leaves zero
  task automatic clip_clear(input int lane, input logic [31:0] value, input string what);
    expect_write(CLIP0 + 16'(4 * lane), value, OUTCOME_OKAY, what);
    clip_model[lane] = 0;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  int load_pulses;
  logic [5:0] load_seen;

  initial begin
    load_pulses = 0;
    forever begin
      @(posedge clk_div2);
      #0.05;
      if (load_go) begin
        load_pulses++;
        load_seen = {load_entry, load_lane};
      end
    end
  end

  task automatic test_boot();
    int outcome;
    logic [31:0] data;

    // Answers before the engine is ready
    expect_read(16'h0000, {16'h4450, 8'h03, 8'(dpd_pkg::BRANCHES)}, "boot, ID");
    ahb_read(16'h0004, outcome, data);
    check(outcome == OUTCOME_OKAY && data[1] == 1'b0, "boot, HSTATUS before ready");
    check(t_waits[0] == 0, "boot, HSTATUS without wait state");
    expect_read_error(16'h0010, "boot, CTRL before ready");
    expect_write(16'h0010, 32'h1, OUTCOME_ERROR, "boot, CTRL write before ready");
    expect_read_error(16'h8000, "boot, memory before ready");

    wait_ready("boot");
    check_reset_values("boot");
  endtask

  task automatic test_registers();
    logic [31:0] value;
    int outcome;
    logic [31:0] data;

    // Every register written and read back
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < REGISTERS; k++) begin
        if (REG_OFFSET[k] != 16'h0014 && REG_OFFSET[k] != 16'h0048) begin
          value = next_random();
          expect_write(REG_OFFSET[k], value, OUTCOME_OKAY, "register write");
          expect_read(REG_OFFSET[k], REG_WRITABLE[k] == 32'h0 ? REG_RESET[k] : value & REG_WRITABLE[k],
                      "register read back");
        end
      end
    end

    // Settings outputs follow the registers
    expect_write(16'h0010, 32'h0000_00A1, OUTCOME_OKAY, "CTRL");
    expect_write(16'h0020, 32'h0000_1234, OUTCOME_OKAY, "SETTLE");
    expect_write(16'h0024, 32'h1155_0005, OUTCOME_OKAY, "CAPTURE");
    expect_write(16'h0028, 32'h0000_3FFF, OUTCOME_OKAY, "OBS_GAIN");
    expect_write(16'h002C, 32'h0000_0009, OUTCOME_OKAY, "SOLVE");
    expect_write(16'h0030, 32'hA000_0001, OUTCOME_OKAY, "RES_FLOOR");
    expect_write(16'h0034, 32'hB000_0002, OUTCOME_OKAY, "CURV_FLOOR");
    expect_write(16'h0038, 32'hC000_0003, OUTCOME_OKAY, "ENERGY_FLOOR_Z");
    expect_write(16'h003C, 32'hD000_0004, OUTCOME_OKAY, "ENERGY_FLOOR_O");
    expect_write(16'h0040, 32'h0000_0777, OUTCOME_OKAY, "STEP_BOUND");
    expect_write(16'h0044, 32'h00AB_CDEF, OUTCOME_OKAY, "TIMEOUT");
    check(ctrl_run == 1'b1 && lane_en == 4'hA && settle == 16'h1234 && cap_length == 3'd5 &&
          cap_offset == 10'h155 && tap_phase == 1'b1 && obs_gain == 16'h3FFF && iterations == 4'd9 &&
          res_floor == 32'hA000_0001 && curv_floor == 32'hB000_0002 &&
          energy_floor_z == 32'hC000_0003 && energy_floor_o == 32'hD000_0004 &&
          step_bound == 16'h0777 && timeout == 24'hABCDEF,
          "settings outputs follow the registers");

    // Unmapped addresses, sizes and alignment
    expect_read_error(16'h0008, "unmapped 0x0008");
    expect_read_error(16'h000C, "unmapped 0x000C");
    expect_read_error(16'h001C, "unmapped 0x001C");
    expect_read_error(16'h004C, "unmapped 0x004C");
    expect_read_error(16'h006C, "unmapped 0x006C");
    expect_read_error(16'h0080, "unmapped 0x0080");
    expect_read_error(16'h7FFC, "unmapped 0x7FFC");
    expect_read_error(16'hD000, "unmapped 0xD000");
    expect_read_error(16'hFFFC, "unmapped 0xFFFC");
    expect_write(16'h001C, 32'hFFFF_FFFF, OUTCOME_ERROR, "unmapped write");
    expect_read(16'h0010, 32'h0000_00A1, "CTRL unchanged by errors");

    queue_transfer(1'b1, 16'h0010, 32'h0, 3'b000, 1'b0);
    queue_transfer(1'b1, 16'h0010, 32'h0, 3'b001, 1'b0);
    queue_transfer(1'b0, 16'h0000, 32'h0, 3'b001, 1'b0);
    queue_transfer(1'b1, 16'h0012, 32'h0, 3'b010, 1'b0);
    run_transfers();
    for (int k = 0; k < 4; k++) begin
      check(t_outcome[k] == OUTCOME_ERROR, $sformatf("size or alignment error %0d", k));
    end
    expect_read(16'h0010, 32'h0000_00A1, "CTRL unchanged by size errors");

    // RO registers ignore writes
    expect_write(16'h0000, 32'h0, OUTCOME_OKAY, "ID write");
    expect_write(16'h0004, 32'h0, OUTCOME_OKAY, "HSTATUS write");
    expect_write(16'h0050, 32'hFFFF_FFFF, OUTCOME_OKAY, "ACTIVE0 write");
    expect_read(16'h0050, 32'h0000_0001, "ACTIVE0 unchanged");
    expect_read(16'h0000, {16'h4450, 8'h03, 8'(dpd_pkg::BRANCHES)}, "ID unchanged");

    // IDLE transfers and a pipelined mix
    queue_transfer(1'b0, 16'h0010, 32'h0, 3'b010, 1'b1);
    queue_transfer(1'b0, 16'h0000, 32'h0, 3'b010, 1'b0);
    queue_transfer(1'b1, 16'h0020, 32'h0000_4321, 3'b010, 1'b0);
    queue_transfer(1'b0, 16'h0020, 32'h0, 3'b010, 1'b0);
    queue_transfer(1'b0, 16'h0020, 32'h0, 3'b000, 1'b0);
    queue_transfer(1'b0, 16'h0004, 32'h0, 3'b010, 1'b0);
    queue_transfer(1'b0, 16'h0010, 32'h0, 3'b010, 1'b1);
    queue_transfer(1'b1, 16'h8008, 32'h0BAD_F00D, 3'b010, 1'b0);
    queue_transfer(1'b1, 16'h800C, 32'h600D_CAFE, 3'b010, 1'b0);
    queue_transfer(1'b0, 16'h800C, 32'h0, 3'b010, 1'b0);
    queue_transfer(1'b0, 16'h8008, 32'h0, 3'b010, 1'b0);
    run_transfers();
    check(t_outcome[0] == OUTCOME_OKAY && t_waits[0] == 0, "pipelined IDLE zero-wait OKAY");
    check(t_outcome[1] == OUTCOME_OKAY && t_rdata[1][31:16] == 16'h4450 && t_waits[1] == 0, "pipelined ID");
    check(t_outcome[2] == OUTCOME_OKAY && t_waits[2] > 0, "pipelined SETTLE write");
    check(t_outcome[3] == OUTCOME_OKAY && t_rdata[3] == 32'h4321, "pipelined SETTLE read");
    check(t_outcome[4] == OUTCOME_ERROR, "pipelined byte read");
    check(t_outcome[5] == OUTCOME_OKAY && t_rdata[5] == 32'd3, "pipelined HSTATUS");
    check(t_outcome[6] == OUTCOME_OKAY && t_waits[6] == 0, "pipelined IDLE after data");
    check(t_outcome[7] == OUTCOME_OKAY && t_outcome[8] == OUTCOME_OKAY, "pipelined memory writes");
    check(t_rdata[9] == 32'h600D_CAFE && t_rdata[10] == 32'h0BAD_F00D, "pipelined memory reads");

    ahb_read(16'h0010, outcome, data);
    check(t_waits[0] < 16, $sformatf("register read took %0d wait states", t_waits[0]));
  endtask

  task automatic test_status();
    logic [31:0] data;
    int outcome;

    // Events set, a clear clears
    @(posedge clk_div2);
    #0.1;
    tb_events = 7'h7F;
    @(posedge clk_div2);
    #0.1;
    tb_events = 7'h00;
    expect_read(16'h0014, 32'h0000_027F, "STATUS events set");
    expect_write(16'h0014, 32'h0000_0055, OUTCOME_OKAY, "STATUS clear");
    expect_read(16'h0014, 32'h0000_022A, "STATUS RW1C");

    // An event in the clear cycle wins
    event_on_clear = 1'b1;
    expect_write(16'h0014, 32'h0000_002A, OUTCOME_OKAY, "STATUS clear with event");
    event_on_clear = 1'b0;
    expect_read(16'h0014, 32'h0000_022A, "STATUS event wins");
    expect_write(16'h0014, 32'h0000_007F, OUTCOME_OKAY, "STATUS clear all");
    expect_read(16'h0014, 32'h0000_0200, "STATUS cleared");

    // Interrupt
    expect_write(16'h0018, 32'h0000_0020, OUTCOME_OKAY, "IRQ_EN");
    @(posedge clk_div2);
    #0.1;
    tb_events = 7'h10;
    @(posedge clk_div2);
    #0.1;
    tb_events = 7'h00;
    hclk_cycles(10);
    check(ahb_irq == 1'b0, "masked event raises no interrupt");
    @(posedge clk_div2);
    #0.1;
    tb_events = 7'h20;
    @(posedge clk_div2);
    #0.1;
    tb_events = 7'h00;
    hclk_cycles(6);
    check(ahb_irq == 1'b1, "enabled event raises ahb_irq");
    expect_write(16'h0014, 32'h0000_0020, OUTCOME_OKAY, "STATUS clear of the interrupt");
    hclk_cycles(6);
    check(ahb_irq == 1'b0, "ahb_irq falls after the clear");
    expect_write(16'h0014, 32'h0000_007F, OUTCOME_OKAY, "STATUS clear all");
    expect_write(16'h0018, 32'h0000_0000, OUTCOME_OKAY, "IRQ_EN off");

    // BUSY reads from the engine
    turn_length = 400;
    turn_wanted = 1'b1;
    hclk_cycles(4);
    turn_wanted = 1'b0;
    ahb_read(16'h0014, outcome, data);
    check(outcome == OUTCOME_OKAY && data[12] == 1'b1, "STATUS.BUSY during a turn");

    // LOAD while busy
    begin
      int pulses;
      pulses = load_pulses;
      expect_write(16'h0048, 32'h8000_0053, OUTCOME_ERROR, "LOAD while busy");
      expect_read(16'h0048, 32'h0000_0000, "LOAD unchanged after ERROR");
      check(load_pulses == pulses, "no load_go while busy");
    end
    while (busy) begin
      hclk_cycles(1);
    end
    turn_length = 20;

    // LOAD when idle
    begin
      int pulses;
      pulses = load_pulses;
      expect_write(16'h0048, 32'h8000_0052, OUTCOME_OKAY, "LOAD");
      hclk_cycles(2);
      check(load_pulses == pulses + 1 && load_seen == 6'b0101_10, "one load_go with lane and entry");
      expect_read(16'h0048, 32'h0000_0052, "LOAD reads back without GO");
      expect_write(16'h0048, 32'h0000_0031, OUTCOME_OKAY, "LOAD without GO");
      hclk_cycles(2);
      check(load_pulses == pulses + 1, "no load_go without GO");
    end
  endtask

  // ==========================================================================
  // Full-scale counts
  // ==========================================================================
  task automatic test_clip_counts();
    int          outcome;
    logic [31:0] data;
    logic [31:0] later;
    longint      low;
    longint      high;

    // reset value, then counting by each flag
    clip_expect_model("CLIP at reset");
    clip_drive(4'b0101, 4'b0011, 37);
    clip_expect_model("CLIP after 37 edges of flags");
    check(clip_model[0] == 74 && clip_model[1] == 37 && clip_model[2] == 37 && clip_model[3] == 0,
          "count model after 37 edges of flags");
    clip_expect_model("CLIP read twice");

    // a write of any value clears its own count alone
    clip_clear(1, 32'hFFFF_FFFF, "CLIP1 clear");
    clip_expect_model("CLIP after a clear of CLIP1");
    clip_clear(0, 32'h0000_0000, "CLIP0 clear");
    clip_clear(2, 32'h0000_0001, "CLIP2 clear");
    clip_clear(3, 32'h8000_0000, "CLIP3 clear");
    clip_expect_model("CLIP after every clear");

    // sizes other than word clear nothing
    clip_drive(4'b1111, 4'b0000, 5);
    queue_transfer(1'b1, CLIP0, 32'h0, 3'b000, 1'b0);
    queue_transfer(1'b1, CLIP0 + 16'd4, 32'h0, 3'b001, 1'b0);
    run_transfers();
    check(t_outcome[0] == OUTCOME_ERROR && t_outcome[1] == OUTCOME_ERROR, "byte and halfword writes to CLIP");
    clip_expect_model("CLIP after refused byte and halfword writes");

    // A read in mid-count returns the count of one edge between its start
    // and its end, and the next read shows the samples it left out.
    clip_clear(3, 32'h0000_0003, "CLIP3 clear");
    @(posedge clk_div2);
    full_held_all = 4'b1000;
    full_now_all  = 4'b1000;
    hclk_cycles(3);
    for (int k = 0; k < 6; k++) begin
      low = clip_model[3];
      ahb_read(CLIP0 + 16'hC, outcome, data);
      high = clip_model[3];
      check(outcome == OUTCOME_OKAY && data[0] == 1'b0 && longint'(data) >= low &&
            longint'(data) <= high,
            $sformatf("CLIP3 read while counting: %08h, expected an even count from %0d to %0d", data, low, high));
      ahb_read(CLIP0 + 16'hC, outcome, later);
      check(outcome == OUTCOME_OKAY && later > data, $sformatf("CLIP3 read again: %08h after %08h", later, data));
      hclk_cycles(k);
    end
    @(posedge clk_div2);
    full_held_all = 4'h0;
    full_now_all  = 4'h0;
    repeat (2) @(posedge clk_div2);
    #0.2;
    clip_expect_model("CLIP after counting under reads");
  endtask

  // The clear is performed at the edge where a SETTLE write started at the same
  // phase of the clocks is performed. One flag, first (held) or second (now)
  // position, on an edge from two before to two after that edge: earlier ones
  // are cleared, the edge's own and later ones are counted.
  task automatic test_clip_clear_edge();
    longint start;
    longint reference;
    longint clear_edge;
    longint expected;
    longint trial;
    int     lane;
    string  pattern;

    hclk_cycles(2);
    start = hclk_edges + 8;
    at_hclk_edge(start);
    expect_write(16'h0020, 32'h0000_1357, OUTCOME_OKAY, "SETTLE placing the edge");
    reference = settle_edge;
    at_hclk_edge(start + PHASE_HCLK);
    expect_write(16'h0020, 32'h0000_2468, OUTCOME_OKAY, "SETTLE placing the edge");
    check(settle_edge == reference + PHASE_DIV2,
          $sformatf("SETTLE write %0d hclk cycles later performed %0d clk_div2 edges later, expected %0d",
                    PHASE_HCLK, settle_edge - reference, PHASE_DIV2));

    trial = 0;
    for (int kind = 1; kind < 4; kind++) begin
      pattern = "";
      for (longint offset = -2; offset <= 2; offset++) begin
        lane = int'(trial % 4);
        clip_drive(4'hF, 4'hF, 3);
        clear_edge  = reference + PHASE_DIV2 * (trial + 2);
        single_edge = clear_edge + offset;
        single_held = kind[0] ? 4'hF : 4'h0;
        single_now  = kind[1] ? 4'hF : 4'h0;
        at_hclk_edge(start + PHASE_HCLK * (trial + 2));
        expect_write(CLIP0 + 16'(4 * lane), 32'(trial), OUTCOME_OKAY, "CLIP clear at a placed edge");
        repeat (4) @(posedge clk_div2);
        #0.2;
        expected = (offset >= 0) ? longint'(kind[0]) + longint'(kind[1]) : 0;
        expect_read(CLIP0 + 16'(4 * lane), 32'(expected),
                    $sformatf("CLIP%0d cleared at an edge with a flag (held %0d, now %0d) %0d edges after it", lane,
                              kind[0], kind[1], offset));
        clip_model[lane] = expected;
        clip_expect_model("CLIP of the other lanes after a placed clear");
        pattern = {pattern, $sformatf(" %0d", clip_model[lane])};
        single_edge = -1;
        trial++;
      end
      $display("tb_ahb_regs: flag (held %0d, now %0d) 2 edges before to 2 after a clear, count after it:%s",
               kind[0], kind[1], pattern);
    end
  endtask

  // Passing 0xFFFF by two, reaching it by one, and staying there
  task automatic test_clip_hold();
    for (int l = 0; l < 4; l++) begin
      clip_clear(l, 32'h0, "CLIP clear before the hold");
    end
    clip_drive(4'b1111, 4'b0101, 32767);
    clip_expect_model("CLIP one step below 0xFFFF");
    check(clip_model[0] == 65534 && clip_model[1] == 32767, "count model below the hold");
    clip_drive(4'b0001, 4'b0001, 1);
    clip_drive(4'b0100, 4'b0000, 1);
    clip_expect_model("CLIP at 0xFFFF from 0xFFFE");
    check(clip_model[0] == CLIP_HOLD && clip_model[2] == CLIP_HOLD, "count model at the hold");
    clip_drive(4'b1111, 4'b1111, 16383);
    clip_expect_model("CLIP two steps below 0xFFFF");
    clip_drive(4'b1010, 4'b0000, 400);
    clip_expect_model("CLIP held at 0xFFFF");
    check(clip_model[1] == CLIP_HOLD && clip_model[3] == CLIP_HOLD, "count model of every lane at the hold");
    clip_clear(2, 32'h0, "CLIP2 clear of a held count");
    clip_drive(4'b0100, 4'b0100, 3);
    clip_expect_model("CLIP2 counting again after its clear");
  endtask

  // rst_n with the flags on: the counts are zero while rst_div2_n is low and
  // count again from the first edge after it
  task automatic test_clip_engine_reset();
    int          outcome;
    logic [31:0] data;
    clip_drive(4'b0011, 4'b0110, 20);
    check(clip_model[1] != 0, "counts before rst_n");
    @(posedge clk_div2);
    full_held_all = 4'b0011;
    full_now_all  = 4'b0110;
    hclk_cycles(3);
    #0.37;
    rst_n = 1'b0;
    hclk_cycles(12);
    rst_n = 1'b1;
    @(posedge rst_hclk_engine_n);
    #0.1;
    ahb_read(CLIP0 + 16'h4, outcome, data);
    check(outcome == OUTCOME_ERROR, "CLIP1 read in the first cycle after rst_n");
    wait_ready("CLIP after rst_n");
    repeat (37) @(posedge clk_div2);
    full_held_all = 4'h0;
    full_now_all  = 4'h0;
    repeat (2) @(posedge clk_div2);
    #0.2;
    clip_expect_model("CLIP counting from the release of rst_div2_n");
    check(clip_model[1] > 0, "count model after rst_n");
    expect_write(16'h0014, 32'h0000_007F, OUTCOME_OKAY, "STATUS clear");
  endtask

  // hresetn alone with the flags on: the counts are kept and go on counting
  task automatic test_clip_bus_reset();
    int          outcome;
    logic [31:0] data;
    longint      kept;
    clip_drive(4'b1001, 4'b1100, 11);
    kept = clip_model[3];
    check(kept != 0, "counts before hresetn");
    @(posedge clk_div2);
    full_held_all = 4'b1001;
    full_now_all  = 4'b1100;
    hclk_cycles(2);
    hresetn = 1'b0;
    hclk_cycles(6);
    hresetn = 1'b1;
    ahb_read(CLIP0 + 16'hC, outcome, data);
    check(outcome == OUTCOME_ERROR && t_waits[0] == 1, "CLIP3 read in the first cycle after hresetn answered at once with ERROR");
    while (!u_dut.u_front.link_ready) begin
      hclk_cycles(1);
    end
    @(posedge clk_div2);
    full_held_all = 4'h0;
    full_now_all  = 4'h0;
    repeat (2) @(posedge clk_div2);
    #0.2;
    clip_expect_model("CLIP kept and counting through hresetn");
    check(clip_model[3] > kept + 20, $sformatf("count model through hresetn: %0d after %0d", clip_model[3], kept));
  endtask

  // Shadow of the ten memories as written through the window
  logic [63:0] shadow [10][256];
  logic [9:0]  shadow_known [256];

  task automatic memory_write(input int sel, input int word, input logic [63:0] value, input string what);
    logic [15:0] base;
    base = 16'h8000 + 16'(sel * 16'h0800) + 16'(word * 8);
    expect_write(base, value[31:0], OUTCOME_OKAY, what);
    expect_write(base + 16'd4, value[63:32], OUTCOME_OKAY, what);
    shadow[sel][word] = value;
    shadow_known[word][sel] = 1'b1;
  endtask

  task automatic memory_check(input int sel, input int word, input string what);
    logic [15:0] base;
    base = 16'h8000 + 16'(sel * 16'h0800) + 16'(word * 8);
    expect_read(base, shadow[sel][word][31:0], what);
    expect_read(base + 16'd4, shadow[sel][word][63:32], what);
  endtask

  task automatic test_memory();
    int requests;
    int writes;
    int outcome;
    logic [31:0] data;

    for (int k = 0; k < 256; k++) begin
      shadow_known[k] = 10'd0;
    end

    // Every window, first and last words
    for (int sel = 0; sel < 10; sel++) begin
      memory_write(sel, 0, {next_random(), next_random()}, "memory write");
      memory_write(sel, 255, {next_random(), next_random()}, "memory write");
      memory_write(sel, 77, {next_random(), next_random()}, "memory write");
    end
    for (int sel = 0; sel < 10; sel++) begin
      memory_check(sel, 0, "memory read");
      memory_check(sel, 255, "memory read");
      memory_check(sel, 77, "memory read");
    end
    check(g_sram[3].u_sram.u_ram.memory[77] == shadow[3][77], "SRAM holds the whole word");
    check(g_sram[9].u_sram.u_ram.memory[255] == shadow[9][255], "history SRAM holds the whole word");

    // Engine owns the memories
    turn_length = 300;
    turn_wanted = 1'b1;
    hclk_cycles(4);
    turn_wanted = 1'b0;
    requests = memory_requests;
    writes = memory_writes;
    expect_write(16'h8000 + 16'h0800 * 16'd2 + 16'd8 * 16'd77, 32'hFFFF_FFFF, OUTCOME_ERROR, "owned low write");
    expect_write(16'h8000 + 16'h0800 * 16'd2 + 16'd8 * 16'd77 + 16'd4, 32'hFFFF_FFFF, OUTCOME_ERROR, "owned high write");
    expect_read_error(16'h8000 + 16'h0800 * 16'd2 + 16'd8 * 16'd77, "owned read");
    expect_read_error(16'hC800, "owned history read");
    check(memory_requests == requests && memory_writes == writes, "no memory request while owned");
    while (busy) begin
      hclk_cycles(1);
    end
    turn_length = 20;
    memory_check(2, 77, "memory unchanged by owned accesses");

    // The staged low half survives an owned write attempt
    expect_write(16'hC000 + 16'd8 * 16'd5, 32'h1111_2222, OUTCOME_OKAY, "staged low half");
    turn_length = 100;
    turn_wanted = 1'b1;
    hclk_cycles(4);
    turn_wanted = 1'b0;
    expect_write(16'hC000 + 16'd8 * 16'd6, 32'h9999_9999, OUTCOME_ERROR, "owned staging write");
    while (busy) begin
      hclk_cycles(1);
    end
    turn_length = 20;
    expect_write(16'hC000 + 16'd8 * 16'd5 + 16'd4, 32'h3333_4444, OUTCOME_OKAY, "high half after owned attempt");
    shadow[8][5] = 64'h3333_4444_1111_2222;
    memory_check(8, 5, "staging kept through an owned attempt");

    // Accesses against turns that start at any moment: each one either
    // completes or ends with ERROR and changes nothing
    begin
      int okay;
      int errors;
      okay = 0;
      errors = 0;
      turn_length = 3;
      for (int k = 0; k < 120; k++) begin
        logic [63:0] value;
        int sel;
        int word;
        int lead;
        sel = int'(next_random() % 10);
        word = 100 + int'(next_random() % 8);
        value = {next_random(), next_random()};
        lead = int'(next_random() % 8);
        fork
          begin
            ahb_write(16'h8000 + 16'(sel * 16'h0800) + 16'(word * 8), value[31:0], outcome);
            if (outcome == OUTCOME_OKAY) begin
              ahb_write(16'h8000 + 16'(sel * 16'h0800) + 16'(word * 8) + 16'd4, value[63:32], outcome);
            end
          end
          begin
            hclk_cycles(4 + lead);
            turn_wanted = 1'b1;
            @(posedge clk_div2);
            @(posedge clk_div2);
            #0.1;
            turn_wanted = 1'b0;
          end
        join
        if (outcome == OUTCOME_OKAY) begin
          shadow[sel][word] = value;
          shadow_known[word][sel] = 1'b1;
          okay++;
        end else begin
          errors++;
        end
        while (busy) begin
          hclk_cycles(1);
        end
        if (shadow_known[word][sel]) begin
          memory_check(sel, word, "memory after a race with a turn");
        end
      end
      check(okay > 10 && errors > 10, $sformatf("turn race saw %0d completions and %0d errors", okay, errors));
      turn_length = 20;
    end
    while (busy) begin
      hclk_cycles(1);
    end
    ahb_read(16'h8000, outcome, data);
    check(outcome == OUTCOME_OKAY, "memory readable after the race");
  endtask

  // rst_n alone, at a chosen hclk cycle of a transfer, for a chosen time
  task automatic test_engine_reset(input int delay, input real length, input int kind);
    int outcome;
    logic [31:0] data;
    logic [15:0] address;
    logic [31:0] value;
    int writes;

    // Make CTRL differ from its reset value
    expect_write(16'h0010, 32'h0000_0031, OUTCOME_OKAY, "CTRL before rst_n");
    writes = memory_writes;
    address = kind == 0 ? 16'h0010 : (kind == 1 ? 16'h8804 : 16'h0024);
    value = kind == 0 ? 32'h0000_0051 : 32'h0000_0006;
    queue_transfer(kind != 2, address, value, 3'b010, 1'b0);
    fork
      run_transfers();
      begin
        hclk_cycles(delay);
        #0.37;
        rst_n = 1'b0;
        /* verilator lint_off ZERODLY */
        #(length);
        /* verilator lint_on ZERODLY */
        rst_n = 1'b1;
      end
    join
    check(t_outcome[0] != OUTCOME_RESET, "transfer during rst_n answered");

    // A transfer in the first hclk cycle after rst_hclk_engine_n rises
    if (rst_hclk_engine_n == 1'b0) begin
      @(posedge rst_hclk_engine_n);
      #0.1;
      ahb_read(16'h0010, outcome, data);
      check(outcome == OUTCOME_ERROR && t_waits[0] == 1,
            "first transfer after rst_n release answered at once with ERROR");
      first_after_engine_reset++;
    end

    // A transfer in the first cycle after the ready flag reaches hclk. The
    // engine always leaves ready, even when the pulse missed the hclk
    // synchroniser.
    begin
      int waited;
      waited = 0;
      while (u_dut.u_front.link_ready && waited < 40) begin
        hclk_cycles(1);
        waited++;
      end
      check(!u_dut.u_front.link_ready, "handshake ready falls after rst_n");
    end
    while (!u_dut.u_front.link_ready) begin
      hclk_cycles(1);
    end
    ahb_read(16'h0010, outcome, data);
    check(outcome == OUTCOME_OKAY && data == 32'h0000_00F0,
          $sformatf("first transfer after ready (delay %0d, length %0.1f): outcome %0d CTRL %08h",
                    delay, length, outcome, data));
    if (delay % 4 == 0) begin
      check_reset_values($sformatf("after rst_n (delay %0d, length %0.1f)", delay, length));
    end
    check(memory_writes <= writes + 1, "memory write performed at most once");
    expect_write(16'h0014, 32'h0000_007F, OUTCOME_OKAY, "STATUS clear");
  endtask

  // hresetn alone, at a chosen hclk cycle of a write, for a chosen number of
  // hclk cycles
  task automatic test_bus_reset(input int delay, input int length, input int kind);
    int outcome;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [15:0] address;
    int writes;

    old_value = kind == 0 ? 32'h0000_5A5A : 32'h5A5A_5A5A;
    new_value = kind == 0 ? 32'h0000_A5A5 : 32'hA5A5_A5A5;
    address = kind == 0 ? 16'h0020 : 16'h900C;
    if (kind == 1) begin
      expect_write(16'h9008, 32'h0F0F_0F0F, OUTCOME_OKAY, "staged low half");
    end
    expect_write(address, old_value, OUTCOME_OKAY, "value before hresetn");
    expect_write(16'h0010, 32'h0000_0051, OUTCOME_OKAY, "CTRL before hresetn");
    writes = memory_writes;
    queue_transfer(1'b1, address, new_value, 3'b010, 1'b0);
    fork
      run_transfers();
      begin
        hclk_cycles(delay);
        hresetn = 1'b0;
        hclk_cycles(length);
      end
    join
    // A transfer in the first hclk cycle after the release
    hresetn = 1'b1;
    queue_transfer(1'b0, 16'h0010, 32'h0, 3'b010, 1'b0);
    queue_transfer(1'b0, 16'h0000, 32'h0, 3'b010, 1'b0);
    run_transfers();
    check(t_outcome[0] == OUTCOME_ERROR && t_waits[0] == 1,
          "first engine transfer after hresetn answered at once with ERROR");
    check(t_outcome[1] == OUTCOME_OKAY && t_rdata[1][31:16] == 16'h4450, "first ID read after hresetn");

    while (!u_dut.u_front.link_ready) begin
      hclk_cycles(1);
    end
    ahb_read(address, outcome, data);
    check(outcome == OUTCOME_OKAY && (data == old_value || data == new_value),
          $sformatf("hresetn in a write (delay %0d, length %0d): read %08h, neither old nor new",
                    delay, length, data));
    check(memory_writes <= writes + 1, "memory write performed at most once");
    expect_read(16'h0010, 32'h0000_0051, "CTRL kept through hresetn");
    check(lane_en == 4'h5 && ctrl_run == 1'b1, "lane_en and run kept through hresetn");
    if (data == new_value) begin
      written_count++;
    end else begin
      skipped_count++;
    end
  endtask

  int written_count;
  int skipped_count;

  // The engine-ready flag falls while a transfer waits
  task automatic test_ready_drop(input int delay);
    int outcome;
    logic [31:0] data;
    queue_transfer(1'b0, 16'h0020, 32'h0, 3'b010, 1'b0);
    fork
      run_transfers();
      begin
        hclk_cycles(delay);
        drop_ready = 1'b1;
        hclk_cycles(30);
        drop_ready = 1'b0;
      end
    join
    check(t_outcome[0] != OUTCOME_RESET, "transfer answered when the engine-ready flag fell");
    wait_ready("after ready drop");
    ahb_read(16'h0020, outcome, data);
    check(outcome == OUTCOME_OKAY, "register readable after the ready flag returns");
  endtask

  // ==========================================================================
  // Coverage of the reset paths
  // ==========================================================================
  int stale_refusals;
  int waits_given_up;
  int first_after_engine_reset;
  int memory_after_bus_reset;

  initial begin
    stale_refusals = 0;
    waits_given_up = 0;
    memory_after_bus_reset = 0;
  end

  always @(posedge clk_div2) begin
    if (u_dut.u_regs.accept && u_dut.u_regs.refuse) begin
      stale_refusals <= stale_refusals + 1;
    end
    if (u_dut.u_regs.memory_done && !u_dut.u_regs.deliver && u_dut.u_regs.mem_write) begin
      memory_after_bus_reset <= memory_after_bus_reset + 1;
    end
  end

  always @(posedge hclk_root) begin
    if (u_dut.u_front.state == u_dut.u_front.WAIT && !u_dut.u_front.link_ready &&
        !(u_dut.u_front.acknowledge_sync && u_dut.u_front.request)) begin
      waits_given_up <= waits_given_up + 1;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    checks = 0;
    failures = 0;
    first_after_engine_reset = 0;
    random_state = 32'h1234_5678;
    tb_events = 7'd0;
    event_on_clear = 1'b0;
    written_count = 0;
    skipped_count = 0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    hclk_cycles(10);
    rst_n = 1'b1;
    hclk_cycles(1);
    hresetn = 1'b1;

    test_boot();
    test_registers();
    test_status();
    test_clip_counts();
    test_clip_clear_edge();
    test_clip_hold();
    test_clip_engine_reset();
    test_clip_bus_reset();
    test_memory();

    for (int delay = 0; delay < 14; delay++) begin
      test_engine_reset(delay, 40.0, delay % 3);
      test_engine_reset(delay, 0.6, delay % 3);
    end

    for (int length = 1; length < 4; length++) begin
      for (int delay = 0; delay < 16; delay++) begin
        test_bus_reset(delay, length, delay % 2);
      end
    end
    check(written_count > 0 && skipped_count > 0,
          $sformatf("hresetn runs wrote %0d and dropped %0d writes", written_count, skipped_count));

    for (int delay = 0; delay < 10; delay++) begin
      test_ready_drop(delay);
    end

    $display("tb_ahb_regs: %0d transfers first after an rst_n release, %0d waits ended by the ready flag,",
             first_after_engine_reset, waits_given_up);
    $display("tb_ahb_regs: %0d stale requests refused, %0d memory writes finished after hresetn",
             stale_refusals, memory_after_bus_reset);
    check(first_after_engine_reset > 0 && waits_given_up > 0 && stale_refusals > 0,
          "every reset path was taken");

    $display("tb_ahb_regs: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "tb_ahb_regs failed");
    end
    $finish;
  end

endmodule
