// ----------------------------------------------------------------------------
// dpd_ahb_regs.sv : AHB-Lite slave with engine registers
// ----------------------------------------------------------------------------
module dpd_ahb_regs (
  // hclk side
  input  logic        hclk_root,
  input  logic        hresetn,
  input  logic        rst_hclk_engine_n,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  // clk_div2 side
  input  logic        clk_div2,
  input  logic        rst_div2_n,
  input  logic        hreset_div2_n,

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

  // Event pulses
  input  logic        ev_sync_err,
  input  logic        ev_skip_energy,
  input  logic        ev_skip_step,
  input  logic        ev_timeout,
  input  logic        ev_early_stop,
  input  logic        ev_turn_done,
  input  logic        ev_load_done,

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

  logic        request;
  logic        request_write;
  logic [13:0] request_address;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_rdata;
  logic        handshake_ready;
  logic        engine_ready_flag;
  logic        interrupt;

  // Burst type and protection are not used
  logic unused_inputs;
  assign unused_inputs = ^{ahb_hburst, ahb_hprot};

  dpd_ahb_front u_front (
    .hclk_root         (hclk_root),
    .hresetn           (hresetn),
    .rst_hclk_engine_n (rst_hclk_engine_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_irq           (ahb_irq),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .response_error    (response_error),
    .response_rdata    (response_rdata),
    .handshake_ready   (handshake_ready),
    .engine_ready      (engine_ready_flag),
    .interrupt         (interrupt)
  );

  dpd_regs u_regs (
    .clk_div2          (clk_div2),
    .rst_div2_n        (rst_div2_n),
    .hreset_div2_n     (hreset_div2_n),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .response_error    (response_error),
    .response_rdata    (response_rdata),
    .handshake_ready   (handshake_ready),
    .engine_ready_flag (engine_ready_flag),
    .interrupt         (interrupt),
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
    .cur_lane          (cur_lane),
    .active_entry0     (active_entry0),
    .active_entry1     (active_entry1),
    .active_entry2     (active_entry2),
    .active_entry3     (active_entry3),
    .active_bank       (active_bank),
    .energy_z          (energy_z),
    .energy_o          (energy_o),
    .solve_iterations  (solve_iterations),
    .events            ({ev_load_done, ev_turn_done, ev_early_stop, ev_timeout,
                         ev_skip_step, ev_skip_energy, ev_sync_err}),
    .clip_full_held    (clip_full_held),
    .clip_full_now     (clip_full_now),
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

endmodule
