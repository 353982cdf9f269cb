// ----------------------------------------------------------------------------
// dpd_top_xsim_tb.sv : unknown start state, reset, sync and first update
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module dpd_top_xsim_tb;

  import dpd_pkg::BRANCHES;

  // ==========================================================================
  // Timing
  // ==========================================================================
  localparam real LANE_PERIOD   = 0.9042;
  localparam real HCLK_PERIOD   = 2.5;
  localparam int  IDLE_CYCLES   = 16;
  localparam int  RESET_CYCLES  = 64;
  localparam int  HRESET_CYCLES = 16;
  localparam int  SYNC_DELAY    = 20;
  localparam int  SYNC_PERIOD   = 256;
  localparam int  FRAME_PERIOD  = 211;
  localparam int  OUTPUT_SETTLE = 6;
  localparam int  LOOP_DELAY    = 14;
  localparam int  TURN_LIMIT    = 60000;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [15:0] ADDRESS_ID      = 16'h0000;
  localparam logic [15:0] ADDRESS_HSTATUS = 16'h0004;
  localparam logic [15:0] ADDRESS_CTRL    = 16'h0010;
  localparam logic [15:0] ADDRESS_STATUS  = 16'h0014;
  localparam logic [15:0] ADDRESS_SETTLE  = 16'h0020;
  localparam logic [15:0] ADDRESS_CAPTURE = 16'h0024;
  localparam logic [15:0] ADDRESS_ACTIVE0 = 16'h0050;
  localparam logic [15:0] ADDRESS_CLIP0   = 16'h0070;
  localparam logic [15:0] ADDRESS_HISTORY = 16'hC800;

  localparam int STATUS_SKIP_ENERGY = 1;
  localparam int STATUS_SKIP_STEP   = 2;
  localparam int STATUS_TURN_DONE   = 5;
  localparam int STATUS_BUSY        = 12;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic        clk_lane;
  logic        hclk;
  logic        rst_n;
  logic        hresetn;
  logic [31:0] tx_in_iq  [4];
  logic [31:0] tx_out_iq [4];
  logic        tx_in_frame;
  logic        tx_in_sync;
  logic [31:0] obs_iq;
  logic [1:0]  fbsw_sel;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic [31:0] scan_out;

  dpd_top dut (
    .clk_lane      (clk_lane),
    .hclk          (hclk),
    .scan_clk      (1'b0),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .tx_in0_iq     (tx_in_iq[0]),
    .tx_in1_iq     (tx_in_iq[1]),
    .tx_in2_iq     (tx_in_iq[2]),
    .tx_in3_iq     (tx_in_iq[3]),
    .tx_in_frame   (tx_in_frame),
    .tx_in_sync    (tx_in_sync),
    .tx_out0_iq    (tx_out_iq[0]),
    .tx_out1_iq    (tx_out_iq[1]),
    .tx_out2_iq    (tx_out_iq[2]),
    .tx_out3_iq    (tx_out_iq[3]),
    .obs_iq        (obs_iq),
    .fbsw_sel      (fbsw_sel),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'h0),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (32'h0),
    .scan_out      (scan_out)
  );

  // Netlists keep the gate cells under their RTL names, escaped after flattening.
  logic clk_div2;
  logic clk_div4;
`ifdef XSIM_NETLIST
  assign clk_div2 = dut.\u_clock_root.u_div2_gate.u_cell .GCLK;
  assign clk_div4 = dut.\u_clock_root.u_div4_gate.u_cell .GCLK;
`else
  assign clk_div2 = dut.u_clock_root.u_div2_gate.u_cell.GCLK;
  assign clk_div4 = dut.u_clock_root.u_div4_gate.u_cell.GCLK;
