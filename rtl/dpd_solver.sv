// ----------------------------------------------------------------------------
// dpd_solver.sv : fixed-point conjugate-gradient solver and history SRAM
// ----------------------------------------------------------------------------
module dpd_solver
  import dpd_pkg::*;
(
  input  logic        clk_div4,
  input  logic        rst_div4_n,

  // Solve port
  input  logic        solve_req,
  input  logic        solve_abort,
  input  logic [1:0]  solve_lane,
  input  logic [3:0]  solve_entry,
  input  logic [3:0]  solve_new_entry,
  input  logic [3:0]  solve_iterations,
  input  logic [31:0] solve_res_floor,
  input  logic [31:0] solve_curv_floor,
  input  logic [15:0] solve_step_bound,
  output logic        solve_ack,
  output logic        solve_skip_step,
  output logic        solve_early_stop,
  output logic [3:0]  solve_iterations_run,

  // Gram read port
  output logic        gram_req,
  output logic [7:0]  gram_addr,
  input  logic        gram_ack,
  input  logic [63:0] gram_rdata,

  // History port
  input  logic        hist_req,
  input  logic        hist_write,
  input  logic [7:0]  hist_addr,
  input  logic [63:0] hist_wdata,
  output logic        hist_ack,
  output logic [63:0] hist_rdata,

  // Memory window, sel 9
  input  logic        engine_owns,
  input  logic        mem_req,
  input  logic        mem_write,
  input  logic [3:0]  mem_sel,
  input  logic [7:0]  mem_addr,
  input  logic [63:0] mem_wdata,
  output logic        mem_ack,
  output logic [63:0] mem_rdata
);

  localparam int PARTS     = 2 * COEFS;
  localparam int PAIRS     = COEFS * (COEFS + 1) / 2;
  localparam int ACC_BITS  = 80;
  localparam int EXP_BITS  = 13;
  localparam int INDEX     = $clog2(PARTS);

  // Vector registers
  localparam logic [1:0] VEC_COEF      = 2'd0;
  localparam logic [1:0] VEC_RESIDUAL  = 2'd1;
  localparam logic [1:0] VEC_DIRECTION = 2'd2;
  localparam logic [1:0] VEC_PRODUCT   = 2'd3;

  typedef enum logic [2:0] {
    OP_SCAN,
    OP_RESIDUAL,
    OP_MATRIX,
    OP_DOT,
    OP_COMBINE,
    OP_UPDATE
  } op_t;

  typedef logic signed [EXP_BITS-1:0] exp_t;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_ACCESS,
    PORT_READ,
    PORT_ACK
  } port_state_t;

  port_state_t hist_state;
  port_state_t window_state;

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function automatic logic [4:0] pair_index(input logic [2:0] row, input logic [2:0] column);
    int low;
    int high;
    low  = (row <= column) ? int'(row) : int'(column);
    high = (row <= column) ? int'(column) : int'(row);
    return 5'(low * COEFS - low * (low - 1) / 2 + high - low);
  endfunction

  function automatic logic [6:0] bit_length(input logic [ACC_BITS-1:0] value);
    logic [6:0] length;
    length = 7'd0;
    for (int b = 0; b < ACC_BITS; b++) begin
      if (value[b]) begin
        length = 7'(b + 1);
      end
    end
    return length;
  endfunction

  // rsh of the specification: scale by 2^shift, rounding half up
  function automatic logic signed [ACC_BITS-1:0] scale(
    input logic signed [ACC_BITS-1:0] value,
    input exp_t                       shift
  );
    logic signed [ACC_BITS-1:0] rounded;
    if (shift >= 0) begin
      return value <<< shift;
    end
    rounded = value + (ACC_BITS'(1) <<< (-shift - 1));
    return rounded >>> (-shift);
  endfunction

  function automatic exp_t clamp_shift(input exp_t shift);
    if (shift < -exp_t'(63)) begin
      return -exp_t'(63);
    end else if (shift > exp_t'(16)) begin
      return exp_t'(16);
    end
    return shift;
  endfunction

  // ==========================================================================
  // Settings of the solve
  // ==========================================================================
  logic [1:0]  run_lane;
  logic [3:0]  run_entry;
  logic [3:0]  run_new_entry;
  logic [3:0]  run_iterations;
  logic [31:0] run_res_floor;
  logic [31:0] run_curv_floor;
  logic [15:0] run_step_bound;

  // ==========================================================================
  // Vector registers and operation sequencer
  // ==========================================================================
  logic signed [31:0]         vector [4][PARTS];
  op_t                        op;
  logic                       op_start;
  logic                       op_done;
  logic                       op_running;
  logic                       op_second_pass;
  logic [1:0]                 op_source;
  logic [1:0]                 op_other;
  logic [1:0]                 op_target;
  logic signed [31:0]         op_factor;
  exp_t                       op_shift;
  logic [5:0]                 element;
  logic [3:0]                 term;
  logic [ACC_BITS-1:0]        magnitude;
  logic                       load_enable;
  logic [2:0]                 load_word;
  logic [63:0]                load_data;
  exp_t                       op_exponent;
  logic signed [ACC_BITS-1:0] accumulator;

  typedef enum logic [2:0] {
    TERM_FETCH,
    TERM_GRAM,
    TERM_OPERANDS,
    TERM_MULTIPLY,
    TERM_PRODUCT,
    TERM_ACCUMULATE,
    TERM_ELEMENT
  } term_state_t;

  term_state_t term_state;

  // ==========================================================================
  // Term decode
  // ==========================================================================
  logic [2:0]  row;
  logic        part;
  logic [2:0]  column;
  logic        imaginary_term;
  logic        term_gram;
  logic [4:0]  gram_sum;
  logic        gram_part;
  logic        gram_conjugate;
  logic        term_from_factor;
  logic [3:0]  last_term;
  logic [5:0]  last_element;
  logic [1:0]  a_vector;
  logic [INDEX-1:0] a_index;
  logic        b_constant;
  logic signed [31:0] b_constant_value;
  logic [1:0]  b_vector;
  logic [INDEX-1:0] b_index;
  logic        term_negate;

  assign row  = element[3:1];
  assign part = element[0];

  always_comb begin
    column           = 3'd0;
    imaginary_term   = 1'b0;
    term_gram        = 1'b0;
    gram_sum         = 5'd0;
    gram_part        = 1'b0;
    gram_conjugate   = 1'b0;
    term_from_factor = 1'b0;
    a_vector         = op_source;
    a_index          = element[INDEX-1:0];
    b_constant       = 1'b0;
    b_constant_value = 32'sd1;
    b_vector         = op_other;
    b_index          = element[INDEX-1:0];
    term_negate      = 1'b0;
    last_term        = 4'(PARTS - 1);
    last_element     = 6'(PARTS - 1);

    case (op)
      // Raw words of the lane's sums
      OP_SCAN: begin
        last_term    = 4'd0;
        last_element = 6'(2 * SUMS - 1);
        term_gram    = 1'b1;
      end

      // bn * 2^28 - Rn C
      OP_RESIDUAL: begin
        last_term      = 4'(PARTS);
        column         = 3'((term - 4'd1) >> 1);
        imaginary_term = ~term[0];
        term_gram      = 1'b1;
        if (term == 4'd0) begin
          gram_sum         = 5'(PAIRS) + 5'(row);
          gram_part        = part;
          b_constant       = 1'b1;
          b_constant_value = 32'sd1 <<< 28;
        end else begin
          gram_sum       = pair_index(row, column);
          gram_part      = imaginary_term;
          gram_conjugate = imaginary_term & (row > column);
          b_vector       = VEC_COEF;
          b_index        = INDEX'({column, imaginary_term ? ~part : part});
          term_negate    = imaginary_term ? part : 1'b1;
        end
      end

      // Rn d
      OP_MATRIX: begin
        column         = 3'(term >> 1);
        imaginary_term = term[0];
        term_gram      = 1'b1;
        gram_sum       = pair_index(row, column);
        gram_part      = imaginary_term;
        gram_conjugate = imaginary_term & (row > column);
        b_vector       = op_other;
        b_index        = INDEX'({column, imaginary_term ? ~part : part});
        term_negate    = imaginary_term & ~part;
      end

      // Re(x^H y)
      OP_DOT: begin
        last_element = 6'd0;
        a_index      = term[INDEX-1:0];
        b_index      = term[INDEX-1:0];
      end

      // x * 2^30 + rsh(factor * y, shift)
      OP_COMBINE: begin
        last_term = (op_factor == 32'sd0) ? 4'd0 : 4'd1;
        if (term == 4'd0) begin
          b_constant       = 1'b1;
          b_constant_value = 32'sd1 <<< 30;
        end else begin
          term_from_factor = 1'b1;
        end
      end

      // C + rsh(factor * d, shift)
      default: begin
        last_term = 4'd1;
        a_vector  = VEC_COEF;
        b_vector  = VEC_DIRECTION;
        if (term == 4'd0) begin
          b_constant = 1'b1;
        end else begin
          term_from_factor = 1'b1;
        end
      end
    endcase
  end

  // ==========================================================================
  // Gram fetch and normalisation
  // ==========================================================================
  logic signed [6:0]  gram_shift;
  logic signed [63:0] gram_word;
  logic [63:0]        gram_magnitude;

  function automatic logic signed [31:0] gram_normalise(
    input logic signed [63:0] word,
    input logic signed [6:0]  shift,
    input logic               conjugate
  );
    logic signed [31:0] value;
    value = 32'(scale(ACC_BITS'(word), -exp_t'(shift)));
    return conjugate ? -value : value;
  endfunction

  // ==========================================================================
  // Multiplier and accumulator
  // ==========================================================================
  logic signed [31:0] multiply_a;
  logic signed [31:0] multiply_b;
  logic signed [63:0] product;
  logic               product_negate;
  logic               product_scaled;
  logic signed [ACC_BITS-1:0] product_term;

  dpd_multiplier #(.A_WIDTH(32), .B_WIDTH(32), .SLICE(8)) u_multiplier (
    .clk     (clk_div4),
    .a       (multiply_a),
    .b       (multiply_b),
    .product (product)
  );

  always_comb begin
    logic signed [ACC_BITS-1:0] signed_product;
    signed_product = product_negate ? -ACC_BITS'(product) : ACC_BITS'(product);
    product_term   = product_scaled ? scale(signed_product, op_shift) : signed_product;
  end

  // ==========================================================================
  // Element results
  // ==========================================================================
  logic [ACC_BITS-1:0]        accumulator_magnitude;
  exp_t                       pass_exponent;
  logic signed [31:0]         normalised;
  logic signed [31:0]         saturated;

  assign accumulator_magnitude = accumulator[ACC_BITS-1] ? ACC_BITS'(-accumulator)
                                                         : ACC_BITS'(accumulator);
  assign pass_exponent = exp_t'(bit_length(magnitude | accumulator_magnitude)) - exp_t'(30);
  assign normalised    = 32'(scale(accumulator, -op_exponent));

  always_comb begin
    if (accumulator > ACC_BITS'(32'sh7fff_ffff)) begin
      saturated = 32'sh7fff_ffff;
    end else if (accumulator < -ACC_BITS'(33'sh0_8000_0000)) begin
      saturated = 32'sh8000_0000;
    end else begin
      saturated = accumulator[31:0];
    end
  end

  // ==========================================================================
  // Operation sequencer
  // ==========================================================================
  logic gram_busy;
  logic two_pass;
  logic op_abort;

  assign two_pass = (op == OP_RESIDUAL) || (op == OP_MATRIX) || (op == OP_COMBINE);

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      op_running     <= 1'b0;
      op_done        <= 1'b0;
      op_second_pass <= 1'b0;
      term_state     <= TERM_FETCH;
      gram_req       <= 1'b0;
      gram_addr      <= 8'd0;
      gram_busy      <= 1'b0;
    end else begin
      op_done <= 1'b0;
      // An abort lets a Gram read in flight finish, so its handshake stays whole.
      if (op_abort && term_state != TERM_GRAM) begin
        op_running <= 1'b0;
      end else if (op_start) begin
        op_running     <= 1'b1;
        op_second_pass <= 1'b0;
        element        <= 6'd0;
        term           <= 4'd0;
        magnitude      <= '0;
        term_state     <= TERM_FETCH;
        if (op == OP_SCAN) begin
          gram_magnitude <= 64'd0;
        end
      end else if (load_enable) begin
        for (int w = 0; w < BRANCHES; w++) begin
          for (int h = 0; h < 2; h++) begin
            if (load_word == 3'(w)) begin
              vector[VEC_COEF][4*w + 2*h]     <= 32'($signed({load_data[32*h + 16 +: 16], 14'd0}));
              vector[VEC_COEF][4*w + 2*h + 1] <= 32'($signed({load_data[32*h +: 16], 14'd0}));
            end
          end
        end
      end else if (op_running) begin
        case (term_state)
          TERM_FETCH: begin
            if (!term_gram) begin
              term_state <= TERM_OPERANDS;
            end else if (!gram_ack && !gram_busy) begin
              gram_req   <= 1'b1;
              gram_addr  <= (op == OP_SCAN) ? {run_lane, element}
                                            : {run_lane, gram_sum, gram_part};
              gram_busy  <= 1'b1;
              term_state <= TERM_GRAM;
            end
          end

          TERM_GRAM: begin
            // The word comes from clk_div2 and is registered before any
            // arithmetic, which keeps that crossing a plain register path.
            if (gram_ack) begin
              gram_word  <= gram_rdata;
              gram_req   <= 1'b0;
              term_state <= (op == OP_SCAN) ? TERM_ELEMENT : TERM_OPERANDS;
            end
          end

          TERM_OPERANDS: begin
            multiply_a     <= term_gram        ? gram_normalise(gram_word, gram_shift, gram_conjugate)
                            : term_from_factor ? op_factor
                            :                    vector[a_vector][a_index];
            multiply_b     <= b_constant ? b_constant_value : vector[b_vector][b_index];
            product_negate <= term_negate;
            product_scaled <= term_from_factor;
            term_state     <= TERM_MULTIPLY;
          end

          TERM_MULTIPLY: begin
            term_state <= TERM_PRODUCT;
          end

          TERM_PRODUCT: begin
            term_state <= TERM_ACCUMULATE;
          end

          TERM_ACCUMULATE: begin
            accumulator <= (term == 4'd0 ? '0 : accumulator) + product_term;
            if (term == last_term) begin
              term_state <= TERM_ELEMENT;
            end else begin
              term       <= term + 4'd1;
              term_state <= TERM_FETCH;
            end
          end

          default: begin
            if (op == OP_SCAN) begin
              gram_magnitude <= gram_magnitude | (gram_word[63] ? 64'(-gram_word) : 64'(gram_word));
            end else if (two_pass && !op_second_pass) begin
              magnitude <= magnitude | accumulator_magnitude;
            end else if (two_pass) begin
              vector[op_target][element[INDEX-1:0]] <= normalised;
            end else if (op == OP_UPDATE) begin
              vector[VEC_COEF][element[INDEX-1:0]] <= saturated;
            end
            term       <= 4'd0;
            term_state <= TERM_FETCH;
            if (element != last_element) begin
              element <= element + 6'd1;
            end else if (two_pass && !op_second_pass) begin
              op_second_pass <= 1'b1;
              op_exponent    <= pass_exponent;
              element        <= 6'd0;
            end else begin
              op_running <= 1'b0;
              op_done    <= 1'b1;
            end
          end
        endcase
      end

      if (gram_busy && !gram_req && !gram_ack) begin
        gram_busy <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Divider
  // ==========================================================================
  logic               divide_start;
  logic signed [67:0] divide_numerator;
  logic signed [67:0] divide_denominator;
  logic               divide_done;
  logic signed [31:0] divide_quotient;
  exp_t               divide_exponent;

  dpd_divider u_divider (
    .clk         (clk_div4),
    .rst_n       (rst_div4_n),
    .start       (divide_start),
    .numerator   (divide_numerator),
    .denominator (divide_denominator),
    .done        (divide_done),
    .quotient    (divide_quotient),
    .exponent    (divide_exponent)
  );

  // ==========================================================================
  // Floor comparison
  // ==========================================================================
  // value * 2^exponent < floor * 2^base, with the shifts limited to where
  // the result no longer changes
  logic signed [67:0] floor_value;
  logic signed [67:0] floor_limit;
  logic               floor_scaled_up;
  logic               below_floor;

  function automatic logic signed [67:0] shift_down(input logic signed [67:0] value, input exp_t amount);
    return (amount > exp_t'(67)) ? (value[67] ? -68'sd1 : 68'sd0) : value >>> amount;
  endfunction

  assign below_floor = floor_scaled_up ? (floor_value <= floor_limit) : (floor_value < floor_limit);

  // ==========================================================================
  // Solve sequence
  // ==========================================================================
  typedef enum logic [4:0] {
    SOLVE_IDLE,
    SOLVE_LOAD,
    SOLVE_SCAN,
    SOLVE_FIRST_RESIDUAL,
    SOLVE_LOOP,
    SOLVE_RESIDUAL_ENERGY,
    SOLVE_RESIDUAL_CHECK,
    SOLVE_GRADIENT,
    SOLVE_BETA,
    SOLVE_DIRECTION,
    SOLVE_PRODUCT,
    SOLVE_CURVATURE,
    SOLVE_CURVATURE_CHECK,
    SOLVE_NUMERATOR,
    SOLVE_ALPHA,
    SOLVE_COEFFICIENTS,
    SOLVE_RESIDUAL_UPDATE,
    SOLVE_STEP,
    SOLVE_WRITE,
    SOLVE_ABORT,
    SOLVE_ACK
  } solve_state_t;

  solve_state_t       state;
  logic               waiting;
  logic [3:0]         iteration;
  exp_t               residual_exp;
  exp_t               product_exp;
  logic signed [67:0] curvature;
  logic signed [31:0] alpha;
  exp_t               alpha_exp;
  logic [2:0]         word;
  logic               word_pending;
  logic [16:0]        largest_step;
  logic               compare_ready;

  // History SRAM port of the solve
  logic        solve_ce;
  logic        solve_we;
  logic [7:0]  solve_addr;
  logic [63:0] solve_wdata;
  logic [63:0] sram_rdata;

  function automatic logic signed [15:0] final_part(input logic signed [31:0] value);
    logic signed [32:0] rounded;
    rounded = (33'(value) + 33'sd8192) >>> 14;
    if (rounded > 33'sd32767) begin
      return 16'sh7fff;
    end else if (rounded < -33'sd32768) begin
      return 16'sh8000;
    end
    return rounded[15:0];
  endfunction

  function automatic logic [16:0] part_step(input logic signed [15:0] now, input logic signed [15:0] earlier);
    logic signed [16:0] difference;
    difference = 17'(now) - 17'(earlier);
    return difference[16] ? 17'(-difference) : 17'(difference);
  endfunction

  logic [63:0] new_word;
  logic [16:0] word_step;

  always_comb begin
    logic signed [15:0] coefficient [4];
    for (int p = 0; p < 4; p++) begin
      coefficient[p] = 16'sd0;
    end
    for (int w = 0; w < BRANCHES; w++) begin
      for (int p = 0; p < 4; p++) begin
        if (word == 3'(w)) begin
          coefficient[p] = final_part(vector[VEC_COEF][4*w + p]);
        end
      end
    end
    new_word = {coefficient[2], coefficient[3], coefficient[0], coefficient[1]};
    word_step = 17'd0;
    for (int p = 0; p < 4; p++) begin
      logic [16:0] one;
      one = part_step(coefficient[p], sram_rdata[32*(p >> 1) + (p[0] ? 0 : 16) +: 16]);
      if (one > word_step) begin
        word_step = one;
      end
    end
  end

  // ==========================================================================
  // Abort
  // ==========================================================================
  // An abort that arrives once the new set is being written is ignored, so a
  // history entry is either written whole or not at all. A divide that an
  // abort leaves running ends within about 100 cycles, long before the next
  // solve reaches its first divide after the Gram scan and the first residual.
  logic abort_now;

  assign abort_now = solve_req & solve_abort
                   & (state != SOLVE_ABORT) & (state != SOLVE_ACK)
                   & !(state == SOLVE_WRITE && word != 3'd0);
  assign op_abort  = (state == SOLVE_ABORT);

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      state                <= SOLVE_IDLE;
      op_start             <= 1'b0;
      divide_start         <= 1'b0;
      waiting              <= 1'b0;
      solve_ack            <= 1'b0;
      solve_skip_step      <= 1'b0;
      solve_early_stop     <= 1'b0;
      solve_iterations_run <= 4'd0;
      solve_ce             <= 1'b0;
      solve_we             <= 1'b0;
      compare_ready        <= 1'b0;
      load_enable          <= 1'b0;
    end else begin
      op_start      <= 1'b0;
      divide_start  <= 1'b0;
      solve_ce      <= 1'b0;
      solve_we      <= 1'b0;
      compare_ready <= 1'b0;
      load_enable   <= 1'b0;

      if (abort_now) begin
        waiting <= 1'b0;
        state   <= SOLVE_ABORT;
      end else case (state)
        SOLVE_IDLE: begin
          if (solve_req && !solve_ack && hist_state == PORT_IDLE) begin
            run_lane             <= solve_lane;
            run_entry            <= solve_entry;
            run_new_entry        <= solve_new_entry;
            run_iterations       <= solve_iterations;
            run_res_floor        <= solve_res_floor;
            run_curv_floor       <= solve_curv_floor;
            run_step_bound       <= solve_step_bound;
            solve_skip_step      <= 1'b0;
            solve_early_stop     <= 1'b0;
            solve_iterations_run <= 4'd0;
            iteration            <= 4'd0;
            word                 <= 3'd0;
            word_pending         <= 1'b0;
            state                <= SOLVE_LOAD;
          end
        end

        // Active set into C, Q2.14 widened by 2^14
        SOLVE_LOAD: begin
          if (!word_pending) begin
            solve_ce     <= 1'b1;
            solve_addr   <= {run_lane, run_entry, word[1:0]};
            word_pending <= 1'b1;
          end else if (!solve_ce) begin
            load_enable  <= 1'b1;
            load_word    <= word;
            load_data    <= sram_rdata;
            word_pending <= 1'b0;
            if (word == 3'(BRANCHES - 1)) begin
              state <= SOLVE_SCAN;
            end else begin
              word <= word + 3'd1;
            end
          end
        end

        // Shared shift of the stored sums
        SOLVE_SCAN: begin
          if (!waiting) begin
            op       <= OP_SCAN;
            op_start <= 1'b1;
            waiting  <= 1'b1;
          end else if (op_done) begin
            waiting <= 1'b0;
            state   <= SOLVE_FIRST_RESIDUAL;
          end
        end

        SOLVE_FIRST_RESIDUAL: begin
          if (!waiting) begin
            gram_shift <= 7'(bit_length(ACC_BITS'(gram_magnitude))) - 7'sd30;
            op         <= OP_RESIDUAL;
            op_target  <= VEC_RESIDUAL;
            op_start   <= 1'b1;
            waiting    <= 1'b1;
          end else if (op_done) begin
            residual_exp <= op_exponent;
            waiting      <= 1'b0;
            state        <= SOLVE_LOOP;
          end
        end

        SOLVE_LOOP: begin
          if (iteration == run_iterations) begin
            word         <= 3'd0;
            word_pending <= 1'b0;
            largest_step <= 17'd0;
            state        <= SOLVE_STEP;
          end else begin
            state <= SOLVE_RESIDUAL_ENERGY;
          end
        end

        SOLVE_RESIDUAL_ENERGY: begin
          if (!waiting) begin
            op        <= OP_DOT;
            op_source <= VEC_RESIDUAL;
            op_other  <= VEC_RESIDUAL;
            op_start  <= 1'b1;
            waiting   <= 1'b1;
          end else if (op_done) begin
            waiting <= 1'b0;
            state   <= SOLVE_RESIDUAL_CHECK;
          end
        end

        // rho * 2^(2 er) < RES_FLOOR * 2^56
        SOLVE_RESIDUAL_CHECK: begin
          if (!waiting) begin
            exp_t k;
            k = 2 * residual_exp - exp_t'(56);
            floor_scaled_up <= (k >= 0);
            floor_value     <= (k >= 0) ? accumulator[67:0] : shift_down(accumulator[67:0], -k);
            floor_limit     <= (k >= 0) ? shift_down(68'(run_res_floor) - 68'sd1, k)
                                        : 68'(run_res_floor);
            waiting         <= 1'b1;
            compare_ready   <= 1'b1;
          end else if (compare_ready) begin
            waiting <= 1'b0;
            if (below_floor) begin
              solve_early_stop <= 1'b1;
              word             <= 3'd0;
              word_pending     <= 1'b0;
              largest_step     <= 17'd0;
              state            <= SOLVE_STEP;
            end else if (iteration == 4'd0) begin
              op_factor <= 32'sd0;
              op_shift  <= exp_t'(0);
              state     <= SOLVE_DIRECTION;
            end else begin
              state <= SOLVE_GRADIENT;
            end
          end
        end

        SOLVE_GRADIENT: begin
          if (!waiting) begin
            op        <= OP_DOT;
            op_source <= VEC_PRODUCT;
            op_other  <= VEC_RESIDUAL;
            op_start  <= 1'b1;
            waiting   <= 1'b1;
          end else if (op_done) begin
            waiting <= 1'b0;
            state   <= SOLVE_BETA;
          end
        end

        SOLVE_BETA: begin
          if (!waiting) begin
            divide_numerator   <= -accumulator[67:0];
            divide_denominator <= curvature;
            divide_start       <= 1'b1;
            waiting            <= 1'b1;
          end else if (divide_done) begin
            op_factor <= divide_quotient;
            op_shift  <= clamp_shift(divide_exponent + exp_t'(30));
            waiting   <= 1'b0;
            state     <= SOLVE_DIRECTION;
          end
        end

        SOLVE_DIRECTION: begin
          if (!waiting) begin
            op        <= OP_COMBINE;
            op_source <= VEC_RESIDUAL;
            op_other  <= VEC_DIRECTION;
            op_target <= VEC_DIRECTION;
            op_start  <= 1'b1;
            waiting   <= 1'b1;
          end else if (op_done) begin
            waiting <= 1'b0;
            state   <= SOLVE_PRODUCT;
          end
        end

        SOLVE_PRODUCT: begin
          if (!waiting) begin
            op        <= OP_MATRIX;
            op_other  <= VEC_DIRECTION;
            op_target <= VEC_PRODUCT;
            op_start  <= 1'b1;
            waiting   <= 1'b1;
          end else if (op_done) begin
            product_exp <= op_exponent;
            waiting     <= 1'b0;
            state       <= SOLVE_CURVATURE;
          end
        end

        SOLVE_CURVATURE: begin
          if (!waiting) begin
            op        <= OP_DOT;
            op_source <= VEC_DIRECTION;
            op_other  <= VEC_PRODUCT;
            op_start  <= 1'b1;
            waiting   <= 1'b1;
          end else if (op_done) begin
            curvature <= accumulator[67:0];
            waiting   <= 1'b0;
            state     <= SOLVE_CURVATURE_CHECK;
          end
        end

        // kappa <= 0, or kappa * 2^eq < CURV_FLOOR * 2^60
        SOLVE_CURVATURE_CHECK: begin
          if (!waiting) begin
            exp_t k;
            k = product_exp - exp_t'(60);
            floor_scaled_up <= (k >= 0);
            floor_value     <= (k >= 0) ? curvature : shift_down(curvature, -k);
            floor_limit     <= (k >= 0) ? shift_down(68'(run_curv_floor) - 68'sd1, k)
                                        : 68'(run_curv_floor);
            waiting         <= 1'b1;
            compare_ready   <= 1'b1;
          end else if (compare_ready) begin
            waiting <= 1'b0;
            if (curvature <= 68'sd0 || below_floor) begin
              solve_early_stop <= 1'b1;
              word             <= 3'd0;
              word_pending     <= 1'b0;
              largest_step     <= 17'd0;
              state            <= SOLVE_STEP;
            end else begin
              state <= SOLVE_NUMERATOR;
            end
          end
        end

        SOLVE_NUMERATOR: begin
          if (!waiting) begin
            op        <= OP_DOT;
            op_source <= VEC_DIRECTION;
            op_other  <= VEC_RESIDUAL;
            op_start  <= 1'b1;
            waiting   <= 1'b1;
          end else if (op_done) begin
            waiting <= 1'b0;
            state   <= SOLVE_ALPHA;
          end
        end

        SOLVE_ALPHA: begin
          if (!waiting) begin
            divide_numerator   <= accumulator[67:0];
            divide_denominator <= curvature;
            divide_start       <= 1'b1;
            waiting            <= 1'b1;
          end else if (divide_done) begin
            alpha     <= divide_quotient;
            alpha_exp <= divide_exponent;
            op_factor <= divide_quotient;
            op_shift  <= clamp_shift(divide_exponent + residual_exp - product_exp);
            waiting   <= 1'b0;
            state     <= SOLVE_COEFFICIENTS;
          end
        end

        SOLVE_COEFFICIENTS: begin
          if (!waiting) begin
            op       <= OP_UPDATE;
            op_start <= 1'b1;
            waiting  <= 1'b1;
          end else if (op_done) begin
            op_factor <= -alpha;
            op_shift  <= clamp_shift(alpha_exp + exp_t'(30));
            waiting   <= 1'b0;
            state     <= SOLVE_RESIDUAL_UPDATE;
          end
        end

        SOLVE_RESIDUAL_UPDATE: begin
          if (!waiting) begin
            op        <= OP_COMBINE;
            op_source <= VEC_RESIDUAL;
            op_other  <= VEC_PRODUCT;
            op_target <= VEC_RESIDUAL;
            op_start  <= 1'b1;
            waiting   <= 1'b1;
          end else if (op_done) begin
            residual_exp         <= residual_exp + op_exponent - exp_t'(30);
            iteration            <= iteration + 4'd1;
            solve_iterations_run <= iteration + 4'd1;
            waiting              <= 1'b0;
            state                <= SOLVE_LOOP;
          end
        end

        // Largest step against the active set
        SOLVE_STEP: begin
          if (!word_pending) begin
            solve_ce     <= 1'b1;
            solve_addr   <= {run_lane, run_entry, word[1:0]};
            word_pending <= 1'b1;
          end else if (!solve_ce) begin
            word_pending <= 1'b0;
            if (word_step > largest_step) begin
              largest_step <= word_step;
            end
            if (word == 3'(BRANCHES - 1)) begin
              word  <= 3'd0;
              state <= SOLVE_WRITE;
            end else begin
              word <= word + 3'd1;
            end
          end
        end

        SOLVE_WRITE: begin
          if (largest_step > 17'(run_step_bound)) begin
            solve_skip_step <= 1'b1;
            solve_ack       <= 1'b1;
            state           <= SOLVE_ACK;
          end else begin
            solve_ce    <= 1'b1;
            solve_we    <= 1'b1;
            solve_addr  <= {run_lane, run_new_entry, word[1:0]};
            solve_wdata <= new_word;
            if (word == 3'(BRANCHES - 1)) begin
              solve_ack <= 1'b1;
              state     <= SOLVE_ACK;
            end else begin
              word <= word + 3'd1;
            end
          end
        end

        // Acknowledge once the Gram port is quiet
        SOLVE_ABORT: begin
          if (!op_running && !gram_busy) begin
            solve_ack <= 1'b1;
            state     <= SOLVE_ACK;
          end
        end

        default: begin
          if (!solve_req) begin
            solve_ack <= 1'b0;
            state     <= SOLVE_IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // History port and memory window
  // ==========================================================================
  logic        solving;
  logic        window_mine;

  assign solving     = (state != SOLVE_IDLE) && (state != SOLVE_ACK);
  assign window_mine = mem_req & (mem_sel == 4'd9);

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      hist_state <= PORT_IDLE;
      hist_ack   <= 1'b0;
      hist_rdata <= 64'd0;
    end else begin
      case (hist_state)
        PORT_IDLE: begin
          if (hist_req && !solving && window_state == PORT_IDLE) begin
            hist_state <= PORT_ACCESS;
          end
        end

        PORT_ACCESS: begin
          hist_state <= PORT_READ;
        end

        PORT_READ: begin
          hist_ack   <= 1'b1;
          hist_rdata <= hist_write ? 64'd0 : sram_rdata;
          hist_state <= PORT_ACK;
        end

        default: begin
          if (!hist_req) begin
            hist_ack   <= 1'b0;
            hist_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      window_state <= PORT_IDLE;
      mem_ack      <= 1'b0;
      mem_rdata    <= 64'd0;
    end else begin
      case (window_state)
        PORT_IDLE: begin
          if (window_mine && !(hist_req && hist_state == PORT_IDLE)) begin
            // An owned memory is left untouched but still acknowledged, so
            // the access can end with ERROR on the bus.
            if (engine_owns || solving || hist_state != PORT_IDLE) begin
              mem_ack      <= 1'b1;
              window_state <= PORT_ACK;
            end else begin
              window_state <= PORT_ACCESS;
            end
          end
        end

        PORT_ACCESS: begin
          window_state <= PORT_READ;
        end

        PORT_READ: begin
          mem_ack      <= 1'b1;
          mem_rdata    <= mem_write ? 64'd0 : sram_rdata;
          window_state <= PORT_ACK;
        end

        default: begin
          if (!mem_req) begin
            mem_ack      <= 1'b0;
            mem_rdata    <= 64'd0;
            window_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // History SRAM
  // ==========================================================================
  logic        sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wdata;

  always_comb begin
    sram_ce    = solve_ce;
    sram_we    = solve_we;
    sram_addr  = solve_addr;
    sram_wdata = solve_wdata;
    if (hist_state == PORT_ACCESS) begin
      sram_ce    = 1'b1;
      sram_we    = hist_write;
      sram_addr  = hist_addr;
      sram_wdata = hist_wdata;
    end else if (window_state == PORT_ACCESS) begin
      sram_ce    = 1'b1;
      sram_we    = mem_write;
      sram_addr  = mem_addr;
      sram_wdata = mem_wdata;
    end
  end

  dpd_sram_256x64 u_history (
    .clk   (clk_div4),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

endmodule
