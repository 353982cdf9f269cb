// ----------------------------------------------------------------------------
// dpd_lane_rows.sv : partial-product rows of a signed multiplicand
// ----------------------------------------------------------------------------
// Row j is the multiplicand gated by multiplier bit j and placed at bit j. A
// signed row enters with its sign bit inverted and the constant -2^(msb) added
// to the correction, so every row is zero above its own width. Negative rows
// (the sign bit of a signed multiplier, or NEGATE) enter as their complement
// with the missing +1 folded into the correction.
module dpd_lane_rows #(
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter int MULTIPLIER_WIDTH   = 16,
  parameter bit MULTIPLIER_SIGNED  = 1'b1,
  parameter bit NEGATE             = 1'b0,
  parameter int WIDTH              = 33
) (
  input  logic [MULTIPLICAND_WIDTH-1:0]            multiplicand,
  input  logic [MULTIPLIER_WIDTH-1:0]              multiplier,
  output logic [MULTIPLIER_WIDTH-1:0][WIDTH-1:0]   rows,
  output logic [WIDTH-1:0]                         correction
);

  localparam int TOP = MULTIPLICAND_WIDTH - 1;

  function automatic bit row_negative(int index);
    return NEGATE ^ (MULTIPLIER_SIGNED && index == MULTIPLIER_WIDTH - 1);
  endfunction

  function automatic logic [WIDTH-1:0] correction_total();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int index = 0; index < MULTIPLIER_WIDTH; index++) begin
      total = total - (WIDTH'(1) << (TOP + index));
      if (row_negative(index)) begin
        total = total + (WIDTH'(1) << index);
      end
    end
    return total;
  endfunction

  assign correction = correction_total();

  // ==========================================================================
  // Rows
  // ==========================================================================
  for (genvar index = 0; index < MULTIPLIER_WIDTH; index++) begin : g_row
    logic [TOP:0] gated;
    logic [TOP:0] pattern;

    assign gated = multiplicand & {MULTIPLICAND_WIDTH{multiplier[index]}};

    if (row_negative(index)) begin : g_negative
      assign pattern = {gated[TOP], ~gated[TOP-1:0]};
    end else begin : g_positive
      assign pattern = {~gated[TOP], gated[TOP-1:0]};
    end

    assign rows[index] = WIDTH'(pattern) << index;
  end

endmodule
