// ----------------------------------------------------------------------------
// dpd_correlator_sqrt.sv : rounded square root, four bits a stage
// ----------------------------------------------------------------------------
module dpd_correlator_sqrt (
  input  logic        clk,
  input  logic [31:0] radicand,
  output logic [15:0] root
);

  localparam int STAGES = 4;
  localparam int BITS   = 4;

  logic [31:0] pending   [STAGES];
  logic [15:0] partial   [STAGES];
  logic [17:0] remainder [STAGES];

  // Digit recurrence, two radicand bits per result bit
  always_ff @(posedge clk) begin
    for (int s = 0; s < STAGES; s++) begin
      logic [31:0] bits_left;
      logic [15:0] value;
      logic [17:0] rest;
      logic [17:0] trial;
      bits_left = (s == 0) ? radicand : pending[s-1];
      value     = (s == 0) ? 16'd0    : partial[s-1];
      rest      = (s == 0) ? 18'd0    : remainder[s-1];
      for (int b = 0; b < BITS; b++) begin
        rest      = {rest[15:0], bits_left[31:30]};
        bits_left = {bits_left[29:0], 2'b00};
        trial     = {value, 2'b01};
        if (rest >= trial) begin
          rest  = rest - trial;
          value = {value[14:0], 1'b1};
        end else begin
          value = {value[14:0], 1'b0};
        end
      end
      pending[s]   <= bits_left;
      partial[s]   <= value;
      remainder[s] <= rest;
    end
  end

  // Round to nearest; a tie cannot occur
  always_ff @(posedge clk) begin
    root <= partial[STAGES-1] + 16'(remainder[STAGES-1] > 18'(partial[STAGES-1]));
  end

endmodule
