// ----------------------------------------------------------------------------
// dpd_reset_sync.sv : reset with asynchronous assertion, synchronous release
// ----------------------------------------------------------------------------
module dpd_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic async_rst_n,
  input  logic release_enable,
  output logic rst_sync_n
);

  logic [STAGES-1:0] stage;

  // The only asynchronous reset in the design. These flops have no scan twin
  // and stay out of the scan chains.
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], release_enable};
    end
  end

  assign rst_sync_n = stage[STAGES-1];

endmodule
