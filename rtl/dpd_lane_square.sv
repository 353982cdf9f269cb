// ----------------------------------------------------------------------------
// dpd_lane_square.sv : I^2 + Q^2 in one merged tree
// ----------------------------------------------------------------------------
// Each part is squared as |p|^2 = a^2 + s*(2a + 1), with s its sign and a the
// part XOR s, so the array only sees 15-bit magnitudes. The folded a^2 array
// has rows that do not overlap in pairs (row i and row i+8), which gives nine
// rows a part and eighteen for the merged tree.
module dpd_lane_square (
  input  logic        clk,
  input  logic [31:0] sample,
  output logic [31:0] radicand
);

  localparam int ROWS = 18;

  // ==========================================================================
  // Stage 2: rows and carry-save tree
  // ==========================================================================
  logic [ROWS-1:0][31:0] rows;

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic        sign;
    logic [14:0] magnitude;
    logic [14:0][31:0] folded;

    assign sign      = sample[16*part+15];
    assign magnitude = sample[16*part+14:16*part] ^ {15{sign}};

    // Row i holds a_i at bit 2i and a_i & a_j (j > i) at bit i + j + 1
    for (genvar i = 0; i < 15; i++) begin : g_fold
      logic [31:0] terms;
      for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_bit
        if (bit_index == 2 * i) begin : g_square
          assign terms[bit_index] = magnitude[i];
        end else if (bit_index > 2 * i + 1 && bit_index <= i + 15) begin : g_cross
          assign terms[bit_index] = magnitude[i] & magnitude[bit_index-i-1];
        end else begin : g_zero
          assign terms[bit_index] = 1'b0;
        end
      end
      assign folded[i] = terms;
    end

    for (genvar pair = 0; pair < 7; pair++) begin : g_pair
      assign rows[9*part+pair] = folded[pair] | folded[pair+8];
    end
    assign rows[9*part+7] = folded[7];

    // Sign correction s*(2a + 1)
    assign rows[9*part+8] = {16'd0, magnitude & {15{sign}}, sign};
  end

  logic [1:0][31:0] tree;

  dpd_lane_csa #(
    .ROWS  (ROWS),
    .WIDTH (32),
    .KEEP  (2)
  ) u_tree (
    .rows    (rows),
    .reduced (tree)
  );

  logic [31:0] sum_stage;
  logic [31:0] carry_stage;

  always_ff @(posedge clk) begin
    sum_stage   <= tree[0];
    carry_stage <= tree[1];
  end

  // ==========================================================================
  // Stage 3: final adder
  // ==========================================================================
  always_ff @(posedge clk) begin
    radicand <= sum_stage + carry_stage;
  end

endmodule
