// ----------------------------------------------------------------------------
// dpd_divider.sv : iterative divider giving quotient and exponent
// ----------------------------------------------------------------------------
module dpd_divider (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [67:0] numerator,
  input  logic signed [67:0] denominator,
  output logic               done,
  output logic signed [31:0] quotient,
  output logic signed [12:0] exponent
);

  typedef enum logic [1:0] {
    DIVIDE_IDLE,
    DIVIDE_NORMALISE,
    DIVIDE_STEP
  } divide_state_t;

  divide_state_t state;
  logic [67:0]   top;
  logic [67:0]   bottom;
  logic [6:0]    top_shift;
  logic [6:0]    bottom_shift;
  logic          negative;
  logic [32:0]   remainder;
  logic [29:0]   bits;
  logic [4:0]    step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state    <= DIVIDE_IDLE;
      done     <= 1'b0;
      quotient <= 32'sd0;
      exponent <= 13'sd0;
    end else begin
      done <= 1'b0;
      case (state)
        DIVIDE_IDLE: begin
          if (start) begin
            top          <= numerator[67] ? 68'(-numerator) : 68'(numerator);
            bottom       <= 68'(denominator);
            negative     <= numerator[67];
            top_shift    <= 7'd0;
            bottom_shift <= 7'd0;
            if (numerator == 68'sd0) begin
              quotient <= 32'sd0;
              exponent <= 13'sd0;
              done     <= 1'b1;
            end else begin
              state <= DIVIDE_NORMALISE;
            end
          end
        end

        // Both operands are shifted until their top bit is set
        DIVIDE_NORMALISE: begin
          if (!top[67]) begin
            top       <= {top[66:0], 1'b0};
            top_shift <= top_shift + 7'd1;
          end
          if (!bottom[67]) begin
            bottom       <= {bottom[66:0], 1'b0};
            bottom_shift <= bottom_shift + 7'd1;
          end
          if (top[67] && bottom[67]) begin
            remainder <= {1'b0, top[67:36]};
            bits      <= 30'd0;
            step      <= 5'd0;
            state     <= DIVIDE_STEP;
          end
        end

        // Restoring steps, one quotient bit each
        default: begin
          logic [31:0] rest;
          logic        fits;
          fits = (remainder >= {1'b0, bottom[67:36]});
          rest = fits ? 32'(remainder - {1'b0, bottom[67:36]}) : remainder[31:0];
          remainder <= {rest, 1'b0};
          bits      <= {bits[28:0], fits};
          step      <= step + 5'd1;
          if (step == 5'd30) begin
            quotient <= negative ? -$signed({1'b0, bits[29:0], fits}) : $signed({1'b0, bits[29:0], fits});
            exponent <= 13'(bottom_shift) - 13'(top_shift) - 13'sd30;
            done     <= 1'b1;
            state    <= DIVIDE_IDLE;
          end
        end
      endcase
    end
  end

endmodule
