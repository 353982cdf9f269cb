// ----------------------------------------------------------------------------
// dpd_lane_tap.sv : capture tap on clk_div2
// ----------------------------------------------------------------------------
// At clk_div2 edge E the tap takes the output of cycle E-2 (phase 0) or E-3
// (phase 1). Both choices are made on clk_lane one edge earlier, so the lane
// never needs to know which clk_lane edges are even.
module dpd_lane_tap (
  input  logic        clk_lane,
  input  logic        clk_div2,
  input  logic        rst_div2_n,
  input  logic        tap_phase,
  input  logic [31:0] lane_out,
  output logic [31:0] tap_iq
);

  logic phase_port;

  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      phase_port <= 1'b0;
    end else begin
      phase_port <= tap_phase;
    end
  end

  // ==========================================================================
  // Phase select (clk_lane)
  // ==========================================================================
  logic [31:0] delayed;
  logic [31:0] selected;

  always_ff @(posedge clk_lane) begin
    delayed  <= lane_out;
    selected <= phase_port ? delayed : lane_out;
  end

  // ==========================================================================
  // Tap register (clk_div2)
  // ==========================================================================
  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      tap_iq <= '0;
    end else begin
      tap_iq <= selected;
    end
  end

endmodule
