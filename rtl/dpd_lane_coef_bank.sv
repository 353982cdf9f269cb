// ----------------------------------------------------------------------------
// dpd_lane_coef_bank.sv : active and shadow coefficient sets
// ----------------------------------------------------------------------------
// The two banks live in an active register, which feeds the product stage
// with no select in the way, and a shadow register, which the bus writes. A
// swap exchanges the two on the clk_lane edge where the strobe reaches the
// stage before the products, so coef_bank is only a label of the set. Both
// hold each coefficient as its Booth digits (negative, x, 2x for each part,
// 48 bits), recoded on the way in, so the product stage starts at its rows.
module dpd_lane_coef_bank
  import dpd_pkg::*;
(
  input  logic                      clk_lane,
  input  logic                      clk_div2,
  input  logic                      rst_lane_n,
  input  logic                      rst_div2_n,
  input  logic                      coef_we,
  input  logic [2:0]                coef_addr,
  input  logic [31:0]               coef_wdata,
  input  logic                      swap_now,
  input  logic                      swap_busy,
  output logic [COEFS-1:0][47:0]    coefficients
);

  // ==========================================================================
  // Port registers (clk_div2)
  // ==========================================================================
  // Each write pulse flips the toggle once, and the address and data stay
  // for the whole clk_div2 cycle in which clk_lane sees the flip.
  logic        write_toggle;
  logic [2:0]  address_port;
  logic [31:0] data_port;

  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      write_toggle <= 1'b0;
    end else begin
      write_toggle <= write_toggle ^ coef_we;
    end
  end

  always_ff @(posedge clk_div2) begin
    address_port <= coef_addr;
    data_port    <= coef_wdata;
  end

  // Cleared with the toggle, as in the arm capture
  logic write_seen;

  always_ff @(posedge clk_lane) begin
    if (!rst_div2_n) begin
      write_seen <= 1'b0;
    end else begin
      write_seen <= write_toggle;
    end
  end

  // ==========================================================================
  // Booth recoding
  // ==========================================================================
  logic [47:0]            data_digits;
  logic [47:0]            one_digits;
  logic [COEFS-1:0][47:0] identity;

  for (genvar part = 0; part < 2; part++) begin : g_recode
    dpd_lane_booth_digits #(
      .WIDTH  (16),
      .SIGNED (1'b1)
    ) u_data (
      .value    (data_port[16*part+15:16*part]),
      .negative (data_digits[24*part+23:24*part+16]),
      .one      (data_digits[24*part+15:24*part+8]),
      .two      (data_digits[24*part+7:24*part])
    );

    dpd_lane_booth_digits #(
      .WIDTH  (16),
      .SIGNED (1'b1)
    ) u_one (
      .value    (COEF_ONE[16*part+15:16*part]),
      .negative (one_digits[24*part+23:24*part+16]),
      .one      (one_digits[24*part+15:24*part+8]),
      .two      (one_digits[24*part+7:24*part])
    );
  end

  assign identity = (COEFS * 48)'(one_digits);

  // ==========================================================================
  // Active and shadow sets (clk_lane)
  // ==========================================================================
  // A write while armed or while a swap travels is dropped, and addresses
  // past the last coefficient are ignored.
  logic                   write_event;
  logic [COEFS-1:0][47:0] shadow;

  assign write_event = (write_toggle ^ write_seen) & ~swap_busy & rst_div2_n;

  always_ff @(posedge clk_lane) begin
    if (!rst_lane_n) begin
      coefficients <= identity;
      shadow       <= identity;
    end else if (swap_now) begin
      coefficients <= shadow;
      shadow       <= coefficients;
    end else if (write_event) begin
      for (int address = 0; address < COEFS; address++) begin
        if (address_port == 3'(address)) begin
          shadow[address] <= data_digits;
        end
      end
    end
  end

endmodule