`endif

  // ==========================================================================
  // Clocks
  // ==========================================================================
  longint lane_cycle;
  longint hclk_cycle;

  initial begin
    clk_lane   = 1'b0;
    lane_cycle = 0;
    forever begin
      #(LANE_PERIOD / 2) clk_lane = 1'b1;
      lane_cycle++;
      #(LANE_PERIOD / 2) clk_lane = 1'b0;
    end
  end

  initial begin
    hclk       = 1'b0;
    hclk_cycle = 0;
    #0.37;
    forever begin
      #(HCLK_PERIOD / 2) hclk = 1'b1;
      hclk_cycle++;
      #(HCLK_PERIOD / 2) hclk = 1'b0;
    end
  end

  // ==========================================================================
  // Radio: samples, frame strobe, sync
  // ==========================================================================
  logic [31:0] noise [4];
  bit          sync_enabled;
  longint      sync_cycle;

  function automatic logic [31:0] next_noise(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  // Parts within +-8191, well above the energy floors
  function automatic logic [31:0] sample(logic [31:0] value);
    logic signed [15:0] re;
    logic signed [15:0] im;
    re = 16'(signed'(value[29:16]));
    im = 16'(signed'(value[13:0]));
    return {re, im};
  endfunction

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      noise[lane]    = 32'h1357_9BDF + 32'(lane) * 32'h0F0F_1234;
      tx_in_iq[lane] = 32'h0;
    end
    tx_in_frame  = 1'b0;
    tx_in_sync   = 1'b0;
    sync_enabled = 0;
    sync_cycle   = -1;
  end

  always @(posedge clk_lane) begin
    #0.05;
    for (int lane = 0; lane < 4; lane++) begin
      noise[lane]    = next_noise(noise[lane]);
      tx_in_iq[lane] = sample(noise[lane]);
    end
    tx_in_frame = (lane_cycle % FRAME_PERIOD) == 0;
    tx_in_sync  = sync_enabled && (lane_cycle - sync_cycle) % SYNC_PERIOD == 0;
  end

  // ==========================================================================
  // Linear amplifier and observation path
  // ==========================================================================
  logic [31:0] lane_history [4][64];

  initial begin
    obs_iq = 32'h0;
  end

  always @(negedge clk_lane) begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_history[lane][lane_cycle % 64] = tx_out_iq[lane];
    end
    if (sync_cycle >= 0 && !$isunknown(fbsw_sel)) begin
      obs_iq = lane_history[fbsw_sel][(lane_cycle + 1 - LOOP_DELAY) % 64];
    end else begin
      obs_iq = 32'h0;
    end
  end

  // ==========================================================================
  // Unknown-value watch
  // ==========================================================================
  int     failures;
  bit     watch_lane;
  bit     watch_control;
  bit     watch_zero;
  longint first_known [string];
  int     reported    [string];

  initial begin
    failures      = 0;
    watch_lane    = 0;
    watch_control = 0;
    watch_zero    = 0;
  end

  task automatic fail(string message);
    failures++;
    $error("XSIM FAIL %s", message);
  endtask

  // At most three reports a signal, every fault counted
  task automatic complain(string name, string message);
    if (!reported.exists(name)) begin
      reported[name] = 0;
    end
    if (reported[name] < 3) begin
      fail(message);
    end else begin
      failures++;
    end
    reported[name]++;
  endtask

  task automatic watch(string name, logic unknown, bit armed, longint cycle, string clock);
    if (!unknown && !first_known.exists(name)) begin
      first_known[name] = cycle;
    end
    if (armed && unknown) begin
      complain(name, $sformatf("%s unknown at %s cycle %0d", name, clock, cycle));
    end
  endtask

  always @(negedge clk_lane) begin
    for (int lane = 0; lane < 4; lane++) begin
      watch($sformatf("tx_out%0d_iq", lane), $isunknown(tx_out_iq[lane]), watch_lane, lane_cycle, "clk_lane");
      if (watch_zero && tx_out_iq[lane] !== 32'h0) begin
        complain($sformatf("tx_out%0d_iq in reset", lane),
                 $sformatf("tx_out%0d_iq is %h in reset at clk_lane cycle %0d", lane, tx_out_iq[lane], lane_cycle));
      end
    end
    watch("fbsw_sel", $isunknown(fbsw_sel), watch_control, lane_cycle, "clk_lane");
  end

  // A gated clock reads low while clk_lane is low whatever its latch holds,
  // so the divided clocks are judged in the high phase.
  always @(posedge clk_lane) begin
    #(LANE_PERIOD / 4);
    watch("clk_div2", $isunknown(clk_div2), watch_control, lane_cycle, "clk_lane");
    watch("clk_div4", $isunknown(clk_div4), watch_control, lane_cycle, "clk_lane");
  end

  always @(negedge hclk) begin
    watch("ahb_hreadyout", $isunknown(ahb_hreadyout), watch_control, hclk_cycle, "hclk");
    watch("ahb_hresp", $isunknown(ahb_hresp), watch_control, hclk_cycle, "hclk");
    watch("ahb_irq", $isunknown(ahb_irq), watch_control, hclk_cycle, "hclk");
  end

  // ==========================================================================
  // Divided clocks in reset
  // ==========================================================================
  bit     count_edges;
  longint lane_edges;
  longint div2_edges;
  longint div4_edges;

  initial begin
    count_edges = 0;
    lane_edges  = 0;
    div2_edges  = 0;
    div4_edges  = 0;
  end

  always @(posedge clk_lane) begin
    if (count_edges) begin
      lane_edges++;
    end
  end

  always @(posedge clk_div2) begin
    if (count_edges) begin
      div2_edges++;
    end
  end

  always @(posedge clk_div4) begin
    if (count_edges) begin
      div4_edges++;
    end
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================
  initial begin
    ahb_hsel   = 1'b0;
    ahb_haddr  = 16'h0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'h0;
  end

  task automatic wait_ready(string phase, logic [15:0] address);
    int waited;
    waited = 0;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge hclk);
      waited++;
      if (waited > 200) begin
        fail($sformatf("no ready in the %s phase at %h after 200 hclk cycles", phase, address));
        return;
      end
    end
  endtask

  task automatic transfer(bit write, logic [15:0] address, logic [31:0] write_data,
                          output logic [31:0] read_data, output logic error);
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    wait_ready("address", address);
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write_data;
    wait_ready("data", address);
    read_data = ahb_hrdata;
    error     = ahb_hresp;
  endtask

  task automatic read(logic [15:0] address, output logic [31:0] data, output logic error);
    transfer(0, address, 32'h0, data, error);
    if ($isunknown(data) || $isunknown(error)) begin
      fail($sformatf("read of %h gave data %h, response %b", address, data, error));
    end
  endtask

  task automatic write(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    logic        error;
    transfer(1, address, data, ignored, error);
    if (error !== 1'b0) begin
      fail($sformatf("write of %h to %h ended with response %b", data, address, error));
    end
  endtask

  task automatic read_expect(logic [15:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    logic        error;
    read(address, data, error);
    if (error !== 1'b0 || data !== expected) begin
      fail($sformatf("%s read %h response %b, expected %h OKAY", name, data, error, expected));
    end else begin
      $display("XSIM pass %s reads %h at hclk cycle %0d", name, data, hclk_cycle);
    end
  endtask

  // ==========================================================================
  // Steps
  // ==========================================================================
  task automatic lane_cycles(int count);
    repeat (count) @(negedge clk_lane);
  endtask

  task automatic reset_pulses();
    longint assert_cycle;

    lane_cycles(IDLE_CYCLES);
    @(negedge clk_lane);
    rst_n        = 1'b0;
    assert_cycle = lane_cycle;
    @(negedge hclk);
    hresetn = 1'b0;

    // Transmit outputs are zero from six clk_lane cycles after the assertion.
    while (lane_cycle < assert_cycle + OUTPUT_SETTLE) begin
      @(negedge clk_lane);
    end
    watch_lane = 1;
    watch_zero = 1;
    $display("XSIM tx_out*_iq watched from clk_lane cycle %0d, %0d cycles after rst_n fell at %0d",
             lane_cycle, OUTPUT_SETTLE, assert_cycle);

    lane_cycles(4);
    count_edges = 1;
    repeat (HRESET_CYCLES) @(negedge hclk);
    hresetn = 1'b1;
    while (lane_cycle < assert_cycle + RESET_CYCLES) begin
      @(negedge clk_lane);
    end
    count_edges = 0;

    // Both resets have acted: every control output is known from here on.
    watch_control = 1;
    $display("XSIM control outputs watched from clk_lane cycle %0d, hclk cycle %0d, in reset",
             lane_cycle, hclk_cycle);
    if (lane_edges < RESET_CYCLES - 20 || div2_edges != lane_edges || div4_edges != lane_edges) begin
      fail($sformatf("divided clocks in reset: %0d clk_lane, %0d clk_div2, %0d clk_div4 edges",
                     lane_edges, div2_edges, div4_edges));
    end else begin
      $display("XSIM pass divided clocks in reset: %0d clk_lane, %0d clk_div2, %0d clk_div4 edges",
               lane_edges, div2_edges, div4_edges);
    end

    @(negedge clk_lane);
    rst_n      = 1'b1;
    watch_zero = 0;
    $display("XSIM rst_n released at clk_lane cycle %0d", lane_cycle);
  endtask

  task automatic first_sync();
    lane_cycles(SYNC_DELAY);
    sync_cycle   = lane_cycle + 1;
    sync_enabled = 1;
    $display("XSIM first tx_in_sync at clk_lane cycle %0d", sync_cycle);
  endtask

  task automatic wait_engine_ready();
    logic [31:0] data;
    logic        error;
    int          polls;
    polls = 0;
    do begin
      read(ADDRESS_HSTATUS, data, error);
      polls++;
    end while (data[1:0] !== 2'b11 && polls < 400);
    if (data[1:0] !== 2'b11) begin
      fail($sformatf("HSTATUS %h after %0d reads, engine never ready", data, polls));
    end else begin
      $display("XSIM pass HSTATUS %h, engine ready at hclk cycle %0d", data, hclk_cycle);
    end
  endtask

  task automatic wait_status(int position, logic value, output logic [31:0] status);
    logic error;
    int   waited;
    waited = 0;
    do begin
      lane_cycles(100);
      waited += 100;
      read(ADDRESS_STATUS, status, error);
    end while (status[position] !== value && waited < TURN_LIMIT);
  endtask

  // The first turn reads lane 0's active set, which the scheduler must have
  // written over the unknown history contents.
  task automatic first_update();
    logic [31:0] status;
    logic [31:0] active;
    logic [31:0] word;
    logic        error;

    write(ADDRESS_SETTLE, 32'd16);
    write(ADDRESS_CAPTURE, 32'(6) << 16);
    write(ADDRESS_CTRL, 32'h0000_00F1);
    wait_status(STATUS_TURN_DONE, 1'b1, status);
    write(ADDRESS_CTRL, 32'h0000_00F0);
    if (status[STATUS_TURN_DONE] !== 1'b1) begin
      fail($sformatf("no turn ended within %0d clk_lane cycles, STATUS %h", TURN_LIMIT, status));
      return;
    end
    $display("XSIM first turn ended by clk_lane cycle %0d, STATUS %h", lane_cycle, status);
    if (status[STATUS_SKIP_ENERGY] || status[STATUS_SKIP_STEP]) begin
      fail($sformatf("first turn skipped its update, STATUS %h", status));
    end

    wait_status(STATUS_BUSY, 1'b0, status);
    read(ADDRESS_ACTIVE0, active, error);
    if (active[3:0] !== 4'd1 || active[8] !== 1'b1) begin
      fail($sformatf("lane 0 after its first turn: ACTIVE0 %h, expected entry 1 bank 1", active));
    end else begin
      $display("XSIM pass lane 0 runs history entry 1 in bank 1 (ACTIVE0 %h) from clk_lane cycle %0d",
               active, lane_cycle);
    end
    for (int index = 0; index < 2 * BRANCHES; index++) begin
      read(ADDRESS_HISTORY + 16'(8 * (4 + index / 2) + 4 * (index % 2)), word, error);
      $display("XSIM lane 0 entry 1 coefficient %0d: %h", index, word);
    end
  endtask

  task automatic summary();
    string names [$];
    names = '{"tx_out0_iq", "tx_out1_iq", "tx_out2_iq", "tx_out3_iq", "fbsw_sel", "clk_div2",
              "clk_div4", "ahb_hreadyout", "ahb_hresp", "ahb_irq"};
    foreach (names[index]) begin
      if (!first_known.exists(names[index])) begin
        fail($sformatf("%s never known", names[index]));
      end else begin
        $display("XSIM %s first known at cycle %0d, %0d faults while watched",
                 names[index], first_known[names[index]],
                 reported.exists(names[index]) ? reported[names[index]] : 0);
      end
    end
  endtask

  // Full-scale counts, known once the engine is ready
  task automatic read_counts();
    logic [31:0] count;
    logic        error;
    for (int lane = 0; lane < 4; lane++) begin
      read(ADDRESS_CLIP0 + 16'(4 * lane), count, error);
      $display("XSIM CLIP%0d reads %h, response %b", lane, count, error);
    end
  endtask

  initial begin
    rst_n   = 1'b1;
    hresetn = 1'b1;
    reset_pulses();
    read_expect(ADDRESS_ID, {16'h4450, 8'h03, 8'(BRANCHES)}, "ID");
    first_sync();
    wait_engine_ready();
    read_expect(ADDRESS_HSTATUS, 32'h0000_0003, "HSTATUS");
    read_expect(ADDRESS_ID, {16'h4450, 8'h03, 8'(BRANCHES)}, "ID");
    read_counts();
    first_update();
    lane_cycles(500);
    read_counts();
    summary();
    $display("%s", failures == 0 ? "XSIM PASS" : "XSIM FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #(LANE_PERIOD * (TURN_LIMIT * 3 + 20000));
    fail("watchdog: the run did not end");
    $display("XSIM FAIL");
    $finish;
  end

endmodule
