// ----------------------------------------------------------------------------
// dpd_clip_count.sv : saturating full-scale sample count
// ----------------------------------------------------------------------------
module dpd_clip_count (
  input  logic        clk_div2,
  input  logic        rst_div2_n,
  input  logic        clear,
  input  logic        full_held,
  input  logic        full_now,
  output logic [15:0] count
);

  logic [1:0]  step;
  logic [16:0] sum;

  assign step = {1'b0, full_held} + {1'b0, full_now};
  assign sum  = {1'b0, count} + {15'd0, step};

  // A clear keeps the two samples of its own cycle
  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      count <= 16'd0;
    end else if (clear) begin
      count <= {14'd0, step};
    end else if (sum[16]) begin
      count <= 16'hFFFF;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
