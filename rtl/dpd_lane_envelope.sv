// ----------------------------------------------------------------------------
// dpd_lane_envelope.sv : envelope rounding and w_m = v_m * e_m
// ----------------------------------------------------------------------------
// The envelope is r + 1 when s - r^2 > r. That +1 enters the product as one
// more row (v_m itself), so no incrementer sits in front of the array.
module dpd_lane_envelope
  import dpd_pkg::*;
(
  input  logic                         clk,
  input  logic [15:0]                  root,
  input  logic [16:0]                  remainder,
  input  logic [BRANCHES-1:0][18:0]    weight_re,
  input  logic [BRANCHES-1:0][18:0]    weight_im,
  output logic [BRANCHES-1:0][33:0]    shaped_re,
  output logic [BRANCHES-1:0][33:0]    shaped_im
);

  localparam int WIDTH   = 34;
  localparam int ROWS    = 11;
  localparam int HISTORY = 2 * (BRANCHES - 1);

  // ==========================================================================
  // Stage 12: envelope rounding and history
  // ==========================================================================
  logic round_up;

  assign round_up = remainder > {1'b0, root};

  // Entry k holds the envelope of the sample k + 1 lane samples back
  logic [HISTORY-1:0][16:0] envelope_history;

  always_ff @(posedge clk) begin
    envelope_history <= {envelope_history[HISTORY-2:0], root, round_up};
  end

  logic [BRANCHES-1:0][15:0] branch_root;
  logic [BRANCHES-1:0]       branch_round;

  assign branch_root[0]  = root;
  assign branch_round[0] = round_up;

  for (genvar branch = 1; branch < BRANCHES; branch++) begin : g_delayed
    assign branch_root[branch]  = envelope_history[2*branch-1][16:1];
    assign branch_round[branch] = envelope_history[2*branch-1][0];
  end

  // ==========================================================================
  // Stage 12: rows and carry-save trees
  // ==========================================================================
  logic [BRANCHES-1:0][1:0][18:0] weights;

  for (genvar branch = 0; branch < BRANCHES; branch++) begin : g_branch
    assign weights[branch] = {weight_re[branch], weight_im[branch]};

    logic [8:0] root_negative;
    logic [8:0] root_one;
    logic [8:0] root_two;

    dpd_lane_booth_digits #(
      .WIDTH  (16),
      .SIGNED (1'b0)
    ) u_digits (
      .value    (branch_root[branch]),
      .negative (root_negative),
      .one      (root_one),
      .two      (root_two)
    );

    for (genvar part = 0; part < 2; part++) begin : g_part
      logic [8:0][WIDTH-1:0]  envelope_rows;
      logic                   unused_last;
      logic [WIDTH-1:0]       envelope_correction;
      logic [0:0][WIDTH-1:0]  round_row;
      logic [WIDTH-1:0]       round_correction;
      logic [ROWS-1:0][WIDTH-1:0] rows;
      logic [1:0][WIDTH-1:0]  tree;
      logic [WIDTH-1:0]       sum_stage;
      logic [WIDTH-1:0]       carry_stage;
      logic [WIDTH-1:0]       product;

      // The root is unsigned, so its top digit is never negative
      dpd_lane_booth_rows #(
        .MULTIPLICAND_WIDTH (19),
        .DIGITS             (9),
        .NEGATE             (1'b0),
        .WIDTH              (WIDTH)
      ) u_envelope (
        .multiplicand  (weights[branch][part]),
        .negative      (root_negative),
        .one           (root_one),
        .two           (root_two),
        .rows          (envelope_rows),
        .last_negative (unused_last),
        .correction    (envelope_correction)
      );

      dpd_lane_rows #(
        .MULTIPLICAND_WIDTH (19),
        .MULTIPLIER_WIDTH   (1),
        .MULTIPLIER_SIGNED  (1'b0),
        .NEGATE             (1'b0),
        .WIDTH              (WIDTH)
      ) u_round (
        .multiplicand (weights[branch][part]),
        .multiplier   (branch_round[branch]),
        .rows         (round_row),
        .correction   (round_correction)
      );

      assign rows = {envelope_correction + round_correction, round_row, envelope_rows};

      dpd_lane_csa #(
        .ROWS  (ROWS),
        .WIDTH (WIDTH),
        .KEEP  (2)
      ) u_tree (
        .rows    (rows),
        .reduced (tree)
      );

      always_ff @(posedge clk) begin
        sum_stage   <= tree[0];
        carry_stage <= tree[1];
      end

      // ======================================================================
      // Stage 13: final adder
      // ======================================================================
      always_ff @(posedge clk) begin
        product <= sum_stage + carry_stage;
      end

      if (part == 1) begin : g_re
        assign shaped_re[branch] = product;
      end else begin : g_im
        assign shaped_im[branch] = product;
      end
    end
  end

endmodule
