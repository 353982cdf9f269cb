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

  // -32768 and +32767 are the only parts whose bits 14:0 all differ from bit 15
  assign i_full   = sample[30:16] == {15{~sample[31]}};
  assign q_full   = sample[14:0] == {15{~sample[15]}};
  assign full_now = i_full || q_full;

  // The first sample of each clk_div2 cycle waits here for the second
  always_ff @(posedge clk_lane) begin
    full_held <= full_now;
  end

endmodule
