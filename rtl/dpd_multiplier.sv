// ----------------------------------------------------------------------------
// dpd_multiplier.sv : signed multiplier, sliced into two pipeline stages
// ----------------------------------------------------------------------------
module dpd_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int SLICE   = 8
) (
  input  logic                               clk,
  input  logic signed [A_WIDTH-1:0]          a,
  input  logic signed [B_WIDTH-1:0]          b,
  output logic signed [A_WIDTH+B_WIDTH-1:0]  product
);

  localparam int SLICES  = (B_WIDTH + SLICE - 1) / SLICE;
  localparam int PADDED  = SLICES * SLICE;
  localparam int PARTIAL = A_WIDTH + SLICE + 1;
  localparam int FULL    = A_WIDTH + B_WIDTH;

  logic signed [PADDED-1:0]  b_padded;
  logic signed [PARTIAL-1:0] partial [SLICES];

  assign b_padded = PADDED'(b);

  // Partial products, every slice but the top one unsigned
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (s == SLICES - 1) begin
        partial[s] <= PARTIAL'(a * $signed(b_padded[s*SLICE +: SLICE]));
      end else begin
        partial[s] <= PARTIAL'(a * $signed({1'b0, b_padded[s*SLICE +: SLICE]}));
      end
    end
  end

  // Weighted sum
  always_ff @(posedge clk) begin
    logic signed [FULL-1:0] sum;
    sum = '0;
    for (int s = 0; s < SLICES; s++) begin
      sum = sum + (FULL'(partial[s]) <<< (s * SLICE));
    end
    product <= sum;
  end

endmodule
