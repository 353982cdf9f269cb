// ----------------------------------------------------------------------------
// dpd_lane_coef_bank.sv : active and shadow coefficient banks
// ----------------------------------------------------------------------------
// The banks are written on clk_div2, so each write pulse writes once. The
// active bank is read by clk_lane logic, which sees the bank as static.
module dpd_lane_coef_bank
  import dpd_pkg::*;
(
  input  logic                      clk_div2,
  input  logic                      rst_div2_n,
  input  logic                      coef_we,
  input  logic [2:0]                coef_addr,
  input  logic [31:0]               coef_wdata,
  input  logic                      bank_active,
  input  logic                      swap_busy,
  output logic [COEFS-1:0][31:0]    coefficients
);

  localparam logic [COEFS-1:0][31:0] IDENTITY = (COEFS * 32)'(COEF_ONE);

  // ==========================================================================
  // Port registers
  // ==========================================================================
  logic        write_port;
  logic [2:0]  address_port;
  logic [31:0] data_port;

  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      write_port <= 1'b0;
    end else begin
      write_port <= coef_we;
    end
  end

  always_ff @(posedge clk_div2) begin
    address_port <= coef_addr;
    data_port    <= coef_wdata;
  end

  // ==========================================================================
  // Banks
  // ==========================================================================
  // A write while armed or while a swap travels is dropped, and addresses
  // past the last coefficient are ignored.
  logic [COEFS-1:0][31:0] bank_zero;
  logic [COEFS-1:0][31:0] bank_one;
  logic                   write_open;

  assign write_open = write_port & ~swap_busy;

  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      bank_zero <= IDENTITY;
      bank_one  <= IDENTITY;
    end else if (write_open) begin
      for (int address = 0; address < COEFS; address++) begin
        if (address_port == 3'(address)) begin
          if (bank_active) begin
            bank_zero[address] <= data_port;
          end else begin
            bank_one[address] <= data_port;
          end
        end
      end
    end
  end

  // Bank select for the product stage
  assign coefficients = bank_active ? bank_one : bank_zero;

endmodule
