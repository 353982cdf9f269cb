// ----------------------------------------------------------------------------
// tb_dpd_correlator.sv : correlator against model vectors
// ----------------------------------------------------------------------------

module tb_dpd_correlator;
  import dpd_pkg::*;

  localparam int CASES = 4;
  localparam int WORDS = 2114;

  // ==========================================================================
  // Clock, reset and device
  // ==========================================================================
  logic        clk_div2;
  logic        rst_div2_n = 1'b0;
  logic        start = 1'b0;
  logic [1:0]  lane = 2'd0;
  logic [2:0]  length = 3'd0;
  logic [15:0] obs_gain = 16'd0;
  logic        done;
  logic [43:0] energy_o;
  logic        rd_en;
  logic [9:0]  rd_addr;
  logic [63:0] rd_obs;
  logic [63:0] rd_lane;
  logic        gram_req = 1'b0;
  logic [7:0]  gram_addr = 8'd0;
  logic        gram_ack;
  logic [63:0] gram_rdata;
  logic        engine_owns = 1'b0;
  logic        mem_req = 1'b0;
  logic        mem_write = 1'b0;
  logic [3:0]  mem_sel = 4'd0;
  logic [7:0]  mem_addr = 8'd0;
  logic [63:0] mem_wdata = 64'd0;
  logic        mem_ack;
  logic [63:0] mem_rdata;

  initial begin
    clk_div2 = 1'b0;
    forever #0.9042 clk_div2 = ~clk_div2;
  end

  dpd_correlator dut (.*);

  // ==========================================================================
  // Capture memories
  // ==========================================================================
  logic [63:0] vectors [WORDS];
  logic [63:0] obs_memory [1024];
  logic [63:0] lane_memory [1024];

  always_ff @(posedge clk_div2) begin
    if (rd_en) begin
      rd_obs  <= obs_memory[rd_addr];
      rd_lane <= lane_memory[rd_addr];
    end
  end

  // ==========================================================================
  // Ports
  // ==========================================================================
  task automatic gram_read(input logic [7:0] address, output logic [63:0] data);
    @(posedge clk_div2);
    gram_addr <= address;
    gram_req  <= 1'b1;
    do @(posedge clk_div2); while (!gram_ack);
    data = gram_rdata;
    gram_req <= 1'b0;
    do @(posedge clk_div2); while (gram_ack);
  endtask

  task automatic window(input logic write, input logic [7:0] address,
                        input logic [63:0] data, output logic [63:0] result);
    @(posedge clk_div2);
    mem_sel   <= 4'd8;
    mem_write <= write;
    mem_addr  <= address;
    mem_wdata <= data;
    mem_req   <= 1'b1;
    do @(posedge clk_div2); while (!mem_ack);
    result = mem_rdata;
    mem_req <= 1'b0;
    do @(posedge clk_div2); while (mem_ack);
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  // A missing or short file must fail, never leave zeros that could pass
  localparam logic [63:0] SENTINEL = 64'hdead_beef_dead_beef;

  function automatic bit load_vectors(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      $display("FAIL cannot open %s", name);
      return 1'b0;
    end
    $fclose(handle);
    for (int w = 0; w < WORDS; w++) begin
      vectors[w] = SENTINEL;
    end
    $readmemh(name, vectors);
    if (vectors[WORDS-1] === SENTINEL) begin
      $display("FAIL %s is shorter than %0d words", name, WORDS);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  int errors = 0;
  int checked = 0;

  initial begin
    string       name;
    logic [63:0] data;
    logic [63:0] result;
    logic [1:0]  case_lane;
    int          cycles;

    repeat (4) @(posedge clk_div2);
    rst_div2_n <= 1'b1;
    repeat (2) @(posedge clk_div2);

    // Window write and read back, then the same with the engine owning it
    window(1'b1, 8'd255, 64'h0123_4567_89ab_cdef, result);
    window(1'b0, 8'd255, 64'd0, result);
    if (result !== 64'h0123_4567_89ab_cdef) begin
      $display("FAIL window read back %h", result);
      errors++;
    end
    engine_owns <= 1'b1;
    window(1'b1, 8'd255, 64'd0, result);
    window(1'b0, 8'd255, 64'd0, result);
    if (result !== 64'd0) begin
      $display("FAIL owned window returned %h", result);
      errors++;
    end

    for (int k = 0; k < CASES; k++) begin
      name = $sformatf("tests/cases/correlator_%0d.hex", k);
      if (!load_vectors(name)) begin
        errors++;
        break;
      end
      for (int w = 0; w < 1024; w++) begin
        obs_memory[w]  = vectors[1 + w];
        lane_memory[w] = vectors[1025 + w];
      end
      case_lane = vectors[0][1:0];

      @(posedge clk_div2);
      lane     <= case_lane;
      length   <= vectors[0][6:4];
      obs_gain <= vectors[0][31:16];
      start    <= 1'b1;
      @(posedge clk_div2);
      start    <= 1'b0;
      cycles = 0;
      do begin
        @(posedge clk_div2);
        cycles++;
      end while (!done && cycles < SUMS * 2048 + 1000);
      if (!done) begin
        $display("FAIL case %0d: no done after %0d cycles", k, cycles);
        errors++;
      end
      $display("case %0d: done after %0d cycles", k, cycles);

      if (energy_o !== vectors[2113][43:0]) begin
        $display("FAIL case %0d energy_o %h, expected %h", k, energy_o, vectors[2113][43:0]);
        errors++;
      end
      for (int w = 0; w < 2 * SUMS; w++) begin
        gram_read({case_lane, 6'(w)}, data);
        checked++;
        if (data !== vectors[2049 + w]) begin
          $display("FAIL case %0d word %0d: %h, expected %h", k, w, data, vectors[2049 + w]);
          errors++;
        end
      end
    end

    // Window read of the last case's first sum
    engine_owns <= 1'b0;
    window(1'b0, {case_lane, 6'd0}, 64'd0, result);
    if (result !== vectors[2049]) begin
      $display("FAIL window read of sum 0: %h", result);
      errors++;
    end

    $display("%0d Gram words checked, %0d errors", checked, errors);
    if (errors != 0) begin
      $error("tb_dpd_correlator FAILED");
    end else begin
      $display("tb_dpd_correlator PASSED");
    end
    $finish;
  end

endmodule
