// ----------------------------------------------------------------------------
// dpd_lane_history.sv : branch delay line and sample carry
// ----------------------------------------------------------------------------
// The delay line sits in stage 2 and clears on reset, so samples before the
// first one accepted count as zero. Each branch sample then rides with the
// root to the stage that forms the coefficient products.
module dpd_lane_history
  import dpd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [31:0]                  sample,
  output logic [BRANCHES-1:0][31:0]    samples
);

  localparam int DEPTH = 2 * BRANCHES - 1;
  localparam int CARRY = 5;

  // ==========================================================================
  // Stage 2: x[n] .. x[n-2(B-1)]
  // ==========================================================================
  logic [DEPTH-1:0][31:0] line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line <= '0;
    end else begin
      line <= {line[DEPTH-2:0], sample};
    end
  end

  // ==========================================================================
  // Stages 3-7: carry x[n-2m]
  // ==========================================================================
  logic [CARRY-1:0][BRANCHES-1:0][31:0] carry;

  always_ff @(posedge clk) begin
    for (int branch = 0; branch < BRANCHES; branch++) begin
      carry[0][branch] <= line[2*branch];
    end
    for (int stage = 1; stage < CARRY; stage++) begin
      carry[stage] <= carry[stage-1];
    end
  end

  assign samples = carry[CARRY-1];

endmodule
