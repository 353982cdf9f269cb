// ----------------------------------------------------------------------------
// dpd_correlator_basis.sv : normalised observation and its envelope term
// ----------------------------------------------------------------------------
module dpd_correlator_basis (
  input  logic        clk,
  input  logic [31:0] obs,
  input  logic [15:0] gain,
  output logic [31:0] plain,
  output logic [31:0] shaped
);

  // ==========================================================================
  // Gain
  // ==========================================================================
  logic signed [15:0] obs_i;
  logic signed [15:0] obs_q;
  logic signed [16:0] gain_signed;
  logic signed [32:0] scaled_i;
  logic signed [32:0] scaled_q;
  logic signed [15:0] norm_i;
  logic signed [15:0] norm_q;

  always_ff @(posedge clk) begin
    obs_i       <= obs[31:16];
    obs_q       <= obs[15:0];
    gain_signed <= {1'b0, gain};
  end

  dpd_multiplier #(.A_WIDTH(16), .B_WIDTH(17), .SLICE(9)) u_gain_i (
    .clk (clk), .a (obs_i), .b (gain_signed), .product (scaled_i)
  );

  dpd_multiplier #(.A_WIDTH(16), .B_WIDTH(17), .SLICE(9)) u_gain_q (
    .clk (clk), .a (obs_q), .b (gain_signed), .product (scaled_q)
  );

  function automatic logic signed [15:0] saturate(input logic signed [33:0] value);
    if (value > 34'sd32767) begin
      return 16'sh7fff;
    end else if (value < -34'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    norm_i <= saturate((34'(scaled_i) + 34'sd8192) >>> 14);
    norm_q <= saturate((34'(scaled_q) + 34'sd8192) >>> 14);
  end

  // ==========================================================================
  // Envelope
  // ==========================================================================
  logic signed [31:0] square_i;
  logic signed [31:0] square_q;
  logic        [31:0] square_sum;
  logic        [15:0] envelope;

  dpd_multiplier #(.A_WIDTH(16), .B_WIDTH(16), .SLICE(8)) u_square_i (
    .clk (clk), .a (norm_i), .b (norm_i), .product (square_i)
  );

  dpd_multiplier #(.A_WIDTH(16), .B_WIDTH(16), .SLICE(8)) u_square_q (
    .clk (clk), .a (norm_q), .b (norm_q), .product (square_q)
  );

  always_ff @(posedge clk) begin
    square_sum <= $unsigned(square_i) + $unsigned(square_q);
  end

  dpd_correlator_sqrt u_sqrt (
    .clk      (clk),
    .radicand (square_sum),
    .root     (envelope)
  );

  // ==========================================================================
  // Envelope term
  // ==========================================================================
  localparam int NORM_DELAY = 9;

  logic        [31:0] norm_delay [NORM_DELAY];
  logic signed [15:0] delayed_i;
  logic signed [15:0] delayed_q;
  logic signed [16:0] envelope_signed;
  logic signed [32:0] shaped_i;
  logic signed [32:0] shaped_q;
  logic        [31:0] plain_delay [3];

  always_ff @(posedge clk) begin
    norm_delay[0] <= {norm_i, norm_q};
    for (int s = 1; s < NORM_DELAY; s++) begin
      norm_delay[s] <= norm_delay[s-1];
    end
  end

  assign delayed_i = norm_delay[NORM_DELAY-1][31:16];
  assign delayed_q = norm_delay[NORM_DELAY-1][15:0];

  always_ff @(posedge clk) begin
    envelope_signed <= {1'b0, envelope};
  end

  dpd_multiplier #(.A_WIDTH(16), .B_WIDTH(17), .SLICE(9)) u_shape_i (
    .clk (clk), .a (delayed_i), .b (envelope_signed), .product (shaped_i)
  );

  dpd_multiplier #(.A_WIDTH(16), .B_WIDTH(17), .SLICE(9)) u_shape_q (
    .clk (clk), .a (delayed_q), .b (envelope_signed), .product (shaped_q)
  );

  // Output registers, the plain term delayed alongside
  always_ff @(posedge clk) begin
    plain_delay[0] <= norm_delay[NORM_DELAY-1];
    plain_delay[1] <= plain_delay[0];
    plain_delay[2] <= plain_delay[1];
    shaped         <= {saturate((34'(shaped_i) + 34'sd16384) >>> 15),
                       saturate((34'(shaped_q) + 34'sd16384) >>> 15)};
  end

  assign plain = plain_delay[2];

endmodule
