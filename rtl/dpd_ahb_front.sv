// ----------------------------------------------------------------------------
// dpd_ahb_front.sv : AHB-Lite front end and hclk handshake end
// ----------------------------------------------------------------------------
module dpd_ahb_front
  import dpd_pkg::*;
(
  input  logic        hclk_root,
  input  logic        hresetn,
  input  logic        rst_hclk_engine_n,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  // Handshake to clk_div2
  output logic        request,
  output logic        request_write,
  output logic [13:0] request_address,
  output logic [31:0] request_wdata,

  // Levels from clk_div2
  input  logic        acknowledge,
  input  logic        response_error,
  input  logic [31:0] response_rdata,
  input  logic        handshake_ready,
  input  logic        engine_ready,
  input  logic        interrupt
);

  // ==========================================================================
  // Transfer state
  // ==========================================================================
  typedef enum logic [1:0] {
    READY,
    ERROR_FIRST,
    START,
    WAIT
  } front_state_t;

  front_state_t state;
  logic         data_write;
  logic [13:0]  data_address;

  // ==========================================================================
  // Synchronisers
  // ==========================================================================
  logic acknowledge_sync;
  logic ready_sync;
  logic engine_ready_sync;

  // The acknowledge and ready synchronisers have no reset, so the handshake
  // end acts only on levels really sampled from clk_div2.
  dpd_sync u_acknowledge_sync (
    .clk   (hclk_root),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  dpd_sync u_ready_sync (
    .clk   (hclk_root),
    .rst_n (1'b1),
    .d     (handshake_ready),
    .q     (ready_sync)
  );

  dpd_sync #(
    .RESET (1'b1)
  ) u_engine_ready_sync (
    .clk   (hclk_root),
    .rst_n (hresetn),
    .d     (engine_ready),
    .q     (engine_ready_sync)
  );

  dpd_sync #(
    .RESET (1'b1)
  ) u_irq_sync (
    .clk   (hclk_root),
    .rst_n (hresetn),
    .d     (interrupt),
    .q     (ahb_irq)
  );

  // ==========================================================================
  // Handshake end
  // ==========================================================================
  logic handshake_rst_n;
  logic link;
  logic link_ready;
  logic handshake_free;
  logic start;

  assign handshake_rst_n = hresetn && rst_hclk_engine_n;

  // After its own reset the handshake end trusts the ready level only once it
  // has sampled it low, because a high level still in the synchroniser can
  // predate the reset of the clk_div2 end.
  always_ff @(posedge hclk_root) begin
    if (!handshake_rst_n) begin
      link <= 1'b0;
    end else if (!ready_sync) begin
      link <= 1'b1;
    end
  end

  assign link_ready     = link && ready_sync;
  assign handshake_free = !request && !acknowledge_sync;

  // The request is never withdrawn before its acknowledge, except by a reset.
  // A transfer that gives up on it leaves it to be answered and dropped.
  always_ff @(posedge hclk_root) begin
    if (!handshake_rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // Held from the request until the acknowledge has fallen again
  always_ff @(posedge hclk_root) begin
    if (start) begin
      request_write   <= data_write;
      request_address <= data_address;
      request_wdata   <= ahb_hwdata;
    end
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================
  localparam logic [31:0] ID_VALUE = {16'h4450, 8'h03, 8'(BRANCHES)};

  logic address_valid;
  logic word_access;
  logic local_id;
  logic local_status;
  logic engine_register;
  logic engine_memory;
  logic [31:0] local_rdata;

  // NONSEQ and SEQ are served alike, IDLE and BUSY are not transfers
  logic unused_htrans;
  assign unused_htrans = ahb_htrans[0];

  assign address_valid   = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign word_access     = ahb_hsize == 3'b010 && ahb_haddr[1:0] == 2'b00;
  assign local_id        = ahb_haddr[15:2] == 14'd0;
  assign local_status    = ahb_haddr[15:2] == 14'd1;
  assign engine_register = ahb_haddr[15:7] == 9'd0 && ahb_haddr[6:3] != 4'd0;
  assign engine_memory   = ahb_haddr[15] && ahb_haddr[14:11] <= 4'd9;

  always_comb begin
    if (local_id) begin
      local_rdata = ID_VALUE;
    end else begin
      local_rdata = {30'd0, link_ready, engine_ready_sync};
    end
  end

  // ==========================================================================
  // Transfer sequence
  // ==========================================================================
  assign start = state == START && link_ready && handshake_free;

  always_ff @(posedge hclk_root) begin
    if (!hresetn) begin
      state         <= READY;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= 32'd0;
      data_write    <= 1'b0;
      data_address  <= 14'd0;
    end else begin
      case (state)
        READY, ERROR_FIRST: begin
          ahb_hrdata <= 32'd0;
          if (state == ERROR_FIRST) begin
            state         <= READY;
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b1;
          end else if (!address_valid) begin
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
          end else if (!word_access || !(local_id || local_status || engine_register || engine_memory)) begin
            state         <= ERROR_FIRST;
            ahb_hreadyout <= 1'b0;
            ahb_hresp     <= 1'b1;
          end else if (local_id || local_status) begin
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
            if (!ahb_hwrite) begin
              ahb_hrdata <= local_rdata;
            end
          end else if (!link_ready) begin
            state         <= ERROR_FIRST;
            ahb_hreadyout <= 1'b0;
            ahb_hresp     <= 1'b1;
          end else begin
            state         <= START;
            ahb_hreadyout <= 1'b0;
            ahb_hresp     <= 1'b0;
            data_write    <= ahb_hwrite;
            data_address  <= ahb_haddr[15:2];
          end
        end

        START: begin
          if (!link_ready) begin
            state     <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (handshake_free) begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (acknowledge_sync && request) begin
            if (response_error) begin
              state     <= ERROR_FIRST;
              ahb_hresp <= 1'b1;
            end else begin
              state         <= READY;
              ahb_hreadyout <= 1'b1;
              if (!data_write) begin
                ahb_hrdata <= response_rdata;
              end
            end
          end else if (!link_ready) begin
            state     <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end
        end

        default: begin
          state <= READY;
        end
      endcase
    end
  end

endmodule
