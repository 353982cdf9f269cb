// ----------------------------------------------------------------------------
// dpd_lane_swap.sv : arm, frame strobe and active bank
// ----------------------------------------------------------------------------
module dpd_lane_swap (
  input  logic clk_lane,
  input  logic clk_div2,
  input  logic rst_lane_n,
  input  logic rst_div2_n,
  input  logic tx_frame,
  input  logic coef_arm,
  input  logic coef_disarm,
  output logic swap_now,
  output logic swap_busy,
  output logic coef_armed,
  output logic coef_bank
);

  // Stage registers from the input register to the one before the products
  localparam int TRAVEL = 6;

  // ==========================================================================
  // Requests from clk_div2
  // ==========================================================================
  // Each pulse flips a clk_div2 toggle, and clk_lane sees the flip in exactly
  // one cycle, whichever clk_lane edge the clk_div2 edge falls on.
  logic arm_toggle;
  logic disarm_toggle;

  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      arm_toggle    <= 1'b0;
      disarm_toggle <= 1'b0;
    end else begin
      arm_toggle    <= arm_toggle ^ coef_arm;
      disarm_toggle <= disarm_toggle ^ coef_disarm;
    end
  end

  // The followers take the toggles' reset, and no event counts while it is
  // asserted, so the clearing of a toggle that stood at 1 is no request.
  logic arm_seen;
  logic disarm_seen;

  always_ff @(posedge clk_lane) begin
    if (!rst_div2_n) begin
      arm_seen    <= 1'b0;
      disarm_seen <= 1'b0;
    end else begin
      arm_seen    <= arm_toggle;
      disarm_seen <= disarm_toggle;
    end
  end

  logic arm_event;
  logic disarm_event;

  assign arm_event    = (arm_toggle ^ arm_seen) & rst_div2_n;
  assign disarm_event = (disarm_toggle ^ disarm_seen) & rst_div2_n;

  // ==========================================================================
  // Armed state and strobe travel
  // ==========================================================================
  logic              armed;
  logic              bank_active;
  logic              swap_start;
  logic [TRAVEL-1:0] swap_travel;
  logic              in_flight;

  // The strobe swaps if the arm stood before this edge, so a disarm acting
  // on the same edge loses.
  assign swap_start = tx_frame & armed;
  assign swap_now   = swap_travel[TRAVEL-1];
  assign in_flight  = |swap_travel;
  assign swap_busy  = armed | in_flight;

  always_ff @(posedge clk_lane) begin
    if (!rst_lane_n) begin
      armed       <= 1'b0;
      swap_travel <= '0;
      bank_active <= 1'b0;
    end else begin
      swap_travel <= {swap_travel[TRAVEL-2:0], swap_start};
      bank_active <= bank_active ^ swap_now;

      if (swap_start || disarm_event || !rst_div2_n) begin
        armed <= 1'b0;
      end else if (arm_event && !in_flight) begin
        armed <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Status port registers
  // ==========================================================================
  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      coef_armed <= 1'b0;
      coef_bank  <= 1'b0;
    end else begin
      coef_armed <= swap_busy;
      coef_bank  <= bank_active;
    end
  end

endmodule
