// ----------------------------------------------------------------------------
// dpd_top_scan_tb.sv : scan shift through the top's 32 chains
// ----------------------------------------------------------------------------
module dpd_top_scan_tb;

  logic        scan_clk;
  logic [31:0] scan_in;
  logic [31:0] scan_out;
  logic [31:0] tx_out_iq [4];
  logic [31:0] ahb_hrdata;
  logic [1:0]  fbsw_sel;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;

  scan_shift_check #(
    .CHAINS (32)
  ) u_check (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Functional clocks held low: the root muxes take scan_clk in scan mode.
  dpd_top dut (
    .clk_lane      (1'b0),
    .hclk          (1'b0),
    .scan_clk      (scan_clk),
    .rst_n         (1'b1),
    .hresetn       (1'b1),
    .tx_in0_iq     (32'h0),
    .tx_in1_iq     (32'h0),
    .tx_in2_iq     (32'h0),
    .tx_in3_iq     (32'h0),
    .tx_in_frame   (1'b0),
    .tx_in_sync    (1'b0),
    .tx_out0_iq    (tx_out_iq[0]),
    .tx_out1_iq    (tx_out_iq[1]),
    .tx_out2_iq    (tx_out_iq[2]),
    .tx_out3_iq    (tx_out_iq[3]),
    .obs_iq        (32'h0),
    .fbsw_sel      (fbsw_sel),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'h0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'h0),
    .ahb_hwdata    (32'h0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
