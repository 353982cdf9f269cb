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
  logic        stop = 1'b0;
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

  // ==========================================================================
  // Stopped runs
  // ==========================================================================
  // Gram writes are counted at the SRAM edge. A write is allowed at the edge
  // that samples stop, because it was issued before it, and none after.
  localparam logic [63:0] FILL = 64'h3c3c_3c3c_c3c3_c3c3;

  logic watching;
  logic stopped;
  logic written [64];
  int   late_writes;
  int   stray_done;
  int   stray_reads;

  always @(posedge clk_div2) begin
    if (watching) begin
      if (dut.sram_ce && dut.sram_we) begin
        if (stopped) begin
          late_writes <= late_writes + 1;
        end else begin
          written[dut.sram_addr[5:0]] <= 1'b1;
        end
      end
      if (stopped && done) begin
        stray_done <= stray_done + 1;
      end
      if (stopped && rd_en) begin
        stray_reads <= stray_reads + 1;
      end
      if (stop) begin
        stopped <= 1'b1;
      end
    end
  end

  task automatic start_run(input logic [1:0] run_lane);
    @(posedge clk_div2);
    lane     <= run_lane;
    length   <= vectors[0][6:4];
    obs_gain <= vectors[0][31:16];
    start    <= 1'b1;
    @(posedge clk_div2);
    start    <= 1'b0;
  endtask

  // Driven between edges, where a blocking assignment cannot race the clock
  task automatic pulse_stop();
    stop = 1'b1;
    @(posedge clk_div2);
    #0.1;
    stop = 1'b0;
    if (!stopped) begin
      $display("FAIL stop not seen");
      errors++;
    end
  endtask

  task automatic fill_region(input logic [1:0] run_lane);
    logic [63:0] result;
    engine_owns <= 1'b0;
    for (int w = 0; w < 2 * SUMS; w++) begin
      window(1'b1, {run_lane, 6'(w)}, FILL ^ 64'(w), result);
      if (result !== 64'd0) begin
        $display("FAIL window write returned %h", result);
        errors++;
      end
    end
    engine_owns <= 1'b1;
  endtask

  // Stops a run of the loaded case at the point that mode names
  task automatic stopped_run(input int k, input logic [1:0] run_lane, input int mode);
    logic [63:0] data;
    int          stores;
    string       label;
    fill_region(run_lane);
    for (int w = 0; w < 64; w++) begin
      written[w] = 1'b0;
    end
    watching    = 1'b1;
    stopped     = 1'b0;
    late_writes = 0;
    stray_done  = 0;
    stray_reads = 0;
    start_run(run_lane);
    case (mode)
      // In the basis fill, before any sum
      0: begin
        label = "stop before the first sum";
        repeat (5) @(posedge clk_div2);
        #0.1;
      end
      // As the real part of sum 2 is written
      1: begin
        label = "stop at a real-part write";
        stores = 0;
        while (stores < 3) begin
          @(posedge clk_div2);
          #0.1;
          stores += int'(dut.store_re);
        end
      end
      // In the middle of a with_lane sum
      2: begin
        label = "stop in a with_lane sum";
        do begin
          @(posedge clk_div2);
          #0.1;
        end while (!dut.with_lane || dut.sum_sample < 11'd100);
      end
      // As the last sum completes, which must suppress done
      default: begin
        label = "stop as the run finishes";
        do begin
          @(posedge clk_div2);
          #0.1;
        end while (!dut.finishing);
      end
    endcase
    pulse_stop();
    repeat (200) @(posedge clk_div2);
    watching = 1'b0;
    if (late_writes != 0 || stray_done != 0 || stray_reads != 0) begin
      $display("FAIL case %0d %s: %0d writes, %0d done and %0d reads after the stop",
               k, label, late_writes, stray_done, stray_reads);
      errors++;
    end
    for (int w = 0; w < 2 * SUMS; w++) begin
      gram_read({run_lane, 6'(w)}, data);
      checked++;
      if (data !== (written[w] ? vectors[2049 + w] : (FILL ^ 64'(w)))) begin
        $display("FAIL case %0d %s word %0d: %h, %s", k, label, w, data,
                 written[w] ? "expected the sum" : "expected the earlier contents");
        errors++;
      end
    end
    stores = 0;
    for (int w = 0; w < 2 * SUMS; w++) begin
      stores += int'(written[w]);
    end
    $display("case %0d: %s, %0d of %0d words written", k, label, stores, 2 * SUMS);
  endtask

  initial begin
    string       name;
    logic [63:0] data;
    logic [63:0] result;
    logic [1:0]  case_lane;
    int          cycles;

    watching = 1'b0;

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

    // A stop while idle changes nothing
    watching    = 1'b1;
    stopped     = 1'b0;
    late_writes = 0;
    stray_done  = 0;
    stray_reads = 0;
    @(posedge clk_div2);
    #0.1;
    pulse_stop();
    repeat (50) @(posedge clk_div2);
    watching = 1'b0;
    if (late_writes != 0 || stray_done != 0 || stray_reads != 0) begin
      $display("FAIL stop while idle: %0d writes, %0d done, %0d reads", late_writes, stray_done, stray_reads);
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

      // A stopped run first, then the full run must still match
      stopped_run(k, case_lane, k);
      start_run(case_lane);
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

  // A hung handshake must fail, not stall
  initial begin
    #2ms;
    $error("tb_dpd_correlator FAILED: time limit");
    $finish;
  end

endmodule
