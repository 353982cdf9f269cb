// ----------------------------------------------------------------------------
// dpd_lane_sum.sv : branch sum, rounding and saturation
// ----------------------------------------------------------------------------
module dpd_lane_sum
  import dpd_pkg::*;
(
  input  logic                         clk,
  input  logic [BRANCHES-1:0][32:0]    linear_re,
  input  logic [BRANCHES-1:0][32:0]    linear_im,
  input  logic [BRANCHES-1:0][33:0]    shaped_re,
  input  logic [BRANCHES-1:0][33:0]    shaped_im,
  output logic [31:0]                  result
);

  // |2u + w| stays below 1.5 * 2^33 a branch
  localparam int WIDTH = 35 + $clog2(BRANCHES);
  localparam int ROWS  = 2 * BRANCHES + 1;

  // Sign corrections of the rows (-2^33 each) and the rounding half of 2^15
  localparam logic [WIDTH-1:0] CONSTANT = (WIDTH'(1) << 14) - WIDTH'(2 * BRANCHES) * (WIDTH'(1) << 33);

  // ==========================================================================
  // Stages 12-13: u waits for w
  // ==========================================================================
  logic [BRANCHES-1:0][1:0][32:0] linear_wait;
  logic [BRANCHES-1:0][1:0][32:0] linear;

  always_ff @(posedge clk) begin
    for (int branch = 0; branch < BRANCHES; branch++) begin
      linear_wait[branch] <= {linear_re[branch], linear_im[branch]};
    end
    linear <= linear_wait;
  end

  logic [BRANCHES-1:0][1:0][33:0] shaped;

  for (genvar branch = 0; branch < BRANCHES; branch++) begin : g_shaped
    assign shaped[branch] = {shaped_re[branch], shaped_im[branch]};
  end

  // ==========================================================================
  // Stage 14: sum of 2u + w over the branches, carry-save
  // ==========================================================================
  logic [1:0][15:0] saturated;

  for (genvar part = 0; part < 2; part++) begin : g_part
    logic [ROWS-1:0][WIDTH-1:0] rows;
    logic [1:0][WIDTH-1:0]      tree;
    logic [WIDTH-1:0]           sum_stage;
    logic [WIDTH-1:0]           carry_stage;
    logic [WIDTH-1:0]           total;

    for (genvar branch = 0; branch < BRANCHES; branch++) begin : g_rows
      logic [32:0] u;
      logic [33:0] w;
      assign u = linear[branch][part];
      assign w = shaped[branch][part];
      assign rows[2*branch]   = WIDTH'({~u[32], u[31:0], 1'b0});
      assign rows[2*branch+1] = WIDTH'({~w[33], w[32:0]});
    end
    assign rows[ROWS-1] = CONSTANT;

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

    // ========================================================================
    // Stage 15: final adder, round15, sat16
    // ========================================================================
    assign total = sum_stage + carry_stage;

    always_ff @(posedge clk) begin
      if (total[WIDTH-1:30] == '0 || total[WIDTH-1:30] == '1) begin
        saturated[part] <= total[30:15];
      end else begin
        saturated[part] <= {total[WIDTH-1], {15{~total[WIDTH-1]}}};
      end
    end

    logic unused_low;
    assign unused_low = ^total[14:0];
  end

  assign result = {saturated[1], saturated[0]};

endmodule
