// ----------------------------------------------------------------------------
// dpd_lane_booth_rows.sv : radix-4 Booth rows of a signed multiplicand
// ----------------------------------------------------------------------------
// Digit i picks 0, x or 2x, inverted for a negative digit (or for every
// digit under NEGATE). The +1 of that inversion goes into the free low bits
// of row i+1, and that of the last row comes out as last_negative. Each row
// enters with its sign bit inverted and -2^(msb) in the correction.
module dpd_lane_booth_rows #(
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter int DIGITS             = 8,
  parameter bit NEGATE             = 1'b0,
  parameter int WIDTH              = 33
) (
  input  logic [MULTIPLICAND_WIDTH-1:0]   multiplicand,
  input  logic [DIGITS-1:0]               negative,
  input  logic [DIGITS-1:0]               one,
  input  logic [DIGITS-1:0]               two,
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

  logic [SPAN-1:0] single;
  logic [SPAN-1:0] double;

  assign single = {multiplicand[MULTIPLICAND_WIDTH-1], multiplicand};
  assign double = {multiplicand, 1'b0};

  // A zero digit with the negative flag set still gives zero
  logic [DIGITS-1:0] invert;

  assign invert = negative ^ {DIGITS{NEGATE}};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [SPAN-1:0] picked;
    logic [SPAN-1:0] signed_row;
    logic [SPAN-1:0] pattern;

    assign picked     = ({SPAN{one[digit]}} & single) | ({SPAN{two[digit]}} & double);
    assign signed_row = picked ^ {SPAN{invert[digit]}};
    assign pattern    = {~signed_row[SPAN-1], signed_row[SPAN-2:0]};

    if (digit == 0) begin : g_first
      assign rows[digit] = WIDTH'(pattern);
    end else begin : g_next
      assign rows[digit] = (WIDTH'(pattern) << (2 * digit)) |
                           (WIDTH'(invert[digit-1]) << (2 * digit - 2));
    end
  end

  assign last_negative = invert[DIGITS-1];

endmodule
