// ----------------------------------------------------------------------------
// dpd_correlator.sv : Gram and with_lane-correlation sums into the Gram SRAM
// ----------------------------------------------------------------------------
module dpd_correlator
  import dpd_pkg::*;
(
  input  logic        clk_div2,
  input  logic        rst_div2_n,

  // Control
  input  logic        start,
  input  logic        stop,
  input  logic [1:0]  lane,
  input  logic [2:0]  length,
  input  logic [15:0] obs_gain,
  output logic        done,
  output logic [43:0] energy_o,

  // Capture read port
  output logic        rd_en,
  output logic [9:0]  rd_addr,
  input  logic [63:0] rd_obs,
  input  logic [63:0] rd_lane,

  // Gram read port for the solver
  input  logic        gram_req,
  input  logic [7:0]  gram_addr,
  output logic        gram_ack,
  output logic [63:0] gram_rdata,

  // Memory window, sel 8
  input  logic        engine_owns,
  input  logic        mem_req,
  input  logic        mem_write,
  input  logic [3:0]  mem_sel,
  input  logic [7:0]  mem_addr,
  input  logic [63:0] mem_wdata,
  output logic        mem_ack,
  output logic [63:0] mem_rdata
);

  // Lane samples run this many cycles behind the observation reads, which
  // is the basis latency less the extra register on the lane path.
  localparam int LANE_LAG    = 14;
  localparam int BASIS_DELAY = 16;
  localparam int MAC_DELAY   = 4;
  localparam int LAST_SUM    = SUMS - 1;

  // ==========================================================================
  // Settings of the run
  // ==========================================================================
  logic [1:0]  run_lane;
  logic [10:0] last_sample;
  logic [15:0] run_gain;

  always_ff @(posedge clk_div2) begin
    if (start) begin
      run_lane    <= lane;
      last_sample <= {length, 8'hff};
      run_gain    <= obs_gain;
    end
  end

  // ==========================================================================
  // Read sequence
  // ==========================================================================
  logic        reading;
  logic        read_phase;
  logic [10:0] read_sample;
  logic [9:0]  lane_word;
  logic        finishing;

  assign lane_word = (read_sample >= 11'(LANE_LAG))
                   ? read_sample[10:1] - 10'(LANE_LAG / 2)
                   : read_sample[10:1] + last_sample[10:1] + 10'd1 - 10'(LANE_LAG / 2);

  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      reading     <= 1'b0;
      read_phase  <= 1'b0;
      read_sample <= 11'd0;
    end else if (stop) begin
      reading     <= 1'b0;
    end else if (start) begin
      reading     <= 1'b1;
      read_phase  <= 1'b0;
      read_sample <= 11'd0;
    end else if (finishing) begin
      reading     <= 1'b0;
    end else if (reading) begin
      read_phase <= ~read_phase;
      if (read_phase) begin
        read_sample <= (read_sample[10:1] == last_sample[10:1]) ? 11'd0 : read_sample + 11'd2;
      end
    end
  end

  assign rd_en   = reading;
  assign rd_addr = read_phase ? lane_word : read_sample[10:1];

  // ==========================================================================
  // Sample streams
  // ==========================================================================
  logic [31:0] obs_high;
  logic [31:0] lane_high;
  logic [31:0] obs_sample;
  logic [31:0] lane_sample_word;
  logic [31:0] lane_value;

  always_ff @(posedge clk_div2) begin
    if (read_phase) begin
      obs_high <= rd_obs[63:32];
    end else begin
      lane_high <= rd_lane[63:32];
    end
    lane_value <= lane_sample_word;
  end

  assign obs_sample       = read_phase ? rd_obs[31:0] : obs_high;
  assign lane_sample_word = read_phase ? lane_high : rd_lane[31:0];

  // ==========================================================================
  // Basis
  // ==========================================================================
  logic [31:0] plain;
  logic [31:0] shaped;
  logic [31:0] plain_past  [2];
  logic [31:0] shaped_past [2];

  dpd_correlator_basis u_basis (
    .clk    (clk_div2),
    .obs    (obs_sample),
    .gain   (run_gain),
    .plain  (plain),
    .shaped (shaped)
  );

  // ==========================================================================
  // Sum sequence at the operand stage
  // ==========================================================================
  logic [4:0]  start_wait;
  logic        summing;
  logic [10:0] sum_sample;
  logic [5:0]  sum_index;
  logic [2:0]  row;
  logic [2:0]  column;
  logic        with_lane;
  logic        first_sample;
  logic        last_sample_now;

  assign first_sample    = (sum_sample == 11'd0);
  assign last_sample_now = (sum_sample == last_sample);

  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      start_wait <= 5'd0;
      summing    <= 1'b0;
      sum_sample <= 11'd0;
      sum_index  <= 6'd0;
      row        <= 3'd0;
      column     <= 3'd0;
      with_lane  <= 1'b0;
    end else if (stop) begin
      start_wait <= 5'd0;
      summing    <= 1'b0;
    end else if (start) begin
      start_wait <= 5'(BASIS_DELAY + 1);
      summing    <= 1'b0;
      sum_sample <= 11'd0;
      sum_index  <= 6'd0;
      row        <= 3'd0;
      column     <= 3'd0;
      with_lane  <= 1'b0;
    end else if (start_wait != 5'd0) begin
      start_wait <= start_wait - 5'd1;
      summing    <= (start_wait == 5'd1);
    end else if (summing) begin
      sum_sample <= last_sample_now ? 11'd0 : sum_sample + 11'd1;
      if (last_sample_now) begin
        sum_index <= sum_index + 6'd1;
        if (sum_index == 6'(LAST_SUM)) begin
          summing <= 1'b0;
        end
        if (with_lane) begin
          row    <= row + 3'd1;
          column <= row + 3'd1;
        end else if (column == 3'(COEFS - 1)) begin
          if (row == 3'(COEFS - 1)) begin
            row   <= 3'd0;
            with_lane <= 1'b1;
          end else begin
            row <= row + 3'd1;
          end
          column <= (row == 3'(COEFS - 1)) ? 3'd0 : row + 3'd1;
        end else begin
          column <= column + 3'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Operands
  // ==========================================================================
  function automatic logic [31:0] basis_term(
    input logic [2:0]  index,
    input logic        first,
    input logic [31:0] plain_now,
    input logic [31:0] shaped_now,
    input logic [31:0] plain_back1,
    input logic [31:0] shaped_back1,
    input logic [31:0] plain_back2,
    input logic [31:0] shaped_back2
  );
    case (index[2:1])
      2'd0:    return index[0] ? shaped_now : plain_now;
      2'd1:    return first ? 32'd0 : (index[0] ? shaped_back1 : plain_back1);
      default: return first ? 32'd0 : (index[0] ? shaped_back2 : plain_back2);
    endcase
  endfunction

  logic [31:0] left_term;
  logic [31:0] right_term;

  // Delayed terms of a sum start from zero
  always_ff @(posedge clk_div2) begin
    if (summing) begin
      plain_past[0]  <= plain;
      shaped_past[0] <= shaped;
      plain_past[1]  <= first_sample ? 32'd0 : plain_past[0];
      shaped_past[1] <= first_sample ? 32'd0 : shaped_past[0];
    end
  end

  always_ff @(posedge clk_div2) begin
    left_term  <= basis_term(row, first_sample, plain, shaped,
                             plain_past[0], shaped_past[0], plain_past[1], shaped_past[1]);
    right_term <= with_lane ? lane_value
                        : basis_term(column, first_sample, plain, shaped,
                                     plain_past[0], shaped_past[0], plain_past[1], shaped_past[1]);
  end

  // ==========================================================================
  // Complex multiply-accumulate, conj(left) * right
  // ==========================================================================
  logic signed [31:0] product_ii;
  logic signed [31:0] product_qq;
  logic signed [31:0] product_iq;
  logic signed [31:0] product_qi;
  logic signed [32:0] term_re;
  logic signed [32:0] term_im;
  logic signed [43:0] sum_re;
  logic signed [43:0] sum_im;
  logic [MAC_DELAY-1:0] tag_valid;
  logic [MAC_DELAY-1:0] tag_first;
  logic [MAC_DELAY-1:0] tag_last;
  logic [5:0]           tag_index [MAC_DELAY];

  dpd_multiplier #(.A_WIDTH(16), .B_WIDTH(16), .SLICE(8)) u_mult_ii (
    .clk (clk_div2), .a (left_term[31:16]), .b (right_term[31:16]), .product (product_ii)
  );

  dpd_multiplier #(.A_WIDTH(16), .B_WIDTH(16), .SLICE(8)) u_mult_qq (
    .clk (clk_div2), .a (left_term[15:0]), .b (right_term[15:0]), .product (product_qq)
  );

  dpd_multiplier #(.A_WIDTH(16), .B_WIDTH(16), .SLICE(8)) u_mult_iq (
    .clk (clk_div2), .a (left_term[31:16]), .b (right_term[15:0]), .product (product_iq)
  );

  dpd_multiplier #(.A_WIDTH(16), .B_WIDTH(16), .SLICE(8)) u_mult_qi (
    .clk (clk_div2), .a (left_term[15:0]), .b (right_term[31:16]), .product (product_qi)
  );

  always_ff @(posedge clk_div2) begin
    term_re <= 33'(product_ii) + 33'(product_qq);
    term_im <= 33'(product_iq) - 33'(product_qi);
  end

  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n || stop) begin
      tag_valid <= '0;
      tag_first <= '0;
      tag_last  <= '0;
    end else begin
      tag_valid <= {tag_valid[MAC_DELAY-2:0], summing};
      tag_first <= {tag_first[MAC_DELAY-2:0], first_sample};
      tag_last  <= {tag_last[MAC_DELAY-2:0], last_sample_now};
    end
    tag_index[0] <= sum_index;
    for (int s = 1; s < MAC_DELAY; s++) begin
      tag_index[s] <= tag_index[s-1];
    end
  end

  always_ff @(posedge clk_div2) begin
    if (tag_valid[MAC_DELAY-1]) begin
      sum_re <= (tag_first[MAC_DELAY-1] ? 44'sd0 : sum_re) + 44'(term_re);
      sum_im <= (tag_first[MAC_DELAY-1] ? 44'sd0 : sum_im) + 44'(term_im);
    end
  end

  // ==========================================================================
  // Result writes
  // ==========================================================================
  logic               store_re;
  logic               store_im;
  logic [5:0]         store_index;
  logic signed [43:0] held_im;

  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      store_re  <= 1'b0;
      store_im  <= 1'b0;
      finishing <= 1'b0;
      done      <= 1'b0;
      energy_o  <= 44'd0;
    end else if (stop) begin
      // A stopped run gives no done, and sums already stored stay as they are.
      store_re  <= 1'b0;
      store_im  <= 1'b0;
      finishing <= 1'b0;
      done      <= 1'b0;
    end else begin
      store_re  <= tag_valid[MAC_DELAY-1] & tag_last[MAC_DELAY-1];
      store_im  <= store_re;
      finishing <= store_im & (store_index == 6'(LAST_SUM));
      done      <= finishing;
      if (store_re && store_index == 6'd0) begin
        energy_o <= sum_re;
      end
    end
    if (tag_valid[MAC_DELAY-1] && tag_last[MAC_DELAY-1]) begin
      store_index <= tag_index[MAC_DELAY-1];
    end

    // The next sum starts while the real part is written
    if (store_re) begin
      held_im <= sum_im;
    end
  end

  // ==========================================================================
  // Gram port and memory window
  // ==========================================================================
  typedef enum logic [1:0] {
    WINDOW_IDLE,
    WINDOW_ACCESS,
    WINDOW_READ,
    WINDOW_ACK
  } window_state_t;

  window_state_t window_state;
  logic          window_mine;
  logic          gram_read;
  logic          gram_pending;
  logic          sram_ce;
  logic          sram_we;
  logic [7:0]    sram_addr;
  logic [63:0]   sram_wdata;
  logic [63:0]   sram_rdata;
  logic          window_access;

  assign window_mine = mem_req & (mem_sel == 4'd8);

  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      gram_read    <= 1'b0;
      gram_pending <= 1'b0;
      gram_ack     <= 1'b0;
      gram_rdata   <= 64'd0;
    end else begin
      gram_read <= 1'b0;
      if (gram_req && !gram_ack && !gram_pending) begin
        gram_read    <= 1'b1;
        gram_pending <= 1'b1;
      end else if (gram_pending && !gram_read) begin
        gram_ack     <= 1'b1;
        gram_pending <= 1'b0;
        gram_rdata   <= sram_rdata;
      end else if (!gram_req) begin
        gram_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      window_state <= WINDOW_IDLE;
      mem_ack      <= 1'b0;
      mem_rdata    <= 64'd0;
    end else begin
      case (window_state)
        WINDOW_IDLE: begin
          if (window_mine) begin
            // An owned memory is left untouched but still acknowledged, so
            // the access can end with ERROR on the bus.
            if (engine_owns) begin
              mem_ack      <= 1'b1;
              window_state <= WINDOW_ACK;
            end else begin
              window_state <= WINDOW_ACCESS;
            end
          end
        end

        WINDOW_ACCESS: begin
          window_state <= WINDOW_READ;
        end

        WINDOW_READ: begin
          mem_ack      <= 1'b1;
          mem_rdata    <= mem_write ? 64'd0 : sram_rdata;
          window_state <= WINDOW_ACK;
        end

        default: begin
          if (!mem_req) begin
            mem_ack      <= 1'b0;
            mem_rdata    <= 64'd0;
            window_state <= WINDOW_IDLE;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Gram SRAM
  // ==========================================================================

  assign window_access = (window_state == WINDOW_ACCESS);

  always_comb begin
    sram_ce    = 1'b0;
    sram_we    = 1'b0;
    sram_addr  = gram_addr;
    sram_wdata = mem_wdata;
    if (store_re || store_im) begin
      sram_ce    = 1'b1;
      sram_we    = 1'b1;
      sram_addr  = {run_lane, store_index[4:0], store_im};
      sram_wdata = store_im ? 64'(held_im) : 64'(sum_re);
    end else if (gram_read) begin
      sram_ce = 1'b1;
    end else if (window_access) begin
      sram_ce   = 1'b1;
      sram_we   = mem_write;
      sram_addr = mem_addr;
    end
  end

  dpd_sram_256x64 u_gram (
    .clk   (clk_div2),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

endmodule
