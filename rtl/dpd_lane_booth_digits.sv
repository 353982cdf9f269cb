// ----------------------------------------------------------------------------
// dpd_lane_booth_digits.sv : radix-4 Booth recoding of a multiplier
// ----------------------------------------------------------------------------
// Digit i is -2*b(2i+1) + b(2i) + b(2i-1), given as a negative flag and a
// one-hot choice of x or 2x (neither for a zero digit).
module dpd_lane_booth_digits #(
  parameter int WIDTH  = 16,
  parameter bit SIGNED = 1'b1,
  parameter int DIGITS = WIDTH / 2 + (SIGNED ? 0 : 1)
) (
  input  logic [WIDTH-1:0]  value,
  output logic [DIGITS-1:0] negative,
  output logic [DIGITS-1:0] one,
  output logic [DIGITS-1:0] two
);

  // Bits with b(-1) = 0 below and the sign or zero above
  logic [2*DIGITS:0] bits;

  if (SIGNED) begin : g_signed
    assign bits = {value, 1'b0};
  end else begin : g_unsigned
    assign bits = {(2 * DIGITS - WIDTH)'(0), value, 1'b0};
  end

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic high;
    logic middle;
    logic low;

    assign high            = bits[2*digit+2];
    assign middle          = bits[2*digit+1];
    assign low             = bits[2*digit];
    assign negative[digit] = high;
    assign one[digit]      = middle ^ low;
    assign two[digit]      = (high & ~middle & ~low) | (~high & middle & low);
  end

endmodule
