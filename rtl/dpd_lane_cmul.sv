// ----------------------------------------------------------------------------
// dpd_lane_cmul.sv : complex sample by coefficient, two stages
// ----------------------------------------------------------------------------
// The first stage forms the rows of both real products of a part and reduces
// them to carry-save form, the second stage adds. SHIFT > 0 adds 2^(SHIFT-1)
// before the result is taken from bit SHIFT up (round half up).
module dpd_lane_cmul #(
  parameter int SHIFT     = 0,
  parameter int OUT_WIDTH = 33
) (
  input  logic                   clk,
  input  logic [31:0]            sample,
  input  logic [47:0]            coefficient,
  output logic [OUT_WIDTH-1:0]   product_re,
  output logic [OUT_WIDTH-1:0]   product_im
);

  localparam int WIDTH = 33;
  localparam int ROWS  = 18;
  localparam logic [WIDTH-1:0] ROUND = (SHIFT > 0) ? (WIDTH'(1) << (SHIFT - 1)) : '0;

  // Booth digits of each coefficient part: negative, x, 2x
  logic [1:0][7:0] negative;
  logic [1:0][7:0] one;
  logic [1:0][7:0] two;

  assign {negative[1], one[1], two[1], negative[0], one[0], two[0]} = coefficient;

  // ==========================================================================
  // Stage A: rows and carry-save tree
  // ==========================================================================
  // re = sr*cr - si*ci, im = sr*ci + si*cr, with index 1 the real part
  logic [1:0][15:0] first_sample;
  logic [1:0][15:0] second_sample;

  assign first_sample  = {sample[31:16], sample[31:16]};
  assign second_sample = {sample[15:0],  sample[15:0]};

  logic [1:0][WIDTH-1:0] sum_stage;
  logic [1:0][WIDTH-1:0] carry_stage;

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [7:0][WIDTH-1:0]      first_rows;
    logic [7:0][WIDTH-1:0]      second_rows;
    logic                       first_last;
    logic                       second_last;
    logic [WIDTH-1:0]           first_correction;
    logic [WIDTH-1:0]           second_correction;
    logic [WIDTH-1:0]           last_row;
    logic [ROWS-1:0][WIDTH-1:0] rows;
    logic [1:0][WIDTH-1:0]      tree;

    localparam int FIRST  = (part == 1) ? 1 : 0;
    localparam int SECOND = (part == 1) ? 0 : 1;

    dpd_lane_booth_rows #(
      .MULTIPLICAND_WIDTH (16),
      .DIGITS             (8),
      .NEGATE             (1'b0),
      .WIDTH              (WIDTH)
    ) u_first (
      .multiplicand  (first_sample[part]),
      .negative      (negative[FIRST]),
      .one           (one[FIRST]),
      .two           (two[FIRST]),
      .rows          (first_rows),
      .last_negative (first_last),
      .correction    (first_correction)
    );

    dpd_lane_booth_rows #(
      .MULTIPLICAND_WIDTH (16),
      .DIGITS             (8),
      .NEGATE             (part == 1),
      .WIDTH              (WIDTH)
    ) u_second (
      .multiplicand  (second_sample[part]),
      .negative      (negative[SECOND]),
      .one           (one[SECOND]),
      .two           (two[SECOND]),
      .rows          (second_rows),
      .last_negative (second_last),
      .correction    (second_correction)
    );

    // Both last +1s sit at bit 14, so they enter as their two-bit sum
    assign last_row = WIDTH'({first_last & second_last, first_last ^ second_last}) << 14;
    assign rows     = {first_correction + second_correction + ROUND, last_row, second_rows,
                       first_rows};

    dpd_lane_csa #(
      .ROWS  (ROWS),
      .WIDTH (WIDTH),
      .KEEP  (2)
    ) u_tree (
      .rows    (rows),
      .reduced (tree)
    );

    always_ff @(posedge clk) begin
      sum_stage[part]   <= tree[0];
      carry_stage[part] <= tree[1];
    end
  end

  // ==========================================================================
  // Stage B: final adders
  // ==========================================================================
  logic [WIDTH-1:0] total_re;
  logic [WIDTH-1:0] total_im;

  assign total_re = sum_stage[1] + carry_stage[1];
  assign total_im = sum_stage[0] + carry_stage[0];

  always_ff @(posedge clk) begin
    product_re <= total_re[SHIFT+OUT_WIDTH-1:SHIFT];
    product_im <= total_im[SHIFT+OUT_WIDTH-1:SHIFT];
  end

  if (SHIFT > 0) begin : g_dropped
    logic unused_low;
    assign unused_low = ^{total_re[SHIFT-1:0], total_im[SHIFT-1:0]};
  end

endmodule
