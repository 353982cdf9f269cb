// ----------------------------------------------------------------------------
// dpd_lane.sv : one actuator lane, 16-cycle pipeline
// ----------------------------------------------------------------------------
module dpd_lane
  import dpd_pkg::*;
(
  input  logic        clk_lane,
  input  logic        clk_div2,
  input  logic        rst_lane_n,
  input  logic        rst_div2_n,
  input  logic [31:0] tx_in_iq,
  input  logic        tx_frame,
  output logic [31:0] tx_out_iq,
  input  logic        lane_en,
  input  logic        tap_phase,
  output logic [31:0] tap_iq,
  input  logic        coef_we,
  input  logic [2:0]  coef_addr,
  input  logic [31:0] coef_wdata,
  input  logic        coef_arm,
  input  logic        coef_disarm,
  output logic        coef_armed,
  output logic        coef_bank,
  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out
);

  // Output register loads once the datapath has run this many edges
  localparam logic [3:0] FILLED = 4'd15;

  // ==========================================================================
  // Lane enable and datapath clock
  // ==========================================================================
  // The enable resets high, so the lane passes samples while the divided
  // domains are still held in reset.
  logic lane_enable;

  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      lane_enable <= 1'b1;
    end else begin
      lane_enable <= lane_en;
    end
  end

  // The gate stays open in reset so that the datapath resets take effect.
  logic datapath_enable;
  logic clk_datapath;

  assign datapath_enable = lane_enable | ~rst_lane_n;

  dpd_clock_gate u_datapath_gate (
    .clk         (clk_lane),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_datapath)
  );

  // ==========================================================================
  // Swap control and coefficient banks
  // ==========================================================================
  logic                   swap_now;
  logic                   swap_busy;
  logic [COEFS-1:0][47:0] coefficients;

  dpd_lane_swap u_swap (
    .clk_lane    (clk_lane),
    .clk_div2    (clk_div2),
    .rst_lane_n  (rst_lane_n),
    .rst_div2_n  (rst_div2_n),
    .tx_frame    (tx_frame),
    .coef_arm    (coef_arm),
    .coef_disarm (coef_disarm),
    .swap_now    (swap_now),
    .swap_busy   (swap_busy),
    .coef_armed  (coef_armed),
    .coef_bank   (coef_bank)
  );

  dpd_lane_coef_bank u_coef_bank (
    .clk_lane     (clk_lane),
    .clk_div2     (clk_div2),
    .rst_lane_n   (rst_lane_n),
    .rst_div2_n   (rst_div2_n),
    .coef_we      (coef_we),
    .coef_addr    (coef_addr),
    .coef_wdata   (coef_wdata),
    .swap_now     (swap_now),
    .swap_busy    (swap_busy),
    .coefficients (coefficients)
  );

  // ==========================================================================
  // Stage 1: input register
  // ==========================================================================
  logic [31:0] sample_in;

  always_ff @(posedge clk_datapath) begin
    if (!rst_lane_n) begin
      sample_in <= '0;
    end else begin
      sample_in <= tx_in_iq;
    end
  end

  // ==========================================================================
  // Stages 2-7: branch delay line, I^2 + Q^2, first root stages
  // ==========================================================================
  logic [BRANCHES-1:0][31:0] branch_samples;
  logic [31:0]               radicand;

  dpd_lane_history u_history (
    .clk     (clk_datapath),
    .rst_n   (rst_lane_n),
    .sample  (sample_in),
    .samples (branch_samples)
  );

  dpd_lane_square u_square (
    .clk      (clk_datapath),
    .sample   (sample_in),
    .radicand (radicand)
  );

  // ==========================================================================
  // Stages 4-11: root, and the coefficient products beside it
  // ==========================================================================
  logic [15:0] root;
  logic [16:0] remainder;

  dpd_lane_sqrt u_sqrt (
    .clk       (clk_datapath),
    .radicand  (radicand),
    .root      (root),
    .remainder (remainder)
  );

  logic [BRANCHES-1:0][32:0] linear_re;
  logic [BRANCHES-1:0][32:0] linear_im;
  logic [BRANCHES-1:0][18:0] weight_re;
  logic [BRANCHES-1:0][18:0] weight_im;

  dpd_lane_products u_products (
    .clk          (clk_datapath),
    .samples      (branch_samples),
    .coefficients (coefficients),
    .linear_re    (linear_re),
    .linear_im    (linear_im),
    .weight_re    (weight_re),
    .weight_im    (weight_im)
  );

  // ==========================================================================
  // Stages 12-15: envelope product, sum, rounding, saturation
  // ==========================================================================
  logic [BRANCHES-1:0][33:0] shaped_re;
  logic [BRANCHES-1:0][33:0] shaped_im;
  logic [31:0]               result;

  dpd_lane_envelope u_envelope (
    .clk       (clk_datapath),
    .root      (root),
    .remainder (remainder),
    .weight_re (weight_re),
    .weight_im (weight_im),
    .shaped_re (shaped_re),
    .shaped_im (shaped_im)
  );

  dpd_lane_sum u_sum (
    .clk       (clk_datapath),
    .linear_re (linear_re),
    .linear_im (linear_im),
    .shaped_re (shaped_re),
    .shaped_im (shaped_im),
    .result    (result)
  );

  // ==========================================================================
  // Stage 16: output register
  // ==========================================================================
  // The output register runs on clk_lane so that it can hold zero while the
  // datapath clock is stopped. It opens when the first sample accepted after
  // reset or enable arrives, 15 datapath edges after that sample.
  logic [3:0] fill;

  always_ff @(posedge clk_lane) begin
    if (!rst_lane_n || !lane_enable) begin
      fill <= '0;
    end else if (fill != FILLED) begin
      fill <= fill + 4'd1;
    end
  end

  // -32768 leaves as -32767, so that the output range is symmetric
  logic [15:0] clamped_i;
  logic [15:0] clamped_q;

  assign clamped_i = (result[31:16] == 16'h8000) ? 16'h8001 : result[31:16];
  assign clamped_q = (result[15:0] == 16'h8000) ? 16'h8001 : result[15:0];

  always_ff @(posedge clk_lane) begin
    if (!rst_lane_n) begin
      tx_out_iq <= '0;
    end else if (lane_enable && fill == FILLED) begin
      tx_out_iq <= {clamped_i, clamped_q};
    end else begin
      tx_out_iq <= '0;
    end
  end

  // ==========================================================================
  // Capture tap
  // ==========================================================================
  dpd_lane_tap u_tap (
    .clk_lane   (clk_lane),
    .clk_div2   (clk_div2),
    .rst_div2_n (rst_div2_n),
    .tap_phase  (tap_phase),
    .lane_out   (tx_out_iq),
    .tap_iq     (tap_iq)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================
  // Chains are stitched after placement.
  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = ^scan_in;

endmodule
