// ----------------------------------------------------------------------------
// dpd_capture.sv : lane tap and observation capture into eight SRAMs
// ----------------------------------------------------------------------------
module dpd_capture (
  input  logic        clk_div2,
  input  logic        rst_div2_n,

  // Streams
  input  logic [31:0] tap_iq0,
  input  logic [31:0] tap_iq1,
  input  logic [31:0] tap_iq2,
  input  logic [31:0] tap_iq3,
  input  logic [31:0] obs_iq,

  // Control
  input  logic        start,
  input  logic        stop,
  input  logic [1:0]  lane,
  input  logic [2:0]  length,
  input  logic [9:0]  offset,
  output logic        done,
  output logic [43:0] energy_z,

  // Correlator read port
  input  logic        rd_en,
  input  logic [9:0]  rd_addr,
  output logic [63:0] rd_obs,
  output logic [63:0] rd_lane,

  // Memory window, sel 0 to 7
  input  logic        engine_owns,
  input  logic        mem_req,
  input  logic        mem_write,
  input  logic [3:0]  mem_sel,
  input  logic [7:0]  mem_addr,
  input  logic [63:0] mem_wdata,
  output logic        mem_ack,
  output logic [63:0] mem_rdata
);

  // ==========================================================================
  // Input registers
  // ==========================================================================
  logic [31:0] tap_sample;
  logic [31:0] obs_first;
  logic [31:0] obs_sample;

  // obs_sample trails obs_iq by two edges and tap_sample trails tap_iq by
  // one, which is the alignment of the specification with OFFSET applied
  // as the delay of the observation stream alone.
  always_ff @(posedge clk_div2) begin
    case (lane)
      2'd0:    tap_sample <= tap_iq0;
      2'd1:    tap_sample <= tap_iq1;
      2'd2:    tap_sample <= tap_iq2;
      default: tap_sample <= tap_iq3;
    endcase
    obs_first  <= obs_iq;
    obs_sample <= obs_first;
  end

  // ==========================================================================
  // Streams
  // ==========================================================================
  logic        lane_taking;
  logic        lane_active;
  logic [3:0]  lane_write_en;
  logic [7:0]  lane_write_addr;
  logic [63:0] lane_write_data;
  logic        obs_active;
  logic [3:0]  obs_write_en;
  logic [7:0]  obs_write_addr;
  logic [63:0] obs_write_data;

  dpd_capture_stream u_lane_stream (
    .clk_div2   (clk_div2),
    .rst_div2_n (rst_div2_n),
    .start      (start),
    .stop       (stop),
    .delay      (10'd0),
    .length     (length),
    .sample     (tap_sample),
    .taking     (lane_taking),
    .active     (lane_active),
    .write_en   (lane_write_en),
    .write_addr (lane_write_addr),
    .write_data (lane_write_data)
  );

  dpd_capture_stream u_obs_stream (
    .clk_div2   (clk_div2),
    .rst_div2_n (rst_div2_n),
    .start      (start),
    .stop       (stop),
    .delay      (offset),
    .length     (length),
    .sample     (obs_sample),
    /* verilator lint_off PINCONNECTEMPTY */
    .taking     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .active     (obs_active),
    .write_en   (obs_write_en),
    .write_addr (obs_write_addr),
    .write_data (obs_write_data)
  );

  // ==========================================================================
  // Lane energy
  // ==========================================================================
  logic signed [31:0] square_i;
  logic signed [31:0] square_q;
  logic        [31:0] square_sum;
  logic               square_valid;
  logic               sum_valid;

  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      square_i     <= 32'sd0;
      square_q     <= 32'sd0;
      square_sum   <= 32'd0;
      square_valid <= 1'b0;
      sum_valid    <= 1'b0;
      energy_z     <= 44'd0;
    end else begin
      square_i     <= $signed(tap_sample[31:16]) * $signed(tap_sample[31:16]);
      square_q     <= $signed(tap_sample[15:0]) * $signed(tap_sample[15:0]);
      square_valid <= lane_taking & ~stop;
      square_sum   <= $unsigned(square_i) + $unsigned(square_q);
      sum_valid    <= square_valid & ~stop;
      if (start) begin
        energy_z <= 44'd0;
      end else if (sum_valid) begin
        energy_z <= energy_z + {12'd0, square_sum};
      end
    end
  end

  // ==========================================================================
  // Completion
  // ==========================================================================
  logic capturing;

  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      capturing <= 1'b0;
      done      <= 1'b0;
    end else begin
      done <= 1'b0;
      if (stop) begin
        capturing <= 1'b0;
      end else if (start) begin
        capturing <= 1'b1;
      end else if (capturing && !lane_active && !obs_active && !square_valid && !sum_valid) begin
        capturing <= 1'b0;
        done      <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Memory window slave
  // ==========================================================================
  typedef enum logic [1:0] {
    WINDOW_IDLE,
    WINDOW_ACCESS,
    WINDOW_READ,
    WINDOW_ACK
  } window_state_t;

  window_state_t window_state;
  logic          window_mine;
  logic [3:0]    window_obs_en;
  logic [3:0]    window_lane_en;
  logic [63:0]   window_rdata;

  assign window_mine = mem_req & ~mem_sel[3];

  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      window_state   <= WINDOW_IDLE;
      window_obs_en  <= 4'd0;
      window_lane_en <= 4'd0;
      mem_ack        <= 1'b0;
      mem_rdata      <= 64'd0;
    end else begin
      window_obs_en  <= 4'd0;
      window_lane_en <= 4'd0;
      case (window_state)
        WINDOW_IDLE: begin
          if (window_mine) begin
            // A memory the engine owns is left untouched; the slave still
            // acknowledges so the handshake can end with ERROR.
            if (engine_owns) begin
              mem_ack      <= 1'b1;
              window_state <= WINDOW_ACK;
            end else begin
              window_obs_en  <= mem_sel[2] ? 4'd0 : 4'b0001 << mem_sel[1:0];
              window_lane_en <= mem_sel[2] ? 4'b0001 << mem_sel[1:0] : 4'd0;
              window_state   <= WINDOW_ACCESS;
            end
          end
        end

        WINDOW_ACCESS: begin
          window_state <= WINDOW_READ;
        end

        WINDOW_READ: begin
          mem_ack      <= 1'b1;
          mem_rdata    <= mem_write ? 64'd0 : window_rdata;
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
  // SRAM ports
  // ==========================================================================
  logic [3:0]  obs_ce;
  logic [3:0]  obs_we;
  logic [7:0]  obs_addr;
  logic [63:0] obs_wdata;
  logic [63:0] obs_rdata [4];
  logic [3:0]  lane_ce;
  logic [3:0]  lane_we;
  logic [7:0]  lane_addr;
  logic [63:0] lane_wdata;
  logic [63:0] lane_rdata [4];
  logic [3:0]  read_en;
  logic        window_busy;

  // Ownership keeps the three users apart; the mux order only settles ties.
  assign read_en     = rd_en ? 4'b0001 << rd_addr[9:8] : 4'd0;
  assign window_busy = (window_state == WINDOW_ACCESS);

  assign obs_ce    = read_en | obs_write_en | window_obs_en;
  assign obs_we    = rd_en ? 4'd0 : obs_write_en | (mem_write ? window_obs_en : 4'd0);
  assign obs_addr  = rd_en ? rd_addr[7:0] : window_busy ? mem_addr : obs_write_addr;
  assign obs_wdata = window_busy ? mem_wdata : obs_write_data;

  assign lane_ce    = read_en | lane_write_en | window_lane_en;
  assign lane_we    = rd_en ? 4'd0 : lane_write_en | (mem_write ? window_lane_en : 4'd0);
  assign lane_addr  = rd_en ? rd_addr[7:0] : window_busy ? mem_addr : lane_write_addr;
  assign lane_wdata = window_busy ? mem_wdata : lane_write_data;

  dpd_sram_256x64 u_cap_obs0 (.clk(clk_div2), .ce(obs_ce[0]), .we(obs_we[0]), .addr(obs_addr), .wdata(obs_wdata), .rdata(obs_rdata[0]));
  dpd_sram_256x64 u_cap_obs1 (.clk(clk_div2), .ce(obs_ce[1]), .we(obs_we[1]), .addr(obs_addr), .wdata(obs_wdata), .rdata(obs_rdata[1]));
  dpd_sram_256x64 u_cap_obs2 (.clk(clk_div2), .ce(obs_ce[2]), .we(obs_we[2]), .addr(obs_addr), .wdata(obs_wdata), .rdata(obs_rdata[2]));
  dpd_sram_256x64 u_cap_obs3 (.clk(clk_div2), .ce(obs_ce[3]), .we(obs_we[3]), .addr(obs_addr), .wdata(obs_wdata), .rdata(obs_rdata[3]));

  dpd_sram_256x64 u_cap_lane0 (.clk(clk_div2), .ce(lane_ce[0]), .we(lane_we[0]), .addr(lane_addr), .wdata(lane_wdata), .rdata(lane_rdata[0]));
  dpd_sram_256x64 u_cap_lane1 (.clk(clk_div2), .ce(lane_ce[1]), .we(lane_we[1]), .addr(lane_addr), .wdata(lane_wdata), .rdata(lane_rdata[1]));
  dpd_sram_256x64 u_cap_lane2 (.clk(clk_div2), .ce(lane_ce[2]), .we(lane_we[2]), .addr(lane_addr), .wdata(lane_wdata), .rdata(lane_rdata[2]));
  dpd_sram_256x64 u_cap_lane3 (.clk(clk_div2), .ce(lane_ce[3]), .we(lane_we[3]), .addr(lane_addr), .wdata(lane_wdata), .rdata(lane_rdata[3]));

  // ==========================================================================
  // Read data
  // ==========================================================================
  logic [1:0] read_sram;

  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      read_sram <= 2'd0;
    end else if (rd_en) begin
      read_sram <= rd_addr[9:8];
    end
  end

  assign rd_obs       = obs_rdata[read_sram];
  assign rd_lane      = lane_rdata[read_sram];
  assign window_rdata = mem_sel[2] ? lane_rdata[mem_sel[1:0]] : obs_rdata[mem_sel[1:0]];

endmodule
