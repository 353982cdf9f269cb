// ----------------------------------------------------------------------------
// dpd_lane_sqrt_step.sv : two root bits from three parallel trials
// ----------------------------------------------------------------------------
// With partial root R and remainder r, the next four radicand bits D give
// P = 16r + D, and the digit q in 0..3 is the largest with
// P - (8Rq + q^2) >= 0. The three trials 8R+1, 16R+4 and 24R+9 run side by
// side and their borrows pick the digit.
module dpd_lane_sqrt_step #(
  parameter int ROOT_WIDTH = 2
) (
  input  logic [ROOT_WIDTH-1:0] root,
  input  logic [ROOT_WIDTH:0]   remainder,
  input  logic [3:0]            digits,
  output logic [ROOT_WIDTH+1:0] root_next,
  output logic [ROOT_WIDTH+2:0] remainder_next
);

  localparam int SPAN = ROOT_WIDTH + 6;

  logic [SPAN-1:0] partial;
  logic [SPAN-1:0] trial_one;
  logic [SPAN-1:0] trial_two;
  logic [SPAN-1:0] trial_three;

  assign partial     = {1'b0, remainder, digits};
  assign trial_one   = partial - SPAN'({root, 3'b001});
  assign trial_two   = partial - SPAN'({root, 4'b0100});
  assign trial_three = partial - SPAN'({root, 4'b0000}) - SPAN'({root, 3'b000}) - SPAN'(9);

  // ==========================================================================
  // Digit select
  // ==========================================================================
  always_comb begin
    if (!trial_three[SPAN-1]) begin
      root_next      = {root, 2'd3};
      remainder_next = trial_three[ROOT_WIDTH+2:0];
    end else if (!trial_two[SPAN-1]) begin
      root_next      = {root, 2'd2};
      remainder_next = trial_two[ROOT_WIDTH+2:0];
    end else if (!trial_one[SPAN-1]) begin
      root_next      = {root, 2'd1};
      remainder_next = trial_one[ROOT_WIDTH+2:0];
    end else begin
      root_next      = {root, 2'd0};
      remainder_next = partial[ROOT_WIDTH+2:0];
    end
  end

  // The bits between the kept remainder and the borrow are zero after a
  // successful trial.
  logic unused_high;
  assign unused_high = ^{partial[SPAN-1:ROOT_WIDTH+3], trial_one[SPAN-2:ROOT_WIDTH+3],
                         trial_two[SPAN-2:ROOT_WIDTH+3], trial_three[SPAN-2:ROOT_WIDTH+3]};

endmodule
