// ----------------------------------------------------------------------------
// dpd_lane_sqrt.sv : pipelined square root, two bits a stage
// ----------------------------------------------------------------------------
// Stage k takes radicand bits 35-4k .. 32-4k and leaves root bits 2k-1 .. 0
// and the remainder s' - R^2 of the radicand bits used so far. The last stage
// gives r = floor(sqrt(s)) and s - r^2, which the envelope rounding needs.
module dpd_lane_sqrt (
  input  logic        clk,
  input  logic [31:0] radicand,
  output logic [15:0] root,
  output logic [16:0] remainder
);

  localparam int STAGES = 8;

  for (genvar stage = 1; stage <= STAGES; stage++) begin : g_stage
    localparam int ROOT_BITS = 2 * stage;
    localparam int REST_BITS = 32 - 4 * stage;

    logic [ROOT_BITS-1:0] root_stage;
    logic [ROOT_BITS:0]   remainder_stage;
    logic [ROOT_BITS-1:0] root_next;
    logic [ROOT_BITS:0]   remainder_next;
    logic [3:0]           digits;

    // ------------------------------------------------------------------------
    // Digit logic
    // ------------------------------------------------------------------------
    if (stage == 1) begin : g_first
      assign digits = radicand[31:28];

      always_comb begin
        if (digits >= 4'd9) begin
          root_next      = 2'd3;
          remainder_next = 3'(digits - 4'd9);
        end else if (digits >= 4'd4) begin
          root_next      = 2'd2;
          remainder_next = 3'(digits - 4'd4);
        end else if (digits >= 4'd1) begin
          root_next      = 2'd1;
          remainder_next = 3'(digits - 4'd1);
        end else begin
          root_next      = 2'd0;
          remainder_next = 3'd0;
        end
      end
    end else begin : g_next
      assign digits = g_stage[stage-1].g_rest.rest_stage[REST_BITS+3:REST_BITS];

      dpd_lane_sqrt_step #(
        .ROOT_WIDTH (ROOT_BITS - 2)
      ) u_step (
        .root           (g_stage[stage-1].root_stage),
        .remainder      (g_stage[stage-1].remainder_stage),
        .digits         (digits),
        .root_next      (root_next),
        .remainder_next (remainder_next)
      );
    end

    // ------------------------------------------------------------------------
    // Stage registers
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
      root_stage      <= root_next;
      remainder_stage <= remainder_next;
    end

    if (REST_BITS > 0) begin : g_rest
      logic [REST_BITS-1:0] rest_next;
      logic [REST_BITS-1:0] rest_stage;

      if (stage == 1) begin : g_from_input
        assign rest_next = radicand[REST_BITS-1:0];
      end else begin : g_from_stage
        assign rest_next = g_stage[stage-1].g_rest.rest_stage[REST_BITS-1:0];
      end

      always_ff @(posedge clk) begin
        rest_stage <= rest_next;
      end
    end
  end

  assign root      = g_stage[STAGES].root_stage;
  assign remainder = g_stage[STAGES].remainder_stage;

endmodule
