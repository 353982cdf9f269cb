// ----------------------------------------------------------------------------
// dpd_sync.sv : two-flop synchroniser for one level
// ----------------------------------------------------------------------------
module dpd_sync #(
  parameter bit RESET       = 1'b0,
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic meta;

  // Both stages clear together when the reset is used, so no stale level
  // from before the reset can leave the synchroniser.
  if (RESET) begin : g_reset
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        meta <= RESET_VALUE;
        q    <= RESET_VALUE;
      end else begin
        meta <= d;
        q    <= meta;
      end
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      meta <= d;
      q    <= meta;
    end
    // rst_n is not used in this variant
    logic unused;
    assign unused = rst_n;
  end

endmodule
