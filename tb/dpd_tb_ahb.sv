// ----------------------------------------------------------------------------
// dpd_tb_ahb.sv : AHB-Lite master with bus reset and foreign slave
// ----------------------------------------------------------------------------
module dpd_tb_ahb
  import dpd_tb_pkg::*;
(
  input  logic        hclk,
  output logic        hresetn,
  output logic        ahb_hsel,
  output logic [15:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [2:0]  ahb_hburst,
  output logic [3:0]  ahb_hprot,
  output logic [31:0] ahb_hwdata,
  output logic        ahb_hready,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp
);

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Codes
  // ==========================================================================
  localparam logic [1:0] IDLE       = 2'b00;
  localparam logic [1:0] BUSY       = 2'b01;
  localparam logic [1:0] NONSEQ     = 2'b10;
  localparam logic [1:0] SEQ        = 2'b11;
  localparam logic [2:0] WORD       = 3'b010;

  localparam int RESP_OKAY          = 0;
  localparam int RESP_ERROR         = 1;
  localparam int RESP_HUNG          = 2;
  localparam int RESP_ABORT         = 3;

  localparam int HANG_CYCLES        = 4000;

  // ==========================================================================
  // Bus
  // ==========================================================================
  logic foreign;
  logic foreign_ready;
  int   protocol_errors;
  int   transfers;
  int   longest_wait;

  assign ahb_hready = foreign ? foreign_ready : ahb_hreadyout;

  initial begin
    hresetn         = 0;
    foreign         = 0;
    foreign_ready   = 1;
    protocol_errors = 0;
    transfers       = 0;
    longest_wait    = 0;
    bus_idle();
  end

  function automatic void bus_idle();
    ahb_hsel   = 0;
    ahb_haddr  = 0;
    ahb_htrans = IDLE;
    ahb_hwrite = 0;
    ahb_hsize  = WORD;
    ahb_hburst = 0;
    ahb_hprot  = 4'b0011;
    ahb_hwdata = 0;
  endfunction

  function automatic void protocol(string message);
    protocol_errors++;
    fail($sformatf("AHB protocol: %s", message));
  endfunction

  // ==========================================================================
  // Slave outputs in bus reset: ready and OKAY from the first edge of the reset
  // ==========================================================================
  int reset_edges;
  int reset_checks;

  initial begin
    reset_edges  = 0;
    reset_checks = 0;
  end

  always @(negedge hclk) begin
    if (hresetn) begin
      reset_edges = 0;
    end else begin
      if (reset_edges > 0) begin
        reset_checks++;
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          protocol($sformatf("ahb_hreadyout %b and ahb_hresp %b in the bus reset, expected 1 and 0", ahb_hreadyout,
                             ahb_hresp));
      end
      reset_edges++;
    end
  end

  // ==========================================================================
  // Data phase: sampled mid-cycle, before the edge that ends it
  // ==========================================================================
  task automatic data_phase(input logic [31:0] wdata, input int abort_after,
                            output logic [31:0] rdata, output int resp, output int waits);
    bit first_error;
    first_error = 0;
    waits       = 0;
    rdata       = 'x;
    forever begin
      if (waits == 0) begin
        ahb_hsel   = 0;
        ahb_htrans = IDLE;
        ahb_hwdata = wdata;
      end
      if (abort_after >= 0 && waits == abort_after)
        hresetn = 0;
      if (!hresetn) begin
        bus_idle();
        resp = RESP_ABORT;
        break;
      end
      if (ahb_hreadyout) begin
        rdata = ahb_hrdata;
        if (ahb_hresp) begin
          if (!first_error)
            protocol("ERROR response without its first cycle");
          resp = RESP_ERROR;
        end else begin
          if (first_error)
            protocol("first ERROR cycle not followed by ERROR");
          resp = RESP_OKAY;
        end
        @(negedge hclk);
        break;
      end
      if (ahb_hresp)
        first_error = 1;
      else if (first_error)
        protocol("ERROR withdrawn before the transfer ended");
      waits++;
      if (waits > HANG_CYCLES) begin
        resp = RESP_HUNG;
        fail($sformatf("AHB transfer hung: ahb_hreadyout low for %0d hclk cycles", waits));
        break;
      end
      @(negedge hclk);
    end
    if (waits > longest_wait)
      longest_wait = waits;
    transfers++;
  endtask

  // ==========================================================================
  // Single transfer, served by one process for every caller
  // release_reset raises hresetn with the address phase, abort_after drops it
  // that many cycles into the data phase
  // ==========================================================================
  logic [15:0] request_addr;
  bit          request_write;
  logic [31:0] request_wdata;
  logic [2:0]  request_size;
  logic [1:0]  request_trans;
  bit          request_release;
  int          request_abort;
  int          request_foreign;
  bit          request_pending;
  logic [31:0] answer_rdata;
  int          answer_resp;
  int          answer_waits;

  initial begin
    request_pending = 0;
    request_foreign = -1;
    forever begin
      wait (request_pending);
      serve();
      request_pending = 0;
    end
  end

  task automatic serve();
    if (request_foreign >= 0) begin
      serve_behind_foreign();
      return;
    end
    @(negedge hclk);
    if (request_release)
      hresetn = 1;
    if (!hresetn) begin
      answer_resp  = RESP_ABORT;
      answer_waits = 0;
      answer_rdata = 'x;
      return;
    end
    if (!ahb_hready)
      protocol("address phase started while the bus was not ready");
    ahb_hsel   = 1;
    ahb_haddr  = request_addr;
    ahb_htrans = request_trans;
    ahb_hwrite = request_write;
    ahb_hsize  = request_size;
    ahb_hburst = 3'b000;
    @(negedge hclk);
    data_phase(request_wdata, request_abort, answer_rdata, answer_resp, answer_waits);
  endtask

  task automatic transfer(input logic [15:0] addr, input bit write, input logic [31:0] wdata,
                          input logic [2:0] size, input logic [1:0] trans,
                          input bit release_reset, input int abort_after,
                          output logic [31:0] rdata, output int resp, output int waits);
    request_addr    = addr;
    request_write   = write;
    request_wdata   = wdata;
    request_size    = size;
    request_trans   = trans;
    request_release = release_reset;
    request_abort   = abort_after;
    request_foreign = -1;
    request_pending = 1;
    wait (!request_pending);
    rdata = answer_rdata;
    resp  = answer_resp;
    waits = answer_waits;
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] wdata, output int resp);
    logic [31:0] rdata;
    int          waits;
    transfer(addr, 1, wdata, WORD, NONSEQ, 0, -1, rdata, resp, waits);
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] rdata, output int resp);
    int waits;
    transfer(addr, 0, 0, WORD, NONSEQ, 0, -1, rdata, resp, waits);
  endtask

  // ==========================================================================
  // Two transfers back to back: the second address phase overlaps the first data phase
  // ==========================================================================
  task automatic transfer_pair(input logic [15:0] addr_a, input bit write_a, input logic [31:0] wdata_a,
                               input logic [15:0] addr_b, input bit write_b, input logic [31:0] wdata_b,
                               output logic [31:0] rdata_a, output int resp_a,
                               output logic [31:0] rdata_b, output int resp_b);
    int waits;
    bit first_error;
    @(negedge hclk);
    ahb_hsel   = 1;
    ahb_haddr  = addr_a;
    ahb_htrans = NONSEQ;
    ahb_hwrite = write_a;
    ahb_hsize  = WORD;
    @(negedge hclk);
    ahb_haddr   = addr_b;
    ahb_hwrite  = write_b;
    ahb_hwdata  = wdata_a;
    waits       = 0;
    first_error = 0;
    resp_a      = RESP_HUNG;
    forever begin
      if (ahb_hreadyout) begin
        rdata_a = ahb_hrdata;
        resp_a  = ahb_hresp ? RESP_ERROR : RESP_OKAY;
        if (ahb_hresp && !first_error)
          protocol("ERROR response without its first cycle");
        break;
      end
      if (ahb_hresp)
        first_error = 1;
      waits++;
      if (waits > HANG_CYCLES) begin
        fail("AHB transfer hung in a back-to-back pair");
        break;
      end
      @(negedge hclk);
    end
    // the edge that ends the first data phase takes the second address
    @(negedge hclk);
    data_phase(wdata_b, -1, rdata_b, resp_b, waits);
  endtask

  // ==========================================================================
  // A transfer to another slave holds ahb_hready low while ours waits in its address phase
  // ==========================================================================
  // The foreign transfer runs in the serving process too, because the simulator may not
  // update ahb_hready in time when another module's process drives foreign_ready.
  task automatic behind_foreign(input int foreign_waits, input logic [15:0] addr, input bit is_write,
                                input logic [31:0] wdata, output logic [31:0] rdata, output int resp);
    request_addr    = addr;
    request_write   = is_write;
    request_wdata   = wdata;
    request_size    = WORD;
    request_trans   = NONSEQ;
    request_release = 0;
    request_abort   = -1;
    request_foreign = foreign_waits;
    request_pending = 1;
    wait (!request_pending);
    rdata = answer_rdata;
    resp  = answer_resp;
  endtask

  task automatic serve_behind_foreign();
    @(negedge hclk);
    ahb_hsel   = 0;
    ahb_haddr  = 16'hFFF0;
    ahb_htrans = NONSEQ;
    ahb_hwrite = 0;
    ahb_hsize  = WORD;
    @(negedge hclk);
    foreign       = 1;
    foreign_ready = 0;
    ahb_hsel      = 1;
    ahb_haddr     = request_addr;
    ahb_htrans    = NONSEQ;
    ahb_hwrite    = request_write;
    for (int k = 0; k < request_foreign; k++)
      @(negedge hclk);
    foreign_ready = 1;
    @(negedge hclk);
    foreign = 0;
    data_phase(request_wdata, -1, answer_rdata, answer_resp, answer_waits);
  endtask

  // ==========================================================================
  // Bus reset, asserted and released on a falling hclk edge
  // ==========================================================================
  task automatic bus_reset(input int cycles);
    @(negedge hclk);
    hresetn = 0;
    bus_idle();
    repeat (cycles) @(negedge hclk);
    hresetn = 1;
  endtask

  task automatic bus_reset_assert();
    @(negedge hclk);
    hresetn = 0;
    bus_idle();
  endtask

  task automatic bus_reset_release();
    @(negedge hclk);
    hresetn = 1;
  endtask

endmodule
