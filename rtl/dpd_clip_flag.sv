// ----------------------------------------------------------------------------
// dpd_clip_flag.sv : full-scale flag of one lane output
// ----------------------------------------------------------------------------
module dpd_clip_flag (
  input  logic        clk_lane,
  input  logic [31:0] sample,
  output logic        full_now,
  output logic        full_held
);

  logic i_full;
  logic q_full;

  // Full scale is -32767 or +32767, since the lanes never send -32768
  assign i_full   = sample[31:16] == 16'h7FFF || sample[31:16] == 16'h8001;
  assign q_full   = sample[15:0] == 16'h7FFF || sample[15:0] == 16'h8001;
  assign full_now = i_full || q_full;

  // The first sample of each clk_div2 cycle waits here for the second
  always_ff @(posedge clk_lane) begin
    full_held <= full_now;
  end

endmodule
