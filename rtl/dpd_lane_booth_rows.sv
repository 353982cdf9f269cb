// ----------------------------------------------------------------------------
// dpd_lane_booth_rows.sv : radix-4 Booth rows of a signed multiplicand
// ----------------------------------------------------------------------------
// Digit i of the multiplier picks 0, x or 2x, inverted for a negative digit.
// The +1 of that inversion goes into the free low bits of row i+1, and that
// of the last row comes out as last_negative. Each row enters with its sign
// bit inverted and -2^(msb) in the correction, as in the plain rows.
module dpd_lane_booth_rows #(
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter int MULTIPLIER_WIDTH   = 16,
  parameter bit MULTIPLIER_SIGNED  = 1'b1,
  parameter bit NEGATE             = 1'b0,
  parameter int WIDTH              = 33,
  parameter int DIGITS             = MULTIPLIER_WIDTH / 2 + (MULTIPLIER_SIGNED ? 0 : 1)
) (
  input  logic [MULTIPLICAND_WIDTH-1:0]   multiplicand,
  input  logic [MULTIPLIER_WIDTH-1:0]     multiplier,
  output logic [DIGITS-1:0][WIDTH-1:0]    rows,
  output logic                            last_negative,
  output logic [WIDTH-1:0]                correction
);

  localparam int SPAN = MULTIPLICAND_WIDTH + 1;

  function automatic logic [WIDTH-1:0] correction_total();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (WIDTH'(1) << (SPAN - 1 + 2 * digit));
    end
    return total;
  endfunction

  assign correction = correction_total();

  // Multiplier bits with b[-1] = 0 below and the sign or zero above
  logic [2*DIGITS:0] bits;

  if (MULTIPLIER_SIGNED) begin : g_signed
    assign bits = {multiplier, 1'b0};
  end else begin : g_unsigned
    assign bits = {(2 * DIGITS - MULTIPLIER_WIDTH)'(0), multiplier, 1'b0};
  end

  logic [SPAN-1:0] single;
  logic [SPAN-1:0] double;

  assign single = {multiplicand[MULTIPLICAND_WIDTH-1], multiplicand};
  assign double = {multiplicand, 1'b0};

  // ==========================================================================
  // Digits and rows
  // ==========================================================================
  logic [DIGITS-1:0] negative;

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic            high;
    logic            middle;
    logic            low;
    logic            one;
    logic            two;
    logic [SPAN-1:0] picked;
    logic [SPAN-1:0] signed_row;
    logic [SPAN-1:0] pattern;

    assign high   = bits[2*digit+2];
    assign middle = bits[2*digit+1];
    assign low    = bits[2*digit];
    assign one    = middle ^ low;
    assign two    = (high & ~middle & ~low) | (~high & middle & low);

    // A digit of zero with the negative flag set still gives zero
    assign negative[digit] = high ^ NEGATE;

    assign picked     = ({SPAN{one}} & single) | ({SPAN{two}} & double);
    assign signed_row = picked ^ {SPAN{negative[digit]}};
    assign pattern    = {~signed_row[SPAN-1], signed_row[SPAN-2:0]};

    if (digit == 0) begin : g_first
      assign rows[digit] = WIDTH'(pattern);
    end else begin : g_next
      assign rows[digit] = (WIDTH'(pattern) << (2 * digit)) |
                           (WIDTH'(negative[digit-1]) << (2 * digit - 2));
    end
  end

  assign last_negative = negative[DIGITS-1];

endmodule
