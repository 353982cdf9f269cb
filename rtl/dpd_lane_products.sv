// ----------------------------------------------------------------------------
// dpd_lane_products.sv : coefficient products beside the root
// ----------------------------------------------------------------------------
module dpd_lane_products
  import dpd_pkg::*;
(
  input  logic                            clk,
  input  logic [BRANCHES-1:0][31:0]       samples,
  input  logic [COEFS-1:0][47:0]          coefficients,
  output logic [BRANCHES-1:0][32:0]       linear_re,
  output logic [BRANCHES-1:0][32:0]       linear_im,
  output logic [BRANCHES-1:0][18:0]       weight_re,
  output logic [BRANCHES-1:0][18:0]       weight_im
);

  for (genvar branch = 0; branch < BRANCHES; branch++) begin : g_branch

    // ========================================================================
    // Stages 8-9: x_m * c[m][0] exact, x_m * c[m][1] rounded to 2^-15
    // ========================================================================
    logic [32:0] linear_re_formed;
    logic [32:0] linear_im_formed;
    logic [18:0] weight_re_formed;
    logic [18:0] weight_im_formed;

    dpd_lane_cmul #(
      .SHIFT     (0),
      .OUT_WIDTH (33)
    ) u_linear (
      .clk         (clk),
      .sample      (samples[branch]),
      .coefficient (coefficients[2*branch]),
      .product_re  (linear_re_formed),
      .product_im  (linear_im_formed)
    );

    dpd_lane_cmul #(
      .SHIFT     (14),
      .OUT_WIDTH (19)
    ) u_weight (
      .clk         (clk),
      .sample      (samples[branch]),
      .coefficient (coefficients[2*branch+1]),
      .product_re  (weight_re_formed),
      .product_im  (weight_im_formed)
    );

    // ========================================================================
    // Stages 10-11: delay to the end of the root
    // ========================================================================
    logic [32:0] linear_re_delayed;
    logic [32:0] linear_im_delayed;
    logic [18:0] weight_re_delayed;
    logic [18:0] weight_im_delayed;

    always_ff @(posedge clk) begin
      linear_re_delayed      <= linear_re_formed;
      linear_im_delayed      <= linear_im_formed;
      weight_re_delayed      <= weight_re_formed;
      weight_im_delayed      <= weight_im_formed;
      linear_re[branch]      <= linear_re_delayed;
      linear_im[branch]      <= linear_im_delayed;
      weight_re[branch]      <= weight_re_delayed;
      weight_im[branch]      <= weight_im_delayed;
    end
  end

endmodule
