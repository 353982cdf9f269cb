// ----------------------------------------------------------------------------
// dpd_top.sv : four-lane predistortion engine, top level
// ----------------------------------------------------------------------------
module dpd_top (
  input  logic        clk_lane,
  input  logic        hclk,
  input  logic        scan_clk,
  input  logic        rst_n,
  input  logic        hresetn,

  input  logic [31:0] tx_in0_iq,
  input  logic [31:0] tx_in1_iq,
  input  logic [31:0] tx_in2_iq,
  input  logic [31:0] tx_in3_iq,
  input  logic        tx_in_frame,
  input  logic        tx_in_sync,
  output logic [31:0] tx_out0_iq,
  output logic [31:0] tx_out1_iq,
  output logic [31:0] tx_out2_iq,
  output logic [31:0] tx_out3_iq,

  input  logic [31:0] obs_iq,
  output logic [1:0]  fbsw_sel,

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

  input  logic        scan_mode,
  input  logic        scan_en,
  // Chains 24 to 31 have no flops on them until stitching
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] scan_out
);

  // ==========================================================================
  // Clock and reset root
  // ==========================================================================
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

  dpd_clock_root u_clock_root (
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
  // Per-lane reset registers, placed beside each lane
  // ==========================================================================
  logic [3:0] lane_rst_lane_n;
  logic [3:0] lane_rst_div2_n;

  dpd_reset_stage u_reset_lane0 (.clk(clk_lane_root), .reset_in_n(rst_lane_n), .reset_out_n(lane_rst_lane_n[0]));
  dpd_reset_stage u_reset_div2_lane0 (.clk(clk_div2), .reset_in_n(rst_div2_n), .reset_out_n(lane_rst_div2_n[0]));
  dpd_reset_stage u_reset_lane1 (.clk(clk_lane_root), .reset_in_n(rst_lane_n), .reset_out_n(lane_rst_lane_n[1]));
  dpd_reset_stage u_reset_div2_lane1 (.clk(clk_div2), .reset_in_n(rst_div2_n), .reset_out_n(lane_rst_div2_n[1]));
  dpd_reset_stage u_reset_lane2 (.clk(clk_lane_root), .reset_in_n(rst_lane_n), .reset_out_n(lane_rst_lane_n[2]));
  dpd_reset_stage u_reset_div2_lane2 (.clk(clk_div2), .reset_in_n(rst_div2_n), .reset_out_n(lane_rst_div2_n[2]));
  dpd_reset_stage u_reset_lane3 (.clk(clk_lane_root), .reset_in_n(rst_lane_n), .reset_out_n(lane_rst_lane_n[3]));
  dpd_reset_stage u_reset_div2_lane3 (.clk(clk_div2), .reset_in_n(rst_div2_n), .reset_out_n(lane_rst_div2_n[3]));

  // The scheduler registers this AND into engine_ready.
  logic lanes_ready;

  assign lanes_ready = (&lane_rst_lane_n) & (&lane_rst_div2_n);

  // ==========================================================================
  // Lanes
  // ==========================================================================
  logic [3:0]  lane_en;
  logic        tap_phase;
  logic [3:0]  coef_we;
  logic [2:0]  coef_addr;
  logic [31:0] coef_wdata;
  logic [3:0]  coef_arm;
  logic [3:0]  coef_disarm;
  logic [3:0]  coef_armed;
  logic [3:0]  coef_bank;
  logic [31:0] tap_iq0;
  logic [31:0] tap_iq1;
  logic [31:0] tap_iq2;
  logic [31:0] tap_iq3;

  dpd_lane u_lane0 (
    .clk_lane    (clk_lane_root),
    .clk_div2    (clk_div2),
    .rst_lane_n  (lane_rst_lane_n[0]),
    .rst_div2_n  (lane_rst_div2_n[0]),
    .tx_in_iq    (tx_in0_iq),
    .tx_frame    (tx_in_frame),
    .tx_out_iq   (tx_out0_iq),
    .lane_en     (lane_en[0]),
    .tap_phase   (tap_phase),
    .tap_iq      (tap_iq0),
    .coef_we     (coef_we[0]),
    .coef_addr   (coef_addr),
    .coef_wdata  (coef_wdata),
    .coef_arm    (coef_arm[0]),
    .coef_disarm (coef_disarm[0]),
    .coef_armed  (coef_armed[0]),
    .coef_bank   (coef_bank[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:0]),
    .scan_out    (scan_out[5:0])
  );

  dpd_lane u_lane1 (
    .clk_lane    (clk_lane_root),
    .clk_div2    (clk_div2),
    .rst_lane_n  (lane_rst_lane_n[1]),
    .rst_div2_n  (lane_rst_div2_n[1]),
    .tx_in_iq    (tx_in1_iq),
    .tx_frame    (tx_in_frame),
    .tx_out_iq   (tx_out1_iq),
    .lane_en     (lane_en[1]),
    .tap_phase   (tap_phase),
    .tap_iq      (tap_iq1),
    .coef_we     (coef_we[1]),
    .coef_addr   (coef_addr),
    .coef_wdata  (coef_wdata),
    .coef_arm    (coef_arm[1]),
    .coef_disarm (coef_disarm[1]),
    .coef_armed  (coef_armed[1]),
    .coef_bank   (coef_bank[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:6]),
    .scan_out    (scan_out[11:6])
  );

  dpd_lane u_lane2 (
    .clk_lane    (clk_lane_root),
    .clk_div2    (clk_div2),
    .rst_lane_n  (lane_rst_lane_n[2]),
    .rst_div2_n  (lane_rst_div2_n[2]),
    .tx_in_iq    (tx_in2_iq),
    .tx_frame    (tx_in_frame),
    .tx_out_iq   (tx_out2_iq),
    .lane_en     (lane_en[2]),
    .tap_phase   (tap_phase),
    .tap_iq      (tap_iq2),
    .coef_we     (coef_we[2]),
    .coef_addr   (coef_addr),
    .coef_wdata  (coef_wdata),
    .coef_arm    (coef_arm[2]),
    .coef_disarm (coef_disarm[2]),
    .coef_armed  (coef_armed[2]),
    .coef_bank   (coef_bank[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[17:12]),
    .scan_out    (scan_out[17:12])
  );

  dpd_lane u_lane3 (
    .clk_lane    (clk_lane_root),
    .clk_div2    (clk_div2),
    .rst_lane_n  (lane_rst_lane_n[3]),
    .rst_div2_n  (lane_rst_div2_n[3]),
    .tx_in_iq    (tx_in3_iq),
    .tx_frame    (tx_in_frame),
    .tx_out_iq   (tx_out3_iq),
    .lane_en     (lane_en[3]),
    .tap_phase   (tap_phase),
    .tap_iq      (tap_iq3),
    .coef_we     (coef_we[3]),
    .coef_addr   (coef_addr),
    .coef_wdata  (coef_wdata),
    .coef_arm    (coef_arm[3]),
    .coef_disarm (coef_disarm[3]),
    .coef_armed  (coef_armed[3]),
    .coef_bank   (coef_bank[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:18]),
    .scan_out    (scan_out[23:18])
  );

  // ==========================================================================
  // Full-scale flags of the lane outputs
  // ==========================================================================
  logic [3:0] clip_full_held;
  logic [3:0] clip_full_now;

  dpd_clip_flag u_clip_flag0 (.clk_lane(clk_lane_root), .sample(tx_out0_iq), .full_now(clip_full_now[0]), .full_held(clip_full_held[0]));
  dpd_clip_flag u_clip_flag1 (.clk_lane(clk_lane_root), .sample(tx_out1_iq), .full_now(clip_full_now[1]), .full_held(clip_full_held[1]));
  dpd_clip_flag u_clip_flag2 (.clk_lane(clk_lane_root), .sample(tx_out2_iq), .full_now(clip_full_now[2]), .full_held(clip_full_held[2]));
  dpd_clip_flag u_clip_flag3 (.clk_lane(clk_lane_root), .sample(tx_out3_iq), .full_now(clip_full_now[3]), .full_held(clip_full_held[3]));

  // Top chains, tied off until the chains are stitched after placement
  assign scan_out[31:24] = 8'h00;

  // ==========================================================================
  // AHB-Lite slave and engine settings
  // ==========================================================================
  logic        ctrl_run;
  logic [3:0]  set_lane_en;
  logic [15:0] settle;
  logic [2:0]  set_cap_length;
  logic [9:0]  set_cap_offset;
  logic        set_tap_phase;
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
  logic [1:0]  cur_lane;
  logic [3:0]  active_entry0;
  logic [3:0]  active_entry1;
  logic [3:0]  active_entry2;
  logic [3:0]  active_entry3;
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

  logic        mem_req;
  logic        mem_write;
  logic [3:0]  mem_sel;
  logic [7:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic        mem_ack;
  logic [63:0] mem_rdata;
  logic        mem_busy;
  logic        cap_mem_ack;
  logic [63:0] cap_mem_rdata;
  logic        corr_mem_ack;
  logic [63:0] corr_mem_rdata;
  logic        solver_mem_ack;
  logic [63:0] solver_mem_rdata;

  assign mem_ack   = cap_mem_ack | corr_mem_ack | solver_mem_ack;
  assign mem_rdata = cap_mem_rdata | corr_mem_rdata | solver_mem_rdata;

  dpd_ahb_regs u_ahb_regs (
    .hclk_root         (hclk_root),
    .hresetn           (hresetn),
    .rst_hclk_engine_n (rst_hclk_engine_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hburst        (ahb_hburst),
    .ahb_hprot         (ahb_hprot),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_irq           (ahb_irq),
    .clk_div2          (clk_div2),
    .rst_div2_n        (rst_div2_n),
    .hreset_div2_n     (hreset_div2_n),
    .ctrl_run          (ctrl_run),
    .lane_en           (set_lane_en),
    .settle            (settle),
    .cap_length        (set_cap_length),
    .cap_offset        (set_cap_offset),
    .tap_phase         (set_tap_phase),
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
    .solve_iterations  (iterations_run),
    .ev_sync_err       (sync_error),
    .ev_skip_energy    (ev_skip_energy),
    .ev_skip_step      (ev_skip_step),
    .ev_timeout        (ev_timeout),
    .ev_early_stop     (ev_early_stop),
    .ev_turn_done      (ev_turn_done),
    .ev_load_done      (ev_load_done),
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

  // ==========================================================================
  // Lane scheduler
  // ==========================================================================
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
  logic        corr_done;
  logic [43:0] corr_energy_o;

  logic        solve_req;
  logic        solve_abort;
  logic [1:0]  solve_lane;
  logic [3:0]  solve_entry;
  logic [3:0]  solve_new_entry;
  logic [3:0]  solve_iterations;
  logic [31:0] solve_res_floor;
  logic [31:0] solve_curv_floor;
  logic [15:0] solve_step_bound;
  logic        solve_ack;
  logic        solve_skip_step;
  logic        solve_early_stop;
  logic [3:0]  solve_iterations_run;

  logic        hist_req;
  logic        hist_write;
  logic [7:0]  hist_addr;
  logic [63:0] hist_wdata;
  logic        hist_ack;
  logic [63:0] hist_rdata;

  dpd_scheduler u_scheduler (
    .clk_div2             (clk_div2),
    .rst_div2_n           (rst_div2_n),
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
    .active_entry0        (active_entry0),
    .active_entry1        (active_entry1),
    .active_entry2        (active_entry2),
    .active_entry3        (active_entry3),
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

  // ==========================================================================
  // Capture unit
  // ==========================================================================
  logic        corr_rd_en;
  logic [9:0]  corr_rd_addr;
  logic [63:0] corr_rd_obs;
  logic [63:0] corr_rd_lane;

  dpd_capture u_capture (
    .clk_div2    (clk_div2),
    .rst_div2_n  (rst_div2_n),
    .tap_iq0     (tap_iq0),
    .tap_iq1     (tap_iq1),
    .tap_iq2     (tap_iq2),
    .tap_iq3     (tap_iq3),
    .obs_iq      (obs_iq),
    .start       (cap_start),
    .stop        (cap_stop),
    .lane        (cap_lane),
    .length      (cap_length),
    .offset      (cap_offset),
    .done        (cap_done),
    .energy_z    (cap_energy_z),
    .rd_en       (corr_rd_en),
    .rd_addr     (corr_rd_addr),
    .rd_obs      (corr_rd_obs),
    .rd_lane     (corr_rd_lane),
    .engine_owns (engine_owns),
    .mem_req     (mem_req),
    .mem_write   (mem_write),
    .mem_sel     (mem_sel),
    .mem_addr    (mem_addr),
    .mem_wdata   (mem_wdata),
    .mem_ack     (cap_mem_ack),
    .mem_rdata   (cap_mem_rdata)
  );

  // ==========================================================================
  // Correlation engine
  // ==========================================================================
  logic        gram_req;
  logic [7:0]  gram_addr;
  logic        gram_ack;
  logic [63:0] gram_rdata;

  dpd_correlator u_correlator (
    .clk_div2    (clk_div2),
    .rst_div2_n  (rst_div2_n),
    .start       (corr_start),
    .stop        (corr_stop),
    .lane        (corr_lane),
    .length      (corr_length),
    .obs_gain    (corr_obs_gain),
    .done        (corr_done),
    .energy_o    (corr_energy_o),
    .rd_en       (corr_rd_en),
    .rd_addr     (corr_rd_addr),
    .rd_obs      (corr_rd_obs),
    .rd_lane     (corr_rd_lane),
    .gram_req    (gram_req),
    .gram_addr   (gram_addr),
    .gram_ack    (gram_ack),
    .gram_rdata  (gram_rdata),
    .engine_owns (engine_owns),
    .mem_req     (mem_req),
    .mem_write   (mem_write),
    .mem_sel     (mem_sel),
    .mem_addr    (mem_addr),
    .mem_wdata   (mem_wdata),
    .mem_ack     (corr_mem_ack),
    .mem_rdata   (corr_mem_rdata)
  );

  // ==========================================================================
  // Conjugate-gradient solver
  // ==========================================================================
  dpd_solver u_solver (
    .clk_div4             (clk_div4),
    .rst_div4_n           (rst_div4_n),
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
    .gram_req             (gram_req),
    .gram_addr            (gram_addr),
    .gram_ack             (gram_ack),
    .gram_rdata           (gram_rdata),
    .hist_req             (hist_req),
    .hist_write           (hist_write),
    .hist_addr            (hist_addr),
    .hist_wdata           (hist_wdata),
    .hist_ack             (hist_ack),
    .hist_rdata           (hist_rdata),
    .engine_owns          (engine_owns),
    .mem_req              (mem_req),
    .mem_write            (mem_write),
    .mem_sel              (mem_sel),
    .mem_addr             (mem_addr),
    .mem_wdata            (mem_wdata),
    .mem_ack              (solver_mem_ack),
    .mem_rdata            (solver_mem_rdata)
  );

endmodule
