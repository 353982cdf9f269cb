// ----------------------------------------------------------------------------
// tb_dpd_solver.sv : solver against model vectors, Gram via the correlator
// ----------------------------------------------------------------------------
/* verilator lint_off UNUSEDSIGNAL */
module tb_dpd_solver;
  import dpd_pkg::*;

  localparam int CASES = 13;
  localparam int WORDS = 75;
  localparam logic [63:0] UNTOUCHED = 64'h5a5a_0f0f_a5a5_f0f0;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic clk_div2;
  logic clk_div4;

  initial begin
    clk_div2 = 1'b0;
    forever #0.9042 clk_div2 = ~clk_div2;
  end

  initial begin
    clk_div4 = 1'b0;
    forever #1.8084 clk_div4 = ~clk_div4;
  end

  // ==========================================================================
  // Devices
  // ==========================================================================
  logic        rst_n = 1'b0;
  logic        solve_req = 1'b0;
  logic        solve_abort = 1'b0;
  logic [1:0]  solve_lane = 2'd0;
  logic [3:0]  solve_entry = 4'd0;
  logic [3:0]  solve_new_entry = 4'd0;
  logic [3:0]  solve_iterations = 4'd0;
  logic [31:0] solve_res_floor = 32'd0;
  logic [31:0] solve_curv_floor = 32'd0;
  logic [15:0] solve_step_bound = 16'd0;
  logic        solve_ack;
  logic        solve_skip_step;
  logic        solve_early_stop;
  logic [3:0]  solve_iterations_run;
  logic        gram_req;
  logic [7:0]  gram_addr;
  logic        gram_ack;
  logic [63:0] gram_rdata;
  logic        hist_req = 1'b0;
  logic        hist_write = 1'b0;
  logic [7:0]  hist_addr = 8'd0;
  logic [63:0] hist_wdata = 64'd0;
  logic        hist_ack;
  logic [63:0] hist_rdata;
  logic        engine_owns = 1'b0;
  logic        mem_req = 1'b0;
  logic        mem_write = 1'b0;
  logic [3:0]  mem_sel = 4'd0;
  logic [7:0]  mem_addr = 8'd0;
  logic [63:0] mem_wdata = 64'd0;
  logic        solver_mem_ack;
  logic [63:0] solver_mem_rdata;
  logic        corr_mem_ack;
  logic [63:0] corr_mem_rdata;
  logic        corr_done;
  logic [43:0] corr_energy_o;
  logic        corr_rd_en;
  logic [9:0]  corr_rd_addr;

  dpd_solver dut (
    .clk_div4             (clk_div4),
    .rst_div4_n           (rst_n),
    .solve_req            (solve_req),
    .solve_abort          (solve_abort),
    .solve_lane           (solve_lane),
    .solve_entry          (solve_entry),
    .solve_new_entry      (solve_new_entry),
    .solve_iterations     (solve_iterations),
    .solve_res_floor      (solve_res_floor),
    .solve_curv_floor     (solve_curv_floor),
    .solve_step_bound     (solve_step_bound),
    .solve_ack            (solve_ack),
    .solve_skip_step      (solve_skip_step),
    .solve_early_stop     (solve_early_stop),
    .solve_iterations_run (solve_iterations_run),
    .gram_req             (gram_req),
    .gram_addr            (gram_addr),
    .gram_ack             (gram_ack),
    .gram_rdata           (gram_rdata),
    .hist_req             (hist_req),
    .hist_write           (hist_write),
    .hist_addr            (hist_addr),
    .hist_wdata           (hist_wdata),
    .hist_ack             (hist_ack),
    .hist_rdata           (hist_rdata),
    .engine_owns          (engine_owns),
    .mem_req              (mem_req),
    .mem_write            (mem_write),
    .mem_sel              (mem_sel),
    .mem_addr             (mem_addr),
    .mem_wdata            (mem_wdata),
    .mem_ack              (solver_mem_ack),
    .mem_rdata            (solver_mem_rdata)
  );

  dpd_correlator u_correlator (
    .clk_div2    (clk_div2),
    .rst_div2_n  (rst_n),
    .start       (1'b0),
    .stop        (1'b0),
    .lane        (2'd0),
    .length      (3'd0),
    .obs_gain    (16'd0),
    .done        (corr_done),
    .energy_o    (corr_energy_o),
    .rd_en       (corr_rd_en),
    .rd_addr     (corr_rd_addr),
    .rd_obs      (64'd0),
    .rd_lane     (64'd0),
    .gram_req    (gram_req),
    .gram_addr   (gram_addr),
    .gram_ack    (gram_ack),
    .gram_rdata  (gram_rdata),
    .engine_owns (engine_owns),
    .mem_req     (mem_req),
    .mem_write   (mem_write),
    .mem_sel     (mem_sel),
    .mem_addr    (mem_addr),
    .mem_wdata   (mem_wdata),
    .mem_ack     (corr_mem_ack),
    .mem_rdata   (corr_mem_rdata)
  );

  // ==========================================================================
  // Masters on clk_div2
  // ==========================================================================
  task automatic window(input logic [3:0] select, input logic write, input logic [7:0] address,
                        input logic [63:0] data, output logic [63:0] result);
    @(posedge clk_div2);
    mem_sel   <= select;
    mem_write <= write;
    mem_addr  <= address;
    mem_wdata <= data;
    mem_req   <= 1'b1;
    do @(posedge clk_div2); while (!(corr_mem_ack | solver_mem_ack));
    result = corr_mem_rdata | solver_mem_rdata;
    mem_req <= 1'b0;
    do @(posedge clk_div2); while (corr_mem_ack | solver_mem_ack);
  endtask

  task automatic history(input logic write, input logic [7:0] address,
                         input logic [63:0] data, output logic [63:0] result);
    @(posedge clk_div2);
    hist_write <= write;
    hist_addr  <= address;
    hist_wdata <= data;
    hist_req   <= 1'b1;
    do @(posedge clk_div2); while (!hist_ack);
    result = hist_rdata;
    hist_req <= 1'b0;
    do @(posedge clk_div2); while (hist_ack);
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  logic [63:0] vectors [WORDS];
  logic [1:0]  lane;
  logic [3:0]  entry;
  logic [3:0]  new_entry;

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

  int          errors = 0;

  task automatic raise_request();
    @(posedge clk_div2);
    solve_lane       <= lane;
    solve_entry      <= entry;
    solve_new_entry  <= new_entry;
    solve_iterations <= vectors[0][15:12];
    solve_step_bound <= vectors[0][31:16];
    solve_res_floor  <= vectors[1][31:0];
    solve_curv_floor <= vectors[1][63:32];
    solve_req        <= 1'b1;
  endtask

  // ==========================================================================
  // Aborted solves
  // ==========================================================================
  // The acknowledge must follow the abort within ABORT_LIMIT clk_div2 cycles,
  // and the history must be left as it was unless the write had begun.
  localparam int ABORT_LIMIT = 10;

  int aborts      = 0;
  int abort_worst = 0;

  task automatic check_history(input int k, input string label, input bit written);
    logic [63:0] result;
    for (int w = 0; w < BRANCHES; w++) begin
      history(1'b0, {lane, new_entry, 2'(w)}, 64'd0, result);
      if (result !== (written ? vectors[70 + w] : UNTOUCHED)) begin
        $display("FAIL case %0d %s: new entry word %0d is %h", k, label, w, result);
        errors++;
      end
      history(1'b0, {lane, entry, 2'(w)}, 64'd0, result);
      if (result !== vectors[66 + w]) begin
        $display("FAIL case %0d %s: active word %0d changed to %h", k, label, w, result);
        errors++;
      end
    end
  endtask

  // Called just after a clk_div2 edge with the request up. The abort is set by
  // a blocking assignment there, where it cannot race the clock.
  task automatic abort_request(input int k, input string label, input bit written);
    int cycles;
    solve_abort = 1'b1;
    cycles = 0;
    do begin
      @(posedge clk_div2);
      #0.1;
      cycles++;
    end while (!solve_ack && cycles < 1000);
    aborts++;
    if (cycles > abort_worst) begin
      abort_worst = cycles;
    end
    if (!solve_ack || cycles > ABORT_LIMIT) begin
      $display("FAIL case %0d %s: ack %0d clk_div2 cycles after the abort", k, label, cycles);
      errors++;
    end
    @(posedge clk_div2);
    solve_req   <= 1'b0;
    solve_abort <= 1'b0;
    do begin
      @(posedge clk_div2);
      #0.1;
    end while (solve_ack);
    check_history(k, label, written);
  endtask

  task automatic abort_after(input int k, input int delay);
    raise_request();
    repeat (delay) @(posedge clk_div2);
    #0.1;
    if (solve_ack) begin
      $display("FAIL case %0d: abort after %0d cycles came after the end of the solve", k, delay);
      errors++;
    end
    abort_request(k, $sformatf("abort after %0d", delay), 1'b0);
  endtask

  // Aborts in the clk_div2 cycle before the clk_div4 edge that sees the state
  task automatic abort_in_write(input int k, input bit begun);
    raise_request();
    do begin
      @(posedge clk_div4);
      #0.1;
    end while (begun ? !dut.solve_we : dut.state.name() != "SOLVE_WRITE");
    @(posedge clk_div2);
    #0.1;
    abort_request(k, begun ? "abort after the first write" : "abort at the write", begun);
  endtask

  // The next request comes while the divide that the abort left is running
  task automatic abort_in_divide(input int k);
    raise_request();
    do begin
      @(posedge clk_div4);
      #0.1;
    end while (dut.u_divider.state.name() == "DIVIDE_IDLE");
    @(posedge clk_div2);
    #0.1;
    abort_request(k, "abort in a divide", 1'b0);
    if (dut.u_divider.state.name() == "DIVIDE_IDLE") begin
      $display("FAIL case %0d: the divide ended before the release, the case is not exercised", k);
      errors++;
    end
  endtask

  initial begin
    string       name;
    logic [63:0] result;
    logic [63:0] status;
    int          cycles;
    int          abort_span;
    int          abort_step;

    repeat (4) @(posedge clk_div4);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk_div4);

    // History window, free and owned
    window(4'd9, 1'b1, 8'd3, 64'h1122_3344_5566_7788, result);
    window(4'd9, 1'b0, 8'd3, 64'd0, result);
    if (result !== 64'h1122_3344_5566_7788) begin
      $display("FAIL history window read back %h", result);
      errors++;
    end
    engine_owns <= 1'b1;
    window(4'd9, 1'b1, 8'd3, 64'd0, result);
    engine_owns <= 1'b0;
    window(4'd9, 1'b0, 8'd3, 64'd0, result);
    if (result !== 64'h1122_3344_5566_7788) begin
      $display("FAIL owned history window was written: %h", result);
      errors++;
    end

    for (int k = 0; k < CASES; k++) begin
      name = $sformatf("tests/cases/solver_%0d.hex", k);
      if (!load_vectors(name)) begin
        errors++;
        break;
      end
      lane      = vectors[0][1:0];
      entry     = vectors[0][7:4];
      new_entry = vectors[0][11:8];

      // Sums through the correlator's window, sets through the history port
      engine_owns <= 1'b0;
      for (int w = 0; w < 64; w++) begin
        window(4'd8, 1'b1, {lane, 6'(w)}, vectors[2 + w], result);
      end
      engine_owns <= 1'b1;
      for (int w = 0; w < BRANCHES; w++) begin
        history(1'b1, {lane, entry, 2'(w)}, vectors[66 + w], result);
        history(1'b1, {lane, new_entry, 2'(w)}, UNTOUCHED, result);
      end

      // Aborts across the whole solve of three cases, then the full solve
      if (k == 0 || k == 1 || k == 3) begin
        abort_span = (k == 0) ? 24900 : (k == 1) ? 15000 : 2300;
        abort_step = (k == 3) ? 37 : 211;
        for (int delay = 1; delay < abort_span; delay += abort_step) begin
          abort_after(k, delay);
        end
      end
      if (k == 1) begin
        abort_in_divide(k);
        abort_in_write(k, 1'b0);
        abort_in_write(k, 1'b1);
        for (int w = 0; w < BRANCHES; w++) begin
          history(1'b1, {lane, new_entry, 2'(w)}, UNTOUCHED, result);
        end
      end

      raise_request();
      cycles = 0;
      do begin
        @(posedge clk_div2);
        cycles++;
      end while (!solve_ack && cycles < 400000);
      status = vectors[74];
      $display("case %0d: ack after %0d clk_div2 cycles, skip %0d early %0d iterations %0d",
               k, cycles, solve_skip_step, solve_early_stop, solve_iterations_run);
      if (!solve_ack || solve_skip_step !== status[0] || solve_early_stop !== status[1]
          || solve_iterations_run !== status[7:4]) begin
        $display("FAIL case %0d status, expected skip %0d early %0d iterations %0d",
                 k, status[0], status[1], status[7:4]);
        errors++;
      end
      solve_req <= 1'b0;
      do @(posedge clk_div2); while (solve_ack);

      for (int w = 0; w < BRANCHES; w++) begin
        history(1'b0, {lane, new_entry, 2'(w)}, 64'd0, result);
        if (status[0] ? (result !== UNTOUCHED) : (result !== vectors[70 + w])) begin
          $display("FAIL case %0d word %0d: %h, expected %h", k, w, result,
                   status[0] ? UNTOUCHED : vectors[70 + w]);
          errors++;
        end
        history(1'b0, {lane, entry, 2'(w)}, 64'd0, result);
        if (result !== vectors[66 + w]) begin
          $display("FAIL case %0d active word %0d changed: %h", k, w, result);
          errors++;
        end
      end
    end

    $display("%0d aborts, longest %0d clk_div2 cycles to the ack", aborts, abort_worst);
    $display("%0d cases, %0d errors", CASES, errors);
    if (errors != 0) begin
      $error("tb_dpd_solver FAILED");
    end else begin
      $display("tb_dpd_solver PASSED");
    end
    $finish;
  end

  // A hung handshake must fail, not stall
  initial begin
    #20ms;
    $error("tb_dpd_solver FAILED: time limit");
    $finish;
  end

endmodule
