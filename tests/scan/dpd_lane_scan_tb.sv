// ----------------------------------------------------------------------------
// dpd_lane_scan_tb.sv : scan shift through the lane's six chains
// ----------------------------------------------------------------------------
module dpd_lane_scan_tb;

  logic        scan_clk;
  logic [5:0]  scan_in;
  logic [5:0]  scan_out;
  logic [31:0] tap_iq;
  logic [31:0] tx_out_iq;
  logic        coef_armed;
  logic        coef_bank;

  scan_shift_check #(
    .CHAINS (6)
  ) u_check (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Both lane clocks carry the scan clock in shift.
  dpd_lane dut (
    .clk_lane    (scan_clk),
    .clk_div2    (scan_clk),
    .rst_lane_n  (1'b1),
    .rst_div2_n  (1'b1),
    .tx_in_iq    (32'h0),
    .tx_frame    (1'b0),
    .tx_out_iq   (tx_out_iq),
    .lane_en     (1'b0),
    .tap_phase   (1'b0),
    .tap_iq      (tap_iq),
    .coef_we     (1'b0),
    .coef_addr   (3'd0),
    .coef_wdata  (32'h0),
    .coef_arm    (1'b0),
    .coef_disarm (1'b0),
    .coef_armed  (coef_armed),
    .coef_bank   (coef_bank),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
