// ----------------------------------------------------------------------------
// dpd_top_tb.sv : self-checking testbench of the engine top
// ----------------------------------------------------------------------------
module dpd_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dpd_tb_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [15:0] A_ID           = 16'h0000;
  localparam logic [15:0] A_HSTATUS      = 16'h0004;
  localparam logic [15:0] A_CTRL         = 16'h0010;
  localparam logic [15:0] A_STATUS       = 16'h0014;
  localparam logic [15:0] A_IRQ_EN       = 16'h0018;
  localparam logic [15:0] A_SETTLE       = 16'h0020;
  localparam logic [15:0] A_CAPTURE      = 16'h0024;
  localparam logic [15:0] A_OBS_GAIN     = 16'h0028;
  localparam logic [15:0] A_SOLVE        = 16'h002C;
  localparam logic [15:0] A_RES_FLOOR    = 16'h0030;
  localparam logic [15:0] A_CURV_FLOOR   = 16'h0034;
  localparam logic [15:0] A_FLOOR_Z      = 16'h0038;
  localparam logic [15:0] A_FLOOR_O      = 16'h003C;
  localparam logic [15:0] A_STEP_BOUND   = 16'h0040;
  localparam logic [15:0] A_TIMEOUT      = 16'h0044;
  localparam logic [15:0] A_LOAD         = 16'h0048;
  localparam logic [15:0] A_ACTIVE0      = 16'h0050;
  localparam logic [15:0] A_ENERGY_Z     = 16'h0060;
  localparam logic [15:0] A_ENERGY_O     = 16'h0064;
  localparam logic [15:0] A_SOLVE_INFO   = 16'h0068;
  localparam logic [15:0] A_CLIP0        = 16'h0070;

  localparam logic [15:0] W_CAP_OBS      = 16'h8000;
  localparam logic [15:0] W_CAP_LANE     = 16'hA000;
  localparam logic [15:0] W_GRAM         = 16'hC000;
  localparam logic [15:0] W_HISTORY      = 16'hC800;

  localparam int S_SYNC_ERR              = 0;
  localparam int S_SKIP_ENERGY           = 1;
  localparam int S_SKIP_STEP             = 2;
  localparam int S_TIMEOUT               = 3;
  localparam int S_EARLY_STOP            = 4;
  localparam int S_TURN_DONE             = 5;
  localparam int S_LOAD_DONE             = 6;
  localparam int S_BUSY                  = 12;
  localparam int S_INIT                  = 13;
  localparam logic [31:0] TURN_END       = 32'h0000_0026;
  localparam logic [31:0] EVENTS         = 32'h0000_007F;

  localparam int OKAY                    = 0;
  localparam int ERROR                   = 1;
  localparam int HUNG                    = 2;
  localparam int ABORT                   = 3;

  localparam real BUS_PERIOD_NS          = 2.5;
  localparam real BUS_OFFSET_NS          = 0.37;
  localparam real WATCHDOG_NS            = 1.2e6;

  localparam longint CLIP_HOLD           = 64'h0000_FFFF;

  // reads started after a placed strobe, from the first to the last point of the sweep
  localparam int STROBE_FIRST            = -8;
  localparam int STROBE_POINTS           = 16;

  // settings that the engine keeps across a fabric reset: address, mask, reset value
  localparam int SETTINGS                = 13;
  localparam logic [15:0] SETTING_ADDR [SETTINGS] = '{
    A_CTRL, A_IRQ_EN, A_SETTLE, A_CAPTURE, A_OBS_GAIN, A_SOLVE, A_RES_FLOOR,
    A_CURV_FLOOR, A_FLOOR_Z, A_FLOOR_O, A_STEP_BOUND, A_TIMEOUT, A_LOAD};
  localparam logic [31:0] SETTING_MASK [SETTINGS] = '{
    32'h0000_00F1, 32'h0000_007F, 32'h0000_FFFF, 32'h13FF_0007, 32'h0000_FFFF, 32'h0000_000F,
    32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_FFFF, 32'h00FF_FFFF,
    32'h0000_00F3};
  localparam logic [31:0] SETTING_RESET [SETTINGS] = '{
    32'h0000_00F0, 32'h0000_0000, 32'h0000_0040, 32'h0000_0007, 32'h0000_4000, 32'h0000_0004,
    32'h0000_0001, 32'h0000_0001, 32'h0000_0100, 32'h0000_0100, 32'h0000_4000, 32'h0001_0000,
    32'h0000_0000};

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================
  real         lane_period;
  logic        clk_lane;
  logic        hclk;
  logic        scan_clk;
  logic        rst_n;
  logic        hresetn;

  logic [31:0] tx_in0_iq;
  logic [31:0] tx_in1_iq;
  logic [31:0] tx_in2_iq;
  logic [31:0] tx_in3_iq;
  logic        tx_in_frame;
  logic        tx_in_sync;
  logic [31:0] tx_out0_iq;
  logic [31:0] tx_out1_iq;
  logic [31:0] tx_out2_iq;
  logic [31:0] tx_out3_iq;
  logic [31:0] obs_iq;
  logic [1:0]  fbsw_sel;

  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;

  logic        scan_mode;
  logic        scan_en;
  logic [31:0] scan_in;
  logic [31:0] scan_out;

  dpd_top dut (
    .clk_lane      (clk_lane),
    .hclk          (hclk),
    .scan_clk      (scan_clk),
    .rst_n         (rst_n),
    .hresetn       (hresetn),
    .tx_in0_iq     (tx_in0_iq),
    .tx_in1_iq     (tx_in1_iq),
    .tx_in2_iq     (tx_in2_iq),
    .tx_in3_iq     (tx_in3_iq),
    .tx_in_frame   (tx_in_frame),
    .tx_in_sync    (tx_in_sync),
    .tx_out0_iq    (tx_out0_iq),
    .tx_out1_iq    (tx_out1_iq),
    .tx_out2_iq    (tx_out2_iq),
    .tx_out3_iq    (tx_out3_iq),
    .obs_iq        (obs_iq),
    .fbsw_sel      (fbsw_sel),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_irq       (ahb_irq),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  dpd_tb_radio u_radio (
    .clk_lane    (clk_lane),
    .tx_out0_iq  (tx_out0_iq),
    .tx_out1_iq  (tx_out1_iq),
    .tx_out2_iq  (tx_out2_iq),
    .tx_out3_iq  (tx_out3_iq),
    .tx_in0_iq   (tx_in0_iq),
    .tx_in1_iq   (tx_in1_iq),
    .tx_in2_iq   (tx_in2_iq),
    .tx_in3_iq   (tx_in3_iq),
    .tx_in_frame (tx_in_frame),
    .tx_in_sync  (tx_in_sync)
  );

  dpd_tb_amp u_amp (
    .clk_lane    (clk_lane),
    .rst_n       (rst_n),
    .tx_in_sync  (tx_in_sync),
    .tx_in0_iq   (tx_in0_iq),
    .tx_in1_iq   (tx_in1_iq),
    .tx_in2_iq   (tx_in2_iq),
    .tx_in3_iq   (tx_in3_iq),
    .tx_out0_iq  (tx_out0_iq),
    .tx_out1_iq  (tx_out1_iq),
    .tx_out2_iq  (tx_out2_iq),
    .tx_out3_iq  (tx_out3_iq),
    .fbsw_sel    (fbsw_sel),
    .obs_iq      (obs_iq)
  );

  dpd_tb_ahb u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  // Edges are placed from their index, so the mean period stays exact at a 1 ps step.
  initial begin
    longint count;
    real    half;
    if (!$value$plusargs("period_ns=%f", lane_period))
      lane_period = 0.9042;
    half     = lane_period / 2.0;
    clk_lane = 0;
    count    = 0;
    forever begin
      count++;
      #(count * half - $realtime);
      clk_lane = ~clk_lane;
    end
  end

  initial begin
    longint count;
    hclk  = 0;
    count = 0;
    #(BUS_OFFSET_NS);
    forever begin
      count++;
      #(BUS_OFFSET_NS + count * BUS_PERIOD_NS / 2.0 - $realtime);
      hclk = ~hclk;
    end
  end

  initial begin
    scan_clk  = 0;
    scan_mode = 0;
    scan_en   = 0;
    scan_in   = 0;
    rst_n     = 0;
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================
  int          branches;
  int          coefs;
  logic [31:0] setting_value [SETTINGS];
  int          active_entry  [LANES];
  bit          active_bank   [LANES];
  logic [3:0]  lanes_on;
  longint      release_edge;

  // edges between which the last clear or reset release of each count was performed
  longint      clip_from     [LANES];
  longint      clip_to       [LANES];

  // ==========================================================================
  // Steps of the runs
  // Kept in a class so that the simulator compiles each step once instead of
  // expanding it at every call.
  // ==========================================================================
  class dpd_top_tb_steps;

    function automatic longint now_edge();
      return u_radio.edge_index;
    endfunction

    task automatic lane_cycles(input longint count);
      repeat (count) @(negedge clk_lane);
    endtask

    task automatic bus_cycles(input int count);
      repeat (count) @(negedge hclk);
    endtask

    // STATUS.LANE already names the next turn's lane once that turn has started
    function automatic bit ended_lane(logic [31:0] status, int lane);
      return status[9:8] == 2'(lane) || status[S_BUSY];
    endfunction

    function automatic string resp_name(int resp);
      case (resp)
        OKAY:    return "OKAY";
        ERROR:   return "ERROR";
        HUNG:    return "HUNG";
        default: return "ABORT";
      endcase
    endfunction

    function automatic int setting_index(logic [15:0] addr);
      for (int k = 0; k < SETTINGS; k++)
        if (SETTING_ADDR[k] == addr)
          return k;
      return -1;
    endfunction

    // ==========================================================================
    // Register access
    // ==========================================================================
    task automatic rd(input logic [15:0] addr, output logic [31:0] data);
      int resp;
      u_ahb.read(addr, data, resp);
      check(resp == OKAY, $sformatf("read of %04h ended with %s", addr, resp_name(resp)));
    endtask

    task automatic wr(input logic [15:0] addr, input logic [31:0] data);
      int resp;
      int index;
      u_ahb.write(addr, data, resp);
      check(resp == OKAY, $sformatf("write of %08h to %04h ended with %s", data, addr, resp_name(resp)));
      index = setting_index(addr);
      if (resp == OKAY && index >= 0)
        setting_value[index] = data & SETTING_MASK[index];
    endtask

    task automatic expect_reg(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] expected,
                              input string what);
      logic [31:0] data;
      rd(addr, data);
      check((data & mask) == (expected & mask),
            $sformatf("%s: register %04h expected %08h, actual %08h (mask %08h)", what, addr, expected, data, mask));
    endtask

    task automatic expect_error(input logic [15:0] addr, input bit write, input logic [31:0] wdata, input string what);
      logic [31:0] rdata;
      int          resp;
      int          waits;
      u_ahb.transfer(addr, write, wdata, 3'b010, 2'b10, 0, -1, rdata, resp, waits);
      check(resp == ERROR, $sformatf("%s: %s of %04h expected ERROR, actual %s", what, write ? "write" : "read",
                                     addr, resp_name(resp)));
    endtask

    task automatic clear_status(input logic [31:0] bits);
      wr(A_STATUS, bits & EVENTS);
    endtask

    task automatic wait_status(input logic [31:0] mask, input real timeout_ns, output logic [31:0] status);
      real limit;
      limit = $realtime + timeout_ns;
      forever begin
        rd(A_STATUS, status);
        if ((status & mask) != 0)
          return;
        if ($realtime > limit) begin
          fail($sformatf("STATUS bits %08h not seen within %0.0f ns (STATUS %08h)", mask, timeout_ns, status));
          return;
        end
      end
    endtask

    task automatic wait_idle(input real timeout_ns, output logic [31:0] status);
      real limit;
      limit = $realtime + timeout_ns;
      forever begin
        rd(A_STATUS, status);
        if (!status[S_BUSY])
          return;
        if ($realtime > limit) begin
          fail($sformatf("STATUS.BUSY still high after %0.0f ns", timeout_ns));
          return;
        end
      end
    endtask

    // STATUS.BUSY covers the whole turn, step 9 included, so the first STATUS read
    // with BUSY low must already hold the bit that ends the turn.
    task automatic wait_turn_end(input real timeout_ns, output logic [31:0] status);
      logic [31:0] later;
      wait_idle(timeout_ns, status);
      lane_cycles(40);
      rd(A_STATUS, later);
      check((status & TURN_END) != 0 || (later & TURN_END) == 0,
            $sformatf("STATUS %08h with BUSY low before the turn's end was flagged, %08h after 40 cycles", status,
                      later));
      status |= later & EVENTS;
    endtask

    task automatic wait_busy(input real timeout_ns, output logic [31:0] status);
      real limit;
      limit = $realtime + timeout_ns;
      forever begin
        rd(A_STATUS, status);
        if (status[S_BUSY])
          return;
        if ($realtime > limit) begin
          fail($sformatf("STATUS.BUSY not seen within %0.0f ns", timeout_ns));
          return;
        end
      end
    endtask

    task automatic wait_ready(input real timeout_ns);
      logic [31:0] data;
      int          resp;
      real         limit;
      limit = $realtime + timeout_ns;
      forever begin
        u_ahb.read(A_HSTATUS, data, resp);
        if (resp == OKAY && data[1])
          return;
        if ($realtime > limit) begin
          fail($sformatf("HSTATUS.HS_READY not seen within %0.0f ns (HSTATUS %08h, %s)", timeout_ns, data,
                         resp_name(resp)));
          return;
        end
      end
    endtask

    // ==========================================================================
    // Full-scale counts
    // ==========================================================================
    // A read performed at clk_div2 edge R after a clear performed at edge C returns
    // the full-scale outputs y(C - 2) to y(R - 3), held at 0xFFFF. C may be any
    // clk_div2 edge of the recorded window and R any of the read's.
    function automatic bit clip_agrees(int lane, longint first, longint last, logic [31:0] value,
                                       output longint low, output longint high);
      longint expected;
      bit     agrees;
      agrees = 0;
      low    = -1;
      high   = -1;
      for (longint c = clip_from[lane]; c <= clip_to[lane]; c++) begin
        if (!u_amp.is_div2_edge(c))
          continue;
        for (longint r = (first > c + 2) ? first : c + 2; r <= last; r++) begin
          if (!u_amp.is_div2_edge(r))
            continue;
          expected = u_amp.full_between(lane, c - 2, r - 3);
          if (expected > CLIP_HOLD)
            expected = CLIP_HOLD;
          if (low < 0 || expected < low)
            low = expected;
          if (expected > high)
            high = expected;
          if (value == 32'(expected))
            agrees = 1;
        end
      end
      return agrees;
    endfunction

    task automatic read_clip(input int lane, input string what, output logic [31:0] data);
      longint first;
      longint last;
      longint low;
      longint high;
      bit     agrees;
      first = now_edge();
      rd(A_CLIP0 + 16'(4 * lane), data);
      last = now_edge();
      check(last - clip_from[lane] < RING - 4096,
            $sformatf("%s: CLIP%0d cleared too long ago for the output record", what, lane));
      agrees = clip_agrees(lane, first, last, data, low, high);
      check(agrees,
            $sformatf("%s: CLIP%0d read %08h, expected %0d to %0d full-scale outputs", what, lane, data, low, high));
    endtask

    task automatic expect_clips(input string what);
      logic [31:0] data;
      for (int l = 0; l < LANES; l++)
        read_clip(l, what, data);
    endtask

    task automatic clear_clip(input int lane, input logic [31:0] wdata);
      clip_from[lane] = now_edge();
      wr(A_CLIP0 + 16'(4 * lane), wdata);
      clip_to[lane] = now_edge();
    endtask

    // the input registered at edge i leaves as y(i + LATENCY - 1)
    function automatic longint input_for(longint output_edge);
      return output_edge - (LATENCY - 1);
    endfunction

    // ==========================================================================
    // Placed words and their outputs
    // ==========================================================================
    function automatic void place_words(int lane, longint first, logic [31:0] words [$]);
      foreach (words[k])
        u_radio.place_word(lane, first + k, words[k]);
    endfunction

    // the outputs of the inputs registered from edge first on
    function automatic void expect_outputs(int lane, longint first, logic [31:0] expected [$], string what);
      logic [31:0] actual;
      foreach (expected[k]) begin
        actual = u_amp.output_at(lane, first + k + LATENCY - 1);
        check(actual == expected[k], $sformatf("%s: lane %0d input %0d: expected %08h, actual %08h", what, lane,
                                               first + k, expected[k], actual));
      end
    endfunction

    // Parts at and next to both full scales, each in I and in Q, with a quiet other part
    function automatic void edge_words(int lane, output logic [31:0] words [$]);
      longint codes [$];
      longint other;
      codes = {-32768, -32767, -32766, 32767, 32766, 0};
      for (int k = 1; k < 15; k++)
        codes.push_back(-32768 + (longint'(1) << k));
      words = {};
      foreach (codes[k]) begin
        other = 1000 * (lane + 1) - 317 * k;
        words.push_back(pack(codes[k], other));
        words.push_back(pack(other, codes[k]));
      end
      words.push_back(pack(-32768, -32768));
      words.push_back(pack(-32768, 32767));
      words.push_back(pack(32767, -32768));
      words.push_back(pack(-32768, 0));
      words.push_back(pack(0, -32768));
      words.push_back(32'h0);
    endfunction

    // The identity set passes every part, but -32768 leaves as -32767.
    function automatic logic [31:0] through_identity(logic [31:0] word);
      logic [15:0] re;
      logic [15:0] im;
      re = (word[31:16] == 16'h8000) ? 16'h8001 : word[31:16];
      im = (word[15:0] == 16'h8000) ? 16'h8001 : word[15:0];
      return {re, im};
    endfunction

    // an input part at -32768, -32767 or +32767 leaves the identity set at full scale
    function automatic bit full_through_identity(logic [31:0] word);
      return word[31:16] == 16'h8000 || word[31:16] == 16'h8001 || word[31:16] == 16'h7FFF ||
             word[15:0] == 16'h8000 || word[15:0] == 16'h8001 || word[15:0] == 16'h7FFF;
    endfunction

    task automatic expect_identity(input int lane, input longint first, input logic [31:0] words [$],
                                   input string what, output int full);
      logic [31:0] expected [$];
      full = 0;
      foreach (words[k]) begin
        expected.push_back(through_identity(words[k]));
        full += int'(full_through_identity(words[k]));
      end
      expect_outputs(lane, first, expected, what);
    endtask

    function automatic void identity_stream(int lane, output logic [31:0] words [$]);
      edge_words(lane, words);
      for (int k = 0; k < 50; k++)
        words.push_back((k % 2 == 0) ? pack(-32768, 1500 * lane - 3 * k) : pack(20 * k - 999, -32768));
    endfunction

    // c[0][0] = 1 + 0.5j gives I = round15(2^15 x_r - 2^14 x_i) and Q = round15(2^14 x_r + 2^15 x_i),
    // so the other part moves each sum by half an output LSB across -32768 and +32767.
    function automatic cset_t skew_set();
      return make_set(pack(16384, 8192), 0, 0, 0, 0, 0);
    endfunction

    // I then Q: the lowest sum that rounds to -32768, -32768 exactly, -32767 reached by the sum,
    // the highest sum below -32768 and one far below, the same from an input of -32767, one step
    // inside, +32767 exactly, above it and reached
    function automatic void skew_words(output logic [31:0] words [$], output logic [31:0] outputs [$],
                                       output int full);
      words   = {pack(-32768, 1), pack(-32768, 0), pack(-32768, -1), pack(-32768, 2), pack(-32768, 32767),
                 pack(-32767, 3), pack(-32767, 4), pack(-32766, 1), pack(32767, 0), pack(32767, -1),
                 pack(32766, -1), pack(0, -32768), pack(-1, -32768), pack(1, -32768), pack(-2, -32768),
                 pack(-32768, -32768), pack(-3, -32767), pack(-4, -32767), pack(0, -32766), pack(0, 32767),
                 pack(1, 32767), pack(-1, 32767)};
      outputs = {pack(-32767, -16383), pack(-32767, -16384), pack(-32767, -16385), pack(-32767, -16382),
                 pack(-32767, 16383), pack(-32767, -16380), pack(-32767, -16379), pack(-32766, -16382),
                 pack(32767, 16384), pack(32767, 16383), pack(32767, 16382), pack(16384, -32767),
                 pack(16383, -32767), pack(16385, -32767), pack(16382, -32767), pack(-16384, -32767),
                 pack(16381, -32767), pack(16380, -32767), pack(16383, -32766), pack(-16383, 32767),
                 pack(-16382, 32767), pack(-16384, 32767)};
      full    = 20;
    endfunction

    // ==========================================================================
    // Memory windows
    // ==========================================================================
    task automatic mem_write(input logic [15:0] base, input int word, input logic [63:0] value);
      wr(base + 16'(8 * word), value[31:0]);
      wr(base + 16'(8 * word + 4), value[63:32]);
    endtask

    task automatic mem_read(input logic [15:0] base, input int word, output logic [63:0] value);
      logic [31:0] low;
      logic [31:0] high;
      rd(base + 16'(8 * word), low);
      rd(base + 16'(8 * word + 4), high);
      value = {high, low};
    endtask

    function automatic int history_word(int lane, int entry, int word);
      return 64 * lane + 4 * entry + word;
    endfunction

    task automatic write_set(input int lane, input int entry, input cset_t set);
      for (int w = 0; w < branches; w++)
        mem_write(W_HISTORY, history_word(lane, entry, w), {set[2*w+1], set[2*w]});
    endtask

    task automatic read_set(input int lane, input int entry, output cset_t set);
      logic [63:0] value;
      set = identity_set();
      for (int w = 0; w < branches; w++) begin
        mem_read(W_HISTORY, history_word(lane, entry, w), value);
        set[2*w]   = value[31:0];
        set[2*w+1] = value[63:32];
      end
    endtask

    task automatic read_active(input int lane, output int entry, output bit bank);
      logic [31:0] data;
      rd(A_ACTIVE0 + 16'(4 * lane), data);
      entry = int'(data[3:0]);
      bank  = data[8];
    endtask

    function automatic cset_t make_set(logic [31:0] c0, logic [31:0] c1, logic [31:0] c2, logic [31:0] c3,
                                       logic [31:0] c4, logic [31:0] c5);
      cset_t set;
      set[0] = c0;
      set[1] = c1;
      set[2] = c2;
      set[3] = c3;
      set[4] = c4;
      set[5] = c5;
      return set;
    endfunction

    function automatic bit same_set(cset_t a, cset_t b);
      for (int k = 0; k < coefs; k++)
        if (a[k] !== b[k])
          return 0;
      return 1;
    endfunction

    // a distinct mild set per seed
    function automatic cset_t mild_set(int seed);
      cset_t set;
      int    a;
      int    b;
      a = seed % 8;
      b = (seed / 8) % 5;
      set = identity_set();
      set[0] = pack(16384 - 250 * a, 180 * b - 400);
      set[1] = pack(-1638 + 97 * a, 819 - 61 * b);
      set[2] = pack(1638 - 55 * b, -819 + 33 * a);
      set[3] = pack(-300 + 17 * a, 150 - 9 * b);
      if (coefs > 4) begin
        set[4] = pack(-410 + 11 * a, 205);
        set[5] = pack(120, -60 + 7 * b);
      end
      return set;
    endfunction

    // random parts over the whole range, so that every Booth digit of the products is used
    function automatic cset_t wide_set(int seed);
      cset_t       set;
      logic [63:0] state;
      state = 64'h9E37_79B9_7F4A_7C15 * 64'(seed + 1);
      set   = identity_set();
      for (int a = 0; a < coefs; a++) begin
        state  = state ^ (state << 13);
        state  = state ^ (state >> 7);
        state  = state ^ (state << 17);
        set[a] = state[47:16];
      end
      return set;
    endfunction

    // ==========================================================================
    // Lanes and swaps
    // ==========================================================================
    // Disabled lanes may finish their last samples or freeze for a few cycles, then read zero;
    // enabled lanes stay zero until a sample taken after the enable arrives.
    task automatic set_ctrl(input logic [3:0] enables, input bit run);
      rules_before_ctrl(enables);
      wr(A_CTRL, {24'h0, enables, 3'b000, run});
      rules_after_ctrl(enables);
    endtask

    function automatic void rules_before_ctrl(input logic [3:0] enables);
      for (int l = 0; l < LANES; l++) begin
        if (lanes_on[l] && !enables[l])
          u_radio.lane_check[l].set_rule(RULE_STOPPING);
        if (!lanes_on[l] && enables[l])
          u_radio.lane_check[l].set_rule(RULE_WAKE_ENABLE);
      end
    endfunction

    function automatic void rules_after_ctrl(input logic [3:0] enables);
      for (int l = 0; l < LANES; l++) begin
        if (lanes_on[l] && !enables[l])
          u_radio.lane_check[l].set_rule_from(RULE_ZERO, now_edge() + 8);
        if (!lanes_on[l] && enables[l])
          u_radio.lane_check[l].set_deadline(now_edge() + 48);
      end
      lanes_on = enables;
    endfunction

    task automatic host_load(input int lane, input int entry, input cset_t set, input bit write_history,
                             input bit expect_taken, output bit swapped, output logic [31:0] status);
      int entry_after;
      bit bank_after;
      if (write_history)
        write_set(lane, entry, set);
      u_radio.lane_check[lane].expect_swap(set);
      wr(A_LOAD, 32'h8000_0000 | (32'(entry) << 4) | 32'(lane));
      wait_status(32'h1 << S_LOAD_DONE, 60000.0, status);
      clear_status(status);
      lane_cycles(40);
      read_active(lane, entry_after, bank_after);
      swapped = bank_after != active_bank[lane];
      check(entry_after == (swapped ? entry : active_entry[lane]),
            $sformatf("lane %0d host load of entry %0d: ACTIVE.ENTRY %0d with bank %0d -> %0d", lane, entry,
                      entry_after, active_bank[lane], bank_after));
      check(status[S_TIMEOUT] == !swapped,
            $sformatf("lane %0d host load: STATUS.TIMEOUT %0d with swap %0d", lane, status[S_TIMEOUT], swapped));
      if (expect_taken)
        check(swapped, $sformatf("lane %0d host load of entry %0d did not take effect", lane, entry));
      u_radio.lane_check[lane].resolve(set, swapped);
      active_entry[lane] = entry_after;
      active_bank[lane]  = bank_after;
    endtask

    // ACTIVEn names the set that the outputs must use from the swap on
    task automatic resolve_turn(input int lane, output bit swapped);
      int    entry_after;
      bit    bank_after;
      cset_t set;
      lane_cycles(40);
      read_active(lane, entry_after, bank_after);
      swapped = bank_after != active_bank[lane];
      if (swapped)
        check(entry_after == (active_entry[lane] + 1) % 16,
              $sformatf("lane %0d turn: ACTIVE.ENTRY %0d after a swap from entry %0d", lane, entry_after,
                        active_entry[lane]));
      else
        check(entry_after == active_entry[lane],
              $sformatf("lane %0d turn: ACTIVE.ENTRY moved %0d -> %0d without a bank change", lane,
                        active_entry[lane], entry_after));
      read_set(lane, entry_after, set);
      u_radio.lane_check[lane].resolve(set, swapped);
      active_entry[lane] = entry_after;
      active_bank[lane]  = bank_after;
    endtask

    task automatic defer_lanes(input logic [3:0] lanes);
      for (int l = 0; l < LANES; l++)
        if (lanes[l])
          u_radio.lane_check[l].defer();
    endtask

    // ==========================================================================
    // Resets
    // ==========================================================================
    task automatic assert_engine_reset();
      rst_n = 0;
      u_amp.judge_switch = 0;
      u_radio.sync_hold  = 1;
      for (int l = 0; l < LANES; l++) begin
        u_radio.lane_check[l].engine_reset();
        u_radio.lane_check[l].set_rule(RULE_ANY);
        u_radio.lane_check[l].set_rule_from(RULE_ZERO, now_edge() + 6);
      end
    endtask

    task automatic release_engine_reset();
      rst_n        = 1;
      release_edge = now_edge();
      for (int l = 0; l < LANES; l++) begin
        u_radio.lane_check[l].engine_release(release_edge);
        u_radio.lane_check[l].set_deadline(release_edge + 40);
        active_entry[l] = 0;
        active_bank[l]  = 0;
      end
      for (int k = 0; k < SETTINGS; k++)
        setting_value[k] = SETTING_RESET[k];
      lanes_on = 4'hF;
    endtask

    // The radio holds its sync off for 40 cycles after the release, so the pulse never meets
    // the release in the reset synchroniser.  phase picks the parity of the first sync edge.
    task automatic start_sync(input int phase);
      longint start;
      lane_cycles(40);
      start = now_edge() + 8;
      u_radio.sync_period = 64;
      u_radio.sync_origin = start + ((phase - start) % 2 + 2) % 2;
      u_radio.sync_hold   = 0;
      lane_cycles(80);
      u_amp.judge_switch = 1;
      for (int l = 0; l < LANES; l++) begin
        clip_from[l] = u_amp.sync_edge + 4;
        clip_to[l]   = u_amp.sync_edge + 4;
      end
    endtask

    task automatic engine_reset_cycle(input int hold_cycles, input int phase);
      @(negedge clk_lane);
      assert_engine_reset();
      lane_cycles(hold_cycles);
      release_engine_reset();
      start_sync(phase);
      wait_ready(20000.0);
    endtask

    task automatic power_on(input int phase);
      u_radio.sync_hold = 1;
      lanes_on = 4'hF;
      for (int l = 0; l < LANES; l++) begin
        u_radio.lane_check[l].set_rule(RULE_ANY);
        u_radio.lane_check[l].set_rule_from(RULE_ZERO, 6);
      end
      lane_cycles(64);
      u_ahb.bus_reset_release();
      @(negedge clk_lane);
      release_engine_reset();
      read_id();
      start_sync(phase);
      wait_ready(20000.0);
    endtask

    task automatic read_id();
      logic [31:0] id;
      rd(A_ID, id);
      check(id[31:16] == 16'h4450, $sformatf("ID.DEVICE expected 4450, actual %04h", id[31:16]));
      check(id[15:8] == 8'h03, $sformatf("ID.VERSION expected 03, actual %02h", id[15:8]));
      check(id[7:0] == 2 || id[7:0] == 3, $sformatf("ID.BRANCHES expected 2 or 3, actual %0d", id[7:0]));
      branches = (id[7:0] == 3) ? 3 : 2;
      coefs    = 2 * branches;
      for (int l = 0; l < LANES; l++)
        u_radio.lane_check[l].branches = branches;
    endtask

    // ==========================================================================
    // Streams and learning settings
    // ==========================================================================
    task automatic stream_all(input int amplitude);
      for (int l = 0; l < LANES; l++) begin
        u_radio.amplitude[l] = amplitude;
        u_radio.source[l]    = u_radio.SOURCE_RANDOM;
      end
    endtask

    task automatic frames_every(input int period);
      u_radio.frame_origin = now_edge() + 3;
      u_radio.frame_period = period;
    endtask

    task automatic set_capture(input int length, input int offset, input int phase);
      wr(A_CAPTURE, (32'(phase) << 28) | (32'(offset) << 16) | 32'(length));
      u_amp.loop_delay = 2 * offset + 2 + phase;
    endtask

    // ==========================================================================
    // Capture alignment: z[j] = y(S + 2j - 2 - P), obs[j] registered at S + 2*OFFSET + 2j
    // ==========================================================================
    int capture_clamped;

    task automatic check_capture(input int lane, input int length, input int offset, input int phase,
                                 output longint start);
      int          count;
      int          picks [$];
      logic [31:0] lane_word [$];
      logic [31:0] obs_word  [$];
      logic [31:0] data;
      longint      first;
      longint      candidate;
      int          score;
      int          best;
      int          bad;

      count = 256 * (length + 1);
      for (int j = 0; j < 6; j++)
        picks.push_back(j);
      for (int j = 1; j < 16; j++)
        picks.push_back(j * count / 16 + (j % 3));
      for (int j = count - 4; j < count; j++)
        picks.push_back(j);
      foreach (picks[k]) begin
        rd(W_CAP_LANE + 16'(4 * picks[k]), data);
        lane_word.push_back(data);
        rd(W_CAP_OBS + 16'(4 * picks[k]), data);
        obs_word.push_back(data);
      end
      capture_clamped = 0;
      foreach (lane_word[k])
        if (lane_word[k][31:16] == 16'h8001 || lane_word[k][15:0] == 16'h8001)
          capture_clamped++;

      // low-entropy streams (saturated corners) repeat, so every candidate S is scored on all picks
      start = -1;
      best  = -1;
      first = now_edge() - RING + 64;
      if (first < 1)
        first = 1;
      for (longint t = now_edge() - 2; t >= first; t--) begin
        if (u_amp.output_at(lane, t) != lane_word[0])
          continue;
        candidate = t + 2 + phase;
        if (!u_amp.is_div2_edge(candidate))
          continue;
        score = 0;
        foreach (picks[k]) begin
          if (u_amp.output_at(lane, candidate + 2 * picks[k] - 2 - phase) == lane_word[k])
            score++;
          if (u_amp.observed_at(candidate + 2 * offset + 2 * picks[k]) == obs_word[k])
            score++;
        end
        if (score > best) begin
          best  = score;
          start = candidate;
        end
        if (score == 2 * picks.size())
          break;
      end
      if (start < 0) begin
        fail($sformatf("lane %0d capture: no clk_div2 edge S gives z[0] = %08h (OFFSET %0d, TAP_PHASE %0d)",
                       lane, lane_word[0], offset, phase));
        return;
      end

      bad = 0;
      foreach (picks[k]) begin
        longint edge_z;
        longint edge_o;
        edge_z = start + 2 * picks[k] - 2 - phase;
        edge_o = start + 2 * offset + 2 * picks[k];
        if (u_amp.output_at(lane, edge_z) != lane_word[k]) begin
          bad++;
          fail($sformatf("lane %0d capture z[%0d]: expected y(%0d) = %08h, actual %08h", lane, picks[k], edge_z,
                         u_amp.output_at(lane, edge_z), lane_word[k]));
        end else if (u_amp.observed_at(edge_o) != obs_word[k]) begin
          bad++;
          fail($sformatf("lane %0d capture obs[%0d]: expected obs_iq at clk_div2 edge %0d = %08h, actual %08h",
                         lane, picks[k], edge_o, u_amp.observed_at(edge_o), obs_word[k]));
        end else begin
          group_checks++;
        end
      end
      if (bad != 0)
        start = -1;
      $display("  capture of lane %0d: %0d samples, S = edge %0d (sync at %0d), %0d of %0d read back agree",
               lane, count, start, u_amp.sync_edge, picks.size() - bad, picks.size());
    endtask

    // ==========================================================================
    // Correlation sums from the bench's own record of the capture
    // ==========================================================================
    typedef longint sum_t [64];

    function automatic void bench_sums(input int lane, input longint start, input int count, input int offset,
                                       input int phase, input int gain, output sum_t sum_re, output sum_t sum_im,
                                       output longint energy_z);
      longint o_re  [$];
      longint o_im  [$];
      longint p_re  [$];
      longint p_im  [$];
      longint z_re  [$];
      longint z_im  [$];
      longint basis_re [6];
      longint basis_im [6];
      logic [31:0] word;
      longint re;
      longint im;
      longint e;
      int     t;

      for (int k = 0; k < 64; k++) begin
        sum_re[k] = 0;
        sum_im[k] = 0;
      end
      energy_z = 0;
      for (int k = 0; k < count; k++) begin
        word = u_amp.observed_at(start + 2 * offset + 2 * k);
        re   = sat16(round14(part_re(word) * gain));
        im   = sat16(round14(part_im(word) * gain));
        o_re.push_back(re);
        o_im.push_back(im);
        e = envelope(pack(re, im));
        p_re.push_back(sat16(round15(re * e)));
        p_im.push_back(sat16(round15(im * e)));
        word = u_amp.output_at(lane, start + 2 * k - 2 - phase);
        z_re.push_back(part_re(word));
        z_im.push_back(part_im(word));
        energy_z += part_re(word) * part_re(word) + part_im(word) * part_im(word);
      end
      for (int k = 0; k < count; k++) begin
        for (int m = 0; m < branches; m++) begin
          basis_re[2*m]   = (k - m >= 0) ? o_re[k-m] : 0;
          basis_im[2*m]   = (k - m >= 0) ? o_im[k-m] : 0;
          basis_re[2*m+1] = (k - m >= 0) ? p_re[k-m] : 0;
          basis_im[2*m+1] = (k - m >= 0) ? p_im[k-m] : 0;
        end
        t = 0;
        for (int i = 0; i < coefs; i++)
          for (int j = i; j < coefs; j++) begin
            sum_re[t] += basis_re[i] * basis_re[j] + basis_im[i] * basis_im[j];
            sum_im[t] += basis_re[i] * basis_im[j] - basis_im[i] * basis_re[j];
            t++;
          end
        for (int i = 0; i < coefs; i++) begin
          sum_re[t] += basis_re[i] * z_re[k] + basis_im[i] * z_im[k];
          sum_im[t] += basis_re[i] * z_im[k] - basis_im[i] * z_re[k];
          t++;
        end
      end
    endfunction

    function automatic logic [31:0] energy_register(longint energy);
      longint shifted;
      shifted = energy >>> 12;
      if (shifted > 64'sh0000_0000_FFFF_FFFF)
        return 32'hFFFF_FFFF;
      return shifted[31:0];
    endfunction

    task automatic check_gram(input int lane, input longint start, input int length, input int offset,
                              input int phase, input int gain);
      sum_t        sum_re;
      sum_t        sum_im;
      longint      energy_z;
      logic [63:0] word_re;
      logic [63:0] word_im;
      int          sums;
      int          bad;
      longint      largest;
      int          bits;

      sums = coefs * (coefs + 3) / 2;
      bench_sums(lane, start, 256 * (length + 1), offset, phase, gain, sum_re, sum_im, energy_z);
      bad     = 0;
      largest = 0;
      for (int t = 0; t < sums; t++) begin
        mem_read(W_GRAM, 64 * lane + 2 * t, word_re);
        mem_read(W_GRAM, 64 * lane + 2 * t + 1, word_im);
        if (word_re != sum_re[t] || word_im != sum_im[t]) begin
          bad++;
          fail($sformatf("lane %0d Gram sum %0d: expected (%0d, %0d), actual (%0d, %0d)", lane, t, sum_re[t],
                         sum_im[t], $signed(word_re), $signed(word_im)));
        end else begin
          group_checks++;
        end
        if (sum_re[t] > largest)
          largest = sum_re[t];
        if (-sum_re[t] > largest)
          largest = -sum_re[t];
        if (sum_im[t] > largest)
          largest = sum_im[t];
        if (-sum_im[t] > largest)
          largest = -sum_im[t];
      end
      bits = 1;
      while ((64'sd1 <<< bits) <= largest)
        bits++;
      expect_reg(A_ENERGY_Z, 32'hFFFF_FFFF, energy_register(energy_z), "ENERGY_Z");
      expect_reg(A_ENERGY_O, 32'hFFFF_FFFF, energy_register(sum_re[0]), "ENERGY_O");
      $display("  Gram sums of lane %0d: %0d of %0d agree, largest part %0d (%0d bits with sign)", lane,
               sums - bad, sums, largest, bits + 1);
    endtask

    // ==========================================================================
    // Wrap-up
    // ==========================================================================
    task automatic finish_bench();
      group_begin("lane outputs");
      for (int l = 0; l < LANES; l++) begin
        u_radio.lane_check[l].drain();
        u_radio.lane_check[l].judge_held();
        if (u_radio.lane_check[l].deferred)
          fail($sformatf("lane %0d: %0d outputs never judged, set unknown", l, u_radio.lane_check[l].waiting.size()));
        group_checks += int'(u_radio.lane_check[l].checked);
        group_fails  += int'(u_radio.lane_check[l].mismatches);
        $display("  lane %0d: %0d samples judged, %0d of them after an enable, %0d mismatches, %0d not judged", l,
                 u_radio.lane_check[l].checked, u_radio.lane_check[l].held_checked, u_radio.lane_check[l].mismatches,
                 u_radio.lane_check[l].unjudged);
        $display("  lane %0d: %0d judged samples with a part at -32767, %0d at -32768", l,
                 u_radio.lane_check[l].negative_full, u_radio.lane_check[l].forbidden);
      end
      if (u_amp.switch_errors != 0)
        group_fails++;
      group_end();
      $display("  AHB: %0d transfers, longest wait %0d hclk cycles, %0d cycles of bus reset judged, %0d protocol errors",
               u_ahb.transfers, u_ahb.longest_wait, u_ahb.reset_checks, u_ahb.protocol_errors);
      finished = 1;
      if (total_fails == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

    // ==========================================================================
    // Runs
    // ==========================================================================
    // ==========================================================================
    // Learning turns
    // ==========================================================================
    // One learning turn: RUN is cleared as soon as the turn starts, so exactly one lane is served.
    task automatic one_turn(input real timeout_ns, output int lane, output logic [31:0] status, output bit swapped);
      logic [31:0] busy_status;
      defer_lanes(lanes_on);
      set_ctrl(lanes_on, 1);
      wait_busy(20000.0, busy_status);
      set_ctrl(lanes_on, 0);
      wait_turn_end(timeout_ns, status);
      lane = int'(status[9:8]);
      resolve_turn(lane, swapped);
      for (int l = 0; l < LANES; l++)
        if (l != lane && u_radio.lane_check[l].deferred)
          u_radio.lane_check[l].resolve(u_radio.lane_check[l].active, 0);
      clear_status(status);
    endtask

    task automatic load_all_lanes(input int entry, input int seed);
      bit          swapped;
      logic [31:0] status;
      for (int l = 0; l < LANES; l++)
        host_load(l, entry, mild_set(seed + l), 1, 1, swapped, status);
    endtask

    task automatic check_settings(input string what);
      for (int k = 0; k < SETTINGS; k++)
        expect_reg(SETTING_ADDR[k], SETTING_MASK[k], setting_value[k], what);
    endtask

    task automatic check_after_engine_reset();
      logic [31:0] data;
      cset_t       set;
      int          entry;
      bit          bank;
      for (int k = 0; k < SETTINGS; k++)
        expect_reg(SETTING_ADDR[k], SETTING_MASK[k], SETTING_RESET[k], "reset value");
      expect_reg(A_STATUS, 32'h0000_307F, 32'h0, "STATUS after reset");
      for (int l = 0; l < LANES; l++) begin
        expect_reg(A_CLIP0 + 16'(4 * l), 32'hFFFF_FFFF, 32'h0, "CLIP after reset");
        read_active(l, entry, bank);
        check(entry == 0 && bank == 0, $sformatf("ACTIVE%0d after reset: entry %0d bank %0d", l, entry, bank));
        read_set(l, 0, set);
        check(same_set(set, identity_set()),
              $sformatf("lane %0d history entry 0 after reset:%s, expected the identity set", l, hex_set(set, coefs)));
      end
    endtask

    // ==========================================================================
    // workload: four lanes at full rate, one learning turn each
    // ==========================================================================
    task automatic run_workload();
      bit          swapped;
      logic [31:0] status;
      real         error_before [LANES];
      real         error_after  [LANES];
      longint      window_from;
      longint      window_to;
      real         lane_rate;
      real         rate;
      longint      latency_max;
      longint      latency_min;
      longint      latency;
      longint      first;
      logic [31:0] data;
      logic [31:0] clear_data [LANES];
      logic [31:0] words [$];
      int          full;

      group_begin("workload set-up");
      power_on(0);
      wr(A_SETTLE, 16);
      set_capture(0, 6, 0);
      u_amp.pa_kind = u_amp.PA_COMPRESSING;
      frames_every(999);
      group_end();

      group_begin("workload latency");
      @(negedge clk_lane);
      u_radio.start_latency();
      stream_all(10000);
      window_from = now_edge() + 64;
      for (int l = 0; l < LANES; l++)
        u_radio.lane_check[l].window_start = window_from;
      lane_cycles(200);
      latency_max = 0;
      latency_min = 1000;
      for (int l = 0; l < LANES; l++) begin
        latency = u_radio.latency(l);
        check(latency == LATENCY, $sformatf("lane %0d latency expected %0d, measured %0d clk_lane cycles", l,
                                            LATENCY, latency));
        if (latency > latency_max)
          latency_max = latency;
        if (latency < latency_min)
          latency_min = latency;
      end
      group_end();

      // Lane 0 at full scale, lane 1 one input in seven at full scale and near-full-scale
      // words between, lane 2 the corner source, lane 3 none, all at the identity set
      group_begin("workload full-scale counts");
      expect_clips("counts before any full-scale output");
      first = now_edge() + 4;
      u_radio.place_full(0, first, 1500, 1, 0);
      u_radio.place_full(1, first, 1500, 7, 1);
      u_radio.source[2] = u_radio.SOURCE_FULL_SCALE;
      lane_cycles(700);
      expect_clips("counts during full-scale traffic");
      lane_cycles(800);
      u_radio.source[2] = u_radio.SOURCE_RANDOM;
      lane_cycles(40);
      expect_clips("counts after full-scale traffic");
      expect_reg(A_CLIP0, 32'hFFFF_FFFF, 32'd1500, "CLIP0 after 1500 full-scale outputs");
      expect_reg(A_CLIP0 + 16'h4, 32'hFFFF_FFFF, 32'd215, "CLIP1 after 215 full-scale outputs");
      expect_reg(A_CLIP0 + 16'hC, 32'hFFFF_FFFF, 32'd0, "CLIP3 without full-scale outputs");
      group_end();

      // Every lane at the identity set: parts at and next to full scale, then a stream with
      // -32768 in I or in Q, which left as 0x8000 before ECO 2 and leaves as 0x8001 now
      group_begin("workload negative full scale");
      for (int l = 0; l < LANES; l++)
        clear_clip(l, 32'h0);
      first = now_edge() + 4;
      for (int l = 0; l < LANES; l++) begin
        identity_stream(l, words);
        place_words(l, first, words);
      end
      lane_cycles(words.size() + 40);
      for (int l = 0; l < LANES; l++) begin
        identity_stream(l, words);
        expect_identity(l, first, words, "identity set", full);
        expect_reg(A_CLIP0 + 16'(4 * l), 32'hFFFF_FFFF, 32'(full),
                   $sformatf("CLIP%0d after %0d outputs at -32767 or +32767", l, full));
      end
      expect_clips("counts of outputs at -32767 and +32767");
      group_end();

      u_amp.start_measure();
      lane_cycles(3000);
      for (int l = 0; l < LANES; l++)
        error_before[l] = u_amp.stop_measure(l);

      group_begin("workload learning turns");
      defer_lanes(4'hF);
      set_ctrl(4'hF, 1);
      for (int turn = 0; turn < LANES; turn++) begin
        wait_status(TURN_END, 100000.0, status);
        check(status[S_TURN_DONE], $sformatf("turn %0d ended without TURN_DONE (STATUS %08h)", turn, status));
        check(ended_lane(status, turn), $sformatf("turn %0d ended in lane %0d", turn, status[9:8]));
        clear_status(status);
        if (turn == LANES - 2) begin
          // stop after the turn that follows, which has started or is about to
          do
            rd(A_STATUS, status);
          while (!(status[S_BUSY] && status[9:8] == LANES - 1) && !status[S_TURN_DONE]);
          set_ctrl(4'hF, 0);
        end
      end

      // memories are the engine's until the last turn ends
      wait_idle(100000.0, status);
      for (int l = 0; l < LANES; l++) begin
        resolve_turn(l, swapped);
        check(swapped, $sformatf("turn of lane %0d: the new set never went live", l));
        if (swapped)
          $display("  lane %0d: entry %0d live from sample %0d (frame strobe %0d), set%s", l, active_entry[l],
                   u_radio.lane_check[l].swap_index, u_radio.lane_check[l].is_frame(u_radio.lane_check[l].swap_index),
                   hex_set(u_radio.lane_check[l].active, coefs));
        check(u_radio.lane_check[l].swap_index < 0 || u_radio.lane_check[l].is_frame(u_radio.lane_check[l].swap_index),
              $sformatf("lane %0d swap at sample %0d without a frame strobe", l, u_radio.lane_check[l].swap_index));
      end
      wait_idle(100000.0, status);
      group_end();

      group_begin("workload error against linear");
      u_amp.start_measure();
      lane_cycles(3000);
      for (int l = 0; l < LANES; l++) begin
        error_after[l] = u_amp.stop_measure(l);
        $display("  lane %0d: amplifier error %0.1f dB before learning, %0.1f dB after", l, error_before[l], error_after[l]);
        check(error_after[l] < error_before[l] - 3.0, $sformatf("lane %0d error did not fall by 3 dB: %0.1f -> %0.1f dB", l,
                                                   error_before[l], error_after[l]));
      end
      group_end();

      // The learned sets undo the amplifier's compression, so loud inputs saturate in the actuator.
      group_begin("workload full-scale counts after learning");
      expect_clips("counts kept through the learning turns");
      clear_data[0] = 32'h0000_0000;
      clear_data[1] = 32'hFFFF_FFFF;
      clear_data[2] = 32'h1234_5678;
      clear_data[3] = 32'h0000_0001;
      for (int l = 0; l < LANES; l++)
        clear_clip(l, clear_data[l]);
      expect_clips("counts after their clear");
      stream_all(31000);
      lane_cycles(1000);
      expect_clips("counts of saturating outputs");
      lane_cycles(1000);
      stream_all(10000);
      lane_cycles(40);
      for (int l = 0; l < LANES; l++) begin
        read_clip(l, "counts after saturating traffic", data);
        check(data != 0, $sformatf("lane %0d: no output saturated at amplitude 31000 after learning", l));
        $display("  lane %0d: %0d saturated outputs of the learned set at amplitude 31000", l, data);
      end
      group_end();

      group_begin("workload throughput");
      rate = -1.0;
      for (int l = 0; l < LANES; l++) begin
        window_to = u_radio.lane_check[l].last_judged + 1;
        lane_rate = real'(u_radio.lane_check[l].window_checked) /
                    (u_radio.time_of(window_to) - u_radio.time_of(window_from));
        check(u_radio.lane_check[l].window_checked == window_to - window_from,
              $sformatf("lane %0d gave %0d good samples of %0d", l, u_radio.lane_check[l].window_checked,
                        window_to - window_from));
        if (rate < 0.0 || lane_rate < rate)
          rate = lane_rate;
      end
      group_end();
      $display("FIGURE tx_gsps %0.5f", rate);
      $display("FIGURE tx_latency_cycles %0d", latency_max);
      $display("FIGURE tx_latency_spread %0d", latency_max - latency_min);
    endtask

    // ==========================================================================
    // reset_engine: rst_n alone in mid-traffic, at both divider phases
    // ==========================================================================
    task automatic run_reset_engine();
      logic [31:0] data;
      logic [31:0] status;
      int          resp;
      int          waits;
      int          errors;
      int          lane;
      bit          swapped;
      longint      start;
      int          phase;
      cset_t       gain;

      group_begin("reset_engine set-up");
      power_on(0);
      wr(A_SETTLE, 16);
      set_capture(0, 6, 0);
      stream_all(9000);
      frames_every(257);
      load_all_lanes(2, 1);
      group_end();

      group_begin("rst_n meets a waiting transfer");
      errors = 0;
      for (int d = 0; d < 10; d++) begin
        wr(A_SETTLE, 32'h100 + d);
        fork
          u_ahb.transfer(A_SETTLE, 0, 0, 3'b010, 2'b10, 0, -1, data, resp, waits);
          begin
            bus_cycles(1 + d);
            @(negedge clk_lane);
            assert_engine_reset();
          end
        join
        check(resp == OKAY || resp == ERROR, $sformatf("read with rst_n after %0d cycles ended %s", d, resp_name(resp)));
        if (resp == OKAY)
          check(data == 32'h100 + d, $sformatf("read with rst_n after %0d cycles: expected %08h, actual %08h", d,
                                                32'h100 + d, data));
        else
          errors++;
        lane_cycles(40);
        check(ahb_hreadyout, "ahb_hreadyout low while rst_n is asserted and the bus is idle");
        lane_cycles(20);

        // a count read in the first hclk cycle after the release
        fork
          u_ahb.transfer(A_CLIP0 + 16'(4 * (d % 4)), 0, 0, 3'b010, 2'b10, 0, -1, data, resp, waits);
          begin
            @(negedge hclk);
            @(negedge clk_lane);
            release_engine_reset();
          end
        join
        check(resp == ERROR, $sformatf("CLIP%0d read in the first cycle after rst_n: expected ERROR, actual %s",
                                       d % 4, resp_name(resp)));
        start_sync(d % 2);
        wait_ready(20000.0);
        expect_reg(A_SETTLE, 32'hFFFF, 32'h40, "SETTLE after rst_n");
      end
      check(errors > 0, "no read was waiting on the handshake when rst_n fell");
      $display("  %0d of 10 reads met by rst_n ended with ERROR, the rest completed", errors);
      group_end();

      for (int r = 0; r < 4; r++) begin
        phase = (r == 1 || r == 2) ? 1 : 0;
        group_begin($sformatf("rst_n alone, phase %0d", phase));
        wr(A_SETTLE, 16);
        wr(A_TIMEOUT, 32'h2345);
        wr(A_RES_FLOOR, 32'h5);
        // lane r takes a gain of 1.5 in place of its mild set and saturates on every
        // third input, up to the first sync
        gain = make_set(pack(24576, 0), 0, 0, 0, 0, 0);
        for (int l = 0; l < LANES; l++)
          host_load(l, 3 + r, (l == r) ? gain : mild_set(5 + 4 * r + l), 1, 1, swapped, status);
        u_radio.place_full(r, now_edge() + 2, 64'h1000_0000, 3, 0);

        // a turn in its capture or correlation, where nothing can swap yet
        set_ctrl(4'hF, 1);
        wait_busy(20000.0, status);
        lane_cycles(900);
        read_clip(r, "count before rst_n", data);
        check(data != 0, $sformatf("lane %0d: no saturated output counted before rst_n", r));
        @(negedge clk_lane);
        assert_engine_reset();
        lane_cycles(12);
        expect_error(A_STATUS, 0, 0, "engine register in reset");
        expect_error(W_HISTORY, 0, 0, "memory in reset");
        expect_reg(A_HSTATUS, 32'h3, 32'h0, "HSTATUS in reset");
        expect_reg(A_ID, 32'hFFFF_FF00, 32'h4450_0300, "ID in reset");
        lane_cycles(30);

        // an access in the first hclk cycle after the release
        fork
          u_ahb.transfer(A_CAPTURE, 0, 0, 3'b010, 2'b10, 0, -1, data, resp, waits);
          begin
            @(negedge hclk);
            @(negedge clk_lane);
            release_engine_reset();
          end
        join
        check(resp == ERROR, $sformatf("access in the first cycle after rst_n: expected ERROR, actual %s",
                                       resp_name(resp)));

        // The identity set passes full-scale outputs before the sync, which are never counted.
        u_radio.full_to[r] = (release_edge + 20 > now_edge() + 2) ? release_edge + 20 : now_edge() + 2;
        lane_cycles(100);
        expect_error(A_SETTLE, 1, 32'h77, "engine register before the first sync");
        expect_reg(A_HSTATUS, 32'h3, 32'h0, "HSTATUS before the first sync");
        start_sync(phase);
        wait_ready(20000.0);
        check(((u_amp.sync_edge % 2) + 2) % 2 == phase, $sformatf("first sync at edge %0d, wanted phase %0d",
                                                                u_amp.sync_edge, phase));
        check_after_engine_reset();

        // counting from the sync on
        u_radio.place_full(r, now_edge() + 2, 333, 1, 0);
        lane_cycles(333 + 40);
        expect_reg(A_CLIP0 + 16'(4 * r), 32'hFFFF_FFFF, 32'd333, "CLIP after 333 full-scale outputs following rst_n");

        // capture alignment and switch timing at this phase, with every third input of lane 0 at full scale
        wr(A_SETTLE, 16);
        set_capture(0, 5 + r % 2, r % 2);
        u_radio.place_full(0, now_edge() + 2, 64'h1000_0000, 3, 0);
        one_turn(100000.0, lane, status, swapped);
        check_capture(lane, 0, 5 + r % 2, r % 2, start);
        u_radio.full_to[0] = now_edge() + 2;
        check(capture_clamped > 0, $sformatf("no sample of lane %0d read back at -32767 at TAP_PHASE %0d", lane, r % 2));
        $display("  %0d of the lane samples read back hold a part at -32767", capture_clamped);
        group_end();
      end
    endtask

    // ==========================================================================
    // reset_fabric: hresetn alone in mid-traffic, at both divider phases
    // ==========================================================================
    task automatic run_reset_fabric();
      logic [15:0] target [4];
      logic [15:0] addr;
      logic [31:0] old_value;
      logic [31:0] read_value;
      logic [31:0] wdata;
      logic [31:0] data;
      logic [31:0] status;
      logic [31:0] id;
      int          resp;
      int          waits;
      int          index;
      int          kind;
      int          written;
      int          kept;
      int          lane;
      longint      start;
      bit          swapped;
      longint      first;
      longint      last;
      longint      low;
      longint      high;
      longint      kept_from;
      longint      kept_to;
      longint      clear_from;
      bit          cleared;
      bit          unchanged;
      string       pattern;

      target[0] = A_RES_FLOOR;
      target[1] = A_CURV_FLOOR;
      target[2] = A_STEP_BOUND;
      target[3] = A_TIMEOUT;

      group_begin("reset_fabric set-up");
      power_on(0);
      wr(A_SOLVE, 1);
      rd(A_ID, id);
      stream_all(9000);
      frames_every(257);
      u_amp.pa_kind = u_amp.PA_COMPRESSING;
      group_end();

      for (int phase = 0; phase < 2; phase++) begin
        if (phase == 1) begin
          group_begin("reset_fabric phase change");
          engine_reset_cycle(80, 1);
          group_end();
        end

        group_begin($sformatf("hresetn alone, phase %0d", phase));
        wr(A_SETTLE, 16);
        set_capture(0, 6, 0);
        wr(A_TIMEOUT, 32'h4000);
        wr(A_FLOOR_O, 32'h100);
        load_all_lanes(4, 9 + phase);
        set_ctrl(4'b0111, 0);
        defer_lanes(lanes_on);
        set_ctrl(4'b0111, 1);
        wait_busy(20000.0, status);

        written = 0;
        kept    = 0;
        for (int d = 0; d < 16; d++) begin
          addr   = target[d % 4];
          index  = setting_index(addr);
          old_value = setting_value[index];
          wdata  = old_value ^ SETTING_MASK[index];
          u_ahb.transfer(addr, 1, wdata, 3'b010, 2'b10, 0, d, data, resp, waits);
          if (resp == OKAY)
            setting_value[index] = wdata & SETTING_MASK[index];
          if (resp != ABORT)
            u_ahb.bus_reset_assert();
          bus_cycles(1 + d % 3);

          // first cycle after the release
          kind = d % 4;
          case (kind)
            0: begin
              u_ahb.transfer(A_FLOOR_O, 1, 32'h100 + d, 3'b010, 2'b10, 1, -1, data, resp, waits);
              check(resp == OKAY || resp == ERROR, $sformatf("first write after hresetn ended %s", resp_name(resp)));
              if (resp == OKAY)
                setting_value[setting_index(A_FLOOR_O)] = 32'h100 + d;
            end
            1: begin
              u_ahb.transfer(A_ID, 0, 0, 3'b010, 2'b10, 1, -1, data, resp, waits);
              check(resp == OKAY && data == id && waits == 0,
                    $sformatf("ID in the first cycle after hresetn: %s %08h after %0d waits", resp_name(resp), data, waits));
            end
            2: begin
              u_ahb.transfer(A_HSTATUS, 0, 0, 3'b010, 2'b10, 1, -1, data, resp, waits);
              check(resp == OKAY && data[1] == 0,
                    $sformatf("HSTATUS in the first cycle after hresetn: %s %08h", resp_name(resp), data));
            end
            default: begin
              u_ahb.transfer(A_SETTLE, 0, 0, 3'b010, 2'b10, 1, -1, data, resp, waits);
              check(resp == ERROR || (resp == OKAY && data == setting_value[setting_index(A_SETTLE)]),
                    $sformatf("SETTLE read in the first cycle after hresetn: %s %08h", resp_name(resp), data));
            end
          endcase
          wait_ready(5000.0);

          rd(addr, read_value);
          check(read_value == old_value || read_value == (wdata & SETTING_MASK[index]),
                $sformatf("register %04h after hresetn during its write: %08h, neither old %08h nor new %08h", addr,
                          read_value, old_value, wdata & SETTING_MASK[index]));
          if (read_value == (wdata & SETTING_MASK[index]))
            written++;
          else
            kept++;
          setting_value[index] = read_value;
        end
        $display("  16 writes met by hresetn: %0d performed whole, %0d not performed", written, kept);

        // the turn goes on and finishes; settings and enables survive
        set_ctrl(4'b0111, 0);
        wait_turn_end(100000.0, status);
        check((status & TURN_END) != 0, $sformatf("turn under hresetn did not end (STATUS %08h)", status));
        lane = int'(status[9:8]);
        for (int l = 0; l < 3; l++)
          resolve_turn(l, swapped);
        clear_status(status);
        check_settings("setting after hresetn alone");
        check_capture(lane, 0, 6, 0, start);
        set_ctrl(4'hF, 0);
        group_end();
      end

      // Every lane at the identity set, with full-scale inputs at its own spacing
      group_begin("hresetn alone and the full-scale counts");
      for (int l = 0; l < LANES; l++)
        host_load(l, 6, identity_set(), 1, 1, swapped, status);
      u_radio.place_full(0, now_edge() + 2, 64'h1000_0000, 1, 0);
      u_radio.place_full(1, now_edge() + 2, 64'h1000_0000, 2, 0);
      u_radio.place_full(2, now_edge() + 2, 64'h1000_0000, 5, 1);
      u_radio.place_full(3, now_edge() + 2, 64'h1000_0000, 16, 0);
      lane_cycles(300);
      expect_clips("counts before the bus resets");

      // a count read in the first cycle after each bus reset, then every count
      pattern = "";
      for (int l = 0; l < LANES; l++) begin
        u_ahb.bus_reset_assert();
        bus_cycles(1 + l % 3);
        first = now_edge();
        u_ahb.transfer(A_CLIP0 + 16'(4 * l), 0, 0, 3'b010, 2'b10, 1, -1, data, resp, waits);
        last = now_edge();
        unchanged = clip_agrees(l, first, last, data, low, high);
        check(resp == ERROR || (resp == OKAY && unchanged),
              $sformatf("CLIP%0d read in the first cycle after hresetn: %s %08h, expected ERROR or %0d to %0d", l,
                        resp_name(resp), data, low, high));
        pattern = {pattern, $sformatf(" %s", resp_name(resp))};
        wait_ready(5000.0);
        expect_clips("counts after hresetn alone");
      end
      $display("  count reads in the first cycle after hresetn:%s", pattern);

      // A clear met by the bus reset either cleared its count or left it counting on.
      pattern = "";
      for (int k = 0; k < 8; k++) begin
        lane       = k % 4;
        kept_from  = clip_from[lane];
        kept_to    = clip_to[lane];
        clear_from = now_edge();
        u_ahb.transfer(A_CLIP0 + 16'(4 * lane), 1, 32'hFFFF_FFFF, 3'b010, 2'b10, 0, k, data, resp, waits);
        if (resp != ABORT)
          u_ahb.bus_reset_assert();
        bus_cycles(1 + k % 3);
        u_ahb.bus_reset_release();
        wait_ready(5000.0);
        first = now_edge();
        rd(A_CLIP0 + 16'(4 * lane), data);
        last = now_edge();
        unchanged         = clip_agrees(lane, first, last, data, low, high);
        clip_from[lane]   = clear_from;
        clip_to[lane]     = first;
        cleared           = clip_agrees(lane, first, last, data, low, high);
        check(cleared || unchanged,
              $sformatf("CLIP%0d after a clear met by hresetn %0d cycles into its data phase: %08h, neither cleared nor kept",
                        lane, k, data));
        if (!cleared) begin
          clip_from[lane] = kept_from;
          clip_to[lane]   = kept_to;
        end
        pattern = {pattern, cleared ? "1" : "0"};
      end
      $display("  clears met by hresetn 0 to 7 cycles into the data phase, 1 where performed: %s", pattern);
      for (int l = 0; l < LANES; l++)
        u_radio.full_to[l] = now_edge() + 2;
      lane_cycles(40);
      expect_clips("counts after the bus resets");
      group_end();
    endtask

    // ==========================================================================
    // engine_meet: AHB requests that meet the engine, and the slave's own rules
    // ==========================================================================
    task automatic run_engine_meet();
      logic [31:0] data;
      logic [31:0] data_b;
      logic [31:0] status;
      logic [63:0] word;
      logic [63:0] history_pattern;
      logic [63:0] gram_pattern;
      int          resp;
      int          resp_b;
      int          waits;
      int          lane;
      int          entry;
      int          moves;
      int          done_seen;
      int          entries_after;
      int          outcome [2];
      int          idle_rounds;
      bit          stopped;
      string       pattern;
      real         limit;
      logic [31:0] staged;
      logic [63:0] expected;
      bit          bank;
      bit          swapped;
      longint      start;
      logic [15:0] unmapped [7];
      logic [15:0] read_only [6];
      logic [15:0] windows [10];
      longint      first;
      longint      last;
      longint      low;
      longint      high;
      longint      last_full;
      longint      sample;
      longint      base;
      longint      clear_edge;
      longint      latency_min;
      longint      latency_max;
      bit          cleared;
      string       counted;

      group_begin("engine_meet set-up");
      power_on(0);
      wr(A_SETTLE, 16);
      set_capture(0, 6, 0);
      stream_all(9000);
      frames_every(257);
      group_end();

      // Each clear meets a run of full-scale outputs whose last output L sits at the second
      // position of a clk_div2 cycle on even points and at the first on odd points. A clear
      // performed at edge C leaves y(C - 2) to y(L) counted, L - C + 3 outputs, which is even
      // on even points and odd on odd ones for every C of the write's window. An output of
      // the clear's own cycle lost or counted twice therefore shows as the wrong parity.
      // A read at edge R inside the run returns R - C, always even.
      group_begin("CLIP clear meeting full-scale outputs");
      latency_min = -1;
      latency_max = -1;
      for (int k = 0; k < 16; k++) begin
        lane = k % 4;
        u_radio.place_full(lane, now_edge() + 2, 64'h1000_0000, 1, 0);
        lane_cycles(40 + k);
        bus_cycles(k % 3);
        clear_clip(lane, 32'(k) << 28);
        first = now_edge();
        rd(A_CLIP0 + 16'(4 * lane), data);
        last = now_edge();
        cleared = clip_agrees(lane, first, last, data, low, high);
        check(data[0] == 1'b0 && cleared,
              $sformatf("CLIP%0d read inside a full-scale run: %0d, expected an even count from %0d to %0d", lane,
                        data, low, high));
        last_full = now_edge() + 30;
        while (!u_amp.is_div2_edge(last_full + 1 - k % 2))
          last_full++;
        u_radio.full_to[lane] = input_for(last_full) + 1;
        lane_cycles(last_full - now_edge() + 40);
        read_clip(lane, "count after a clear inside a full-scale run", data);
        if (k % 2 == 0)
          check(data[0] == 1'b0, $sformatf("CLIP%0d: %0d outputs counted after a clear inside a full-scale run ending at the second position, an odd count, so an output of the clear's own cycle was lost or counted twice",
                                           lane, data));
        else
          check(data[0] == 1'b1, $sformatf("CLIP%0d: %0d outputs counted after a clear inside a full-scale run ending at the first position, an even count, so an output of the clear's own cycle was lost or counted twice",
                                           lane, data));
        clear_edge = last_full + 3 - longint'(data);
        if (latency_min < 0 || clear_edge - clip_from[lane] < latency_min)
          latency_min = clear_edge - clip_from[lane];
        if (clear_edge - clip_from[lane] > latency_max)
          latency_max = clear_edge - clip_from[lane];
      end
      $display("  clears inside full-scale runs performed %0d to %0d clk_lane cycles after the write began",
               latency_min, latency_max);

      // One full-scale output at the first or the second position of a clk_div2 cycle,
      // swept from before the write to after its end. It must be cleared when it
      // leaves before the earliest clear edge and counted when it leaves after the
      // write, and either is allowed in between.
      for (int position = 0; position < 2; position++) begin
        counted = "";
        for (int j = 0; j < 24; j++) begin
          lane   = j % 4;
          base   = now_edge() + 40;
          sample = base - 10 + 2 * j;
          while (!u_amp.is_div2_edge(sample + position))
            sample++;
          u_radio.place_full(lane, input_for(sample), 1, 1, 0);
          while (now_edge() < base)
            @(negedge hclk);
          clear_clip(lane, 32'h0);
          lane_cycles((sample > now_edge() ? sample - now_edge() : 0) + 20);
          read_clip(lane, $sformatf("count after a clear and one full-scale output %0d cycles after the write began",
                                    sample - clip_from[lane]), data);
          counted = {counted, $sformatf(" %0d:%0d", sample - clip_from[lane], data)};
        end
        if (position == 0)
          $display("  one full-scale output at the first position, cycles after the write began:count%s", counted);
        else
          $display("  one full-scale output at the second position, cycles after the write began:count%s", counted);
      end

      // sizes other than word leave the count alone, and a read back to back with the clear sees it
      clear_clip(2, 32'h0);
      u_radio.place_full(2, now_edge() + 2, 101, 1, 0);
      lane_cycles(101 + 40);
      read_clip(2, "count of 101 full-scale outputs", data);
      u_ahb.transfer(A_CLIP0 + 16'h8, 1, 32'h0, 3'b001, 2'b10, 0, -1, data, resp, waits);
      check(resp == ERROR, $sformatf("halfword write to CLIP2: expected ERROR, actual %s", resp_name(resp)));
      u_ahb.transfer(A_CLIP0 + 16'h8, 1, 32'h0, 3'b000, 2'b10, 0, -1, data, resp, waits);
      check(resp == ERROR, $sformatf("byte write to CLIP2: expected ERROR, actual %s", resp_name(resp)));
      expect_reg(A_CLIP0 + 16'h8, 32'hFFFF_FFFF, 32'd101, "CLIP2 after refused halfword and byte writes");
      clip_from[2] = now_edge();
      u_ahb.transfer_pair(A_CLIP0 + 16'h8, 1, 32'h5A5A_5A5A, A_CLIP0 + 16'h8, 0, 0, data, resp, data_b, resp_b);
      clip_to[2] = now_edge();
      check(resp == OKAY && resp_b == OKAY && data_b == 32'h0,
            $sformatf("CLIP2 clear then read back to back: %s, %s %08h", resp_name(resp), resp_name(resp_b), data_b));
      expect_clips("counts after the clear sweeps");
      group_end();

      group_begin("AHB transfers and responses");
      u_ahb.transfer(A_ID, 0, 0, 3'b010, 2'b10, 0, -1, data, resp, waits);
      check(resp == OKAY && waits == 0, $sformatf("ID read: %s after %0d wait states", resp_name(resp), waits));
      expect_reg(A_HSTATUS, 32'h3, 32'h3, "HSTATUS when ready");
      wr(A_SETTLE, 32'h0000_0123);
      u_ahb.transfer(A_SETTLE, 1, 32'h0000_0456, 3'b000, 2'b10, 0, -1, data, resp, waits);
      check(resp == ERROR, $sformatf("byte write: expected ERROR, actual %s", resp_name(resp)));
      u_ahb.transfer(A_SETTLE, 0, 0, 3'b001, 2'b10, 0, -1, data, resp, waits);
      check(resp == ERROR, $sformatf("halfword read: expected ERROR, actual %s", resp_name(resp)));
      expect_reg(A_SETTLE, 32'hFFFF, 32'h123, "SETTLE after refused transfers");
      unmapped[0] = 16'h0008;
      unmapped[1] = 16'h004C;
      unmapped[2] = 16'h006C;
      unmapped[3] = 16'h0100;
      unmapped[4] = 16'h7FFC;
      unmapped[5] = 16'hD000;
      unmapped[6] = 16'h0080;
      foreach (unmapped[k]) begin
        expect_error(unmapped[k], 0, 0, "unmapped address");
        expect_error(unmapped[k], 1, 32'hFFFF_FFFF, "unmapped address");
      end
      u_ahb.transfer(A_SETTLE, 1, 32'h555, 3'b010, 2'b00, 0, -1, data, resp, waits);
      check(resp == OKAY && waits == 0, $sformatf("IDLE transfer: %s after %0d waits", resp_name(resp), waits));
      u_ahb.transfer(A_SETTLE, 1, 32'h555, 3'b010, 2'b01, 0, -1, data, resp, waits);
      check(resp == OKAY && waits == 0, $sformatf("BUSY transfer: %s after %0d waits", resp_name(resp), waits));
      expect_reg(A_SETTLE, 32'hFFFF, 32'h123, "SETTLE after IDLE and BUSY transfers");

      // read-write masks
      for (int k = 1; k < SETTINGS - 1; k++) begin
        wr(SETTING_ADDR[k], 32'hFFFF_FFFF);
        expect_reg(SETTING_ADDR[k], 32'hFFFF_FFFF, SETTING_MASK[k], "all-ones write");
        wr(SETTING_ADDR[k], SETTING_RESET[k]);
      end
      wr(A_SETTLE, 16);
      set_capture(0, 6, 0);
      read_only[0] = A_ID;
      read_only[1] = A_HSTATUS;
      read_only[2] = A_ACTIVE0;
      read_only[3] = A_ENERGY_Z;
      read_only[4] = A_ENERGY_O;
      read_only[5] = A_SOLVE_INFO;
      foreach (read_only[k]) begin
        rd(read_only[k], data);
        u_ahb.write(read_only[k], ~data, resp);
        check(resp == OKAY || resp == ERROR, $sformatf("write to read-only %04h ended %s", read_only[k], resp_name(resp)));
        expect_reg(read_only[k], 32'hFFFF_FFFF, data, "read-only register after a write");
      end

      // back to back, and behind another slave's wait states
      u_ahb.transfer_pair(A_SETTLE, 1, 32'h0000_0A5C, A_SETTLE, 0, 0, data, resp, data_b, resp_b);
      check(resp == OKAY && resp_b == OKAY && data_b == 32'h0A5C,
            $sformatf("write then read back to back: %s, %s %08h", resp_name(resp), resp_name(resp_b), data_b));
      u_ahb.transfer_pair(A_ID, 0, 0, A_SETTLE, 1, 32'h0000_0010, data, resp, data_b, resp_b);
      check(resp == OKAY && data[31:16] == 16'h4450 && resp_b == OKAY,
            $sformatf("read then write back to back: %s %08h, %s", resp_name(resp), data, resp_name(resp_b)));
      u_ahb.transfer_pair(16'h0008, 0, 0, A_SETTLE, 0, 0, data, resp, data_b, resp_b);
      check(resp == ERROR && resp_b == OKAY && data_b == 32'h10,
            $sformatf("unmapped then read back to back: %s, %s %08h", resp_name(resp), resp_name(resp_b), data_b));
      u_ahb.behind_foreign(3, A_ID, 0, 0, data, resp);
      check(resp == OKAY && data[31:16] == 16'h4450, $sformatf("ID behind wait states: %s %08h", resp_name(resp), data));
      u_ahb.behind_foreign(5, A_SETTLE, 1, 32'h0000_0014, data, resp);
      check(resp == OKAY, $sformatf("write behind wait states: %s", resp_name(resp)));
      expect_reg(A_SETTLE, 32'hFFFF, 32'h14, "SETTLE written behind wait states");
      wr(A_SETTLE, 16);

      // memory words: the low half waits in staging until the high half is written
      mem_write(W_HISTORY, history_word(3, 12, 0), 64'h1111_2222_3333_4444);
      wr(W_HISTORY + 16'(8 * history_word(3, 12, 0)), 32'hAAAA_BBBB);
      mem_read(W_HISTORY, history_word(3, 12, 0), word);
      check(word == 64'h1111_2222_3333_4444, $sformatf("low half alone changed the word: %016h", word));
      wr(W_HISTORY + 16'(8 * history_word(3, 12, 0)), 32'hCCCC_DDDD);
      wr(W_HISTORY + 16'(8 * history_word(3, 12, 0) + 4), 32'h5555_6666);
      mem_read(W_HISTORY, history_word(3, 12, 0), word);
      check(word == 64'h5555_6666_CCCC_DDDD, $sformatf("word after low and high writes: %016h", word));

      // every capture window, each at its own word, while the engine is idle
      for (int k = 0; k < 8; k++)
        mem_write((k < 4) ? W_CAP_OBS + 16'(16'h0800 * k) : W_CAP_LANE + 16'(16'h0800 * (k - 4)), 37 * k + 5,
                  {32'hC0DE_0000 | 32'(k), 32'h0000_ACE0 | (32'(k) << 16)});
      for (int k = 0; k < 8; k++) begin
        mem_read((k < 4) ? W_CAP_OBS + 16'(16'h0800 * k) : W_CAP_LANE + 16'(16'h0800 * (k - 4)), 37 * k + 5, word);
        check(word == {32'hC0DE_0000 | 32'(k), 32'h0000_ACE0 | (32'(k) << 16)},
              $sformatf("capture window %0d word %0d read back %016h", k, 37 * k + 5, word));
      end
      group_end();

      group_begin("memories and LOAD while busy");
      history_pattern = 64'h0123_4567_89AB_CDEF;
      gram_pattern    = 64'hFEDC_BA98_7654_3210;
      mem_write(W_HISTORY, history_word(3, 13, 1), history_pattern);
      mem_write(W_GRAM, 64 * 3 + 63, gram_pattern);
      defer_lanes(4'hF);
      set_ctrl(4'hF, 1);
      wait_busy(20000.0, status);
      windows[0] = W_CAP_OBS;
      windows[1] = W_CAP_OBS + 16'h0800;
      windows[2] = W_CAP_OBS + 16'h1000;
      windows[3] = W_CAP_OBS + 16'h1800;
      windows[4] = W_CAP_LANE;
      windows[5] = W_CAP_LANE + 16'h0800;
      windows[6] = W_CAP_LANE + 16'h1000;
      windows[7] = W_CAP_LANE + 16'h1800;
      windows[8] = W_GRAM + 16'(8 * (64 * 3 + 63));
      windows[9] = W_HISTORY + 16'(8 * history_word(3, 13, 1));
      foreach (windows[k]) begin
        expect_error(windows[k], 0, 0, "memory owned by the engine");
        expect_error(windows[k], 1, 32'hDEAD_BEEF, "memory owned by the engine");
        expect_error(windows[k] + 16'h4, 1, 32'hDEAD_BEEF, "memory owned by the engine");
      end
      expect_error(A_LOAD, 1, 32'h8000_0001, "LOAD while busy");
      expect_reg(A_LOAD, 32'hF3, 32'h0, "LOAD after a refused write");

      // settings rewritten mid-turn: read back at once, used from the next turn
      wr(A_CAPTURE, (32'h1 << 28) | (32'd7 << 16));
      expect_reg(A_CAPTURE, 32'hFFFF_FFFF, (32'h1 << 28) | (32'd7 << 16), "CAPTURE rewritten mid-turn");
      wr(A_FLOOR_Z, 32'hFFFF_FFFF);
      expect_reg(A_FLOOR_Z, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "ENERGY_FLOOR_Z rewritten mid-turn");
      set_ctrl(4'hF, 0);
      wait_turn_end(100000.0, status);
      lane = int'(status[9:8]);
      check(status[S_TURN_DONE] && !status[S_SKIP_ENERGY] && !status[S_LOAD_DONE],
            $sformatf("turn with settings rewritten mid-turn: STATUS %08h", status));
      clear_status(status);
      resolve_turn(lane, swapped);
      for (int l = 0; l < LANES; l++)
        if (u_radio.lane_check[l].deferred)
          u_radio.lane_check[l].resolve(u_radio.lane_check[l].active, 0);
      check_capture(lane, 0, 6, 0, start);
      mem_read(W_HISTORY, history_word(3, 13, 1), word);
      check(word == history_pattern, $sformatf("history word written while busy: %016h", word));
      mem_read(W_GRAM, 64 * 3 + 63, word);
      check(word == gram_pattern, $sformatf("Gram word written while busy: %016h", word));

      // RUN cleared mid-turn: nothing more starts
      moves = u_amp.switch_moves;
      lane_cycles(4000);
      rd(A_STATUS, status);
      check(!status[S_BUSY] && u_amp.switch_moves == moves,
            $sformatf("a turn started after RUN was cleared (STATUS %08h)", status));

      // the next turn takes the new settings
      u_amp.loop_delay = 2 * 7 + 2 + 1;
      one_turn(100000.0, lane, status, swapped);
      check(status[S_SKIP_ENERGY] && !swapped,
            $sformatf("turn after ENERGY_FLOOR_Z was raised: STATUS %08h, swap %0d", status, swapped));
      check_capture(lane, 0, 7, 1, start);
      wr(A_FLOOR_Z, 32'h100);
      set_capture(0, 6, 0);
      group_end();

      group_begin("memory access right after a LOAD");
      outcome[0] = 0;
      outcome[1] = 0;
      for (int g = 0; g < 6; g++) begin
        mem_write(W_HISTORY, history_word(2, 14, 0), 64'h0);
        wr(W_HISTORY + 16'(8 * history_word(2, 14, 0)), 32'h1000 + g);
        read_active(1, entry, bank);
        u_radio.lane_check[1].expect_swap(u_radio.lane_check[1].active);
        wr(A_LOAD, 32'h8000_0000 | (32'(entry) << 4) | 32'd1);
        bus_cycles(g);
        u_ahb.write(W_HISTORY + 16'(8 * history_word(2, 14, 0) + 4), 32'h2000 + g, resp);
        check(resp == OKAY || resp == ERROR, $sformatf("high-half write after a LOAD ended %s", resp_name(resp)));
        outcome[resp == OKAY ? 1 : 0]++;
        wait_status(32'h1 << S_LOAD_DONE, 20000.0, status);
        clear_status(status);
        lane_cycles(40);
        read_active(1, entry, bank);
        swapped = bank != active_bank[1];
        u_radio.lane_check[1].resolve(u_radio.lane_check[1].active, swapped);
        active_entry[1] = entry;
        active_bank[1]  = bank;
        mem_read(W_HISTORY, history_word(2, 14, 0), word);
        if (resp == OKAY)
          check(word == {32'h2000 + g, 32'h1000 + g}, $sformatf("word written after a LOAD (%0d idle cycles): %016h", g, word));
        else
          check(word == 64'h0, $sformatf("word refused after a LOAD (%0d idle cycles) changed: %016h", g, word));
      end
      $display("  writes right after a LOAD: %0d completed, %0d refused", outcome[1], outcome[0]);
      group_end();

      // Turns of lanes 0 and 1 run back to back while the host reads, writes and clears
      // STATUS without pause; lane 3's history words are never the engine's to write.
      // RUN is cleared once the second turn has started, and the traffic goes on until
      // the engine has been idle for eight rounds.
      group_begin("memory access and STATUS clear meeting turn starts");
      mem_write(W_HISTORY, history_word(3, 11, 0), 64'hA5A5_0000_5A5A_FFFF);
      mem_write(W_HISTORY, history_word(3, 11, 1), 64'h0);
      staged     = 32'h0;
      expected   = 64'h0;
      outcome[0] = 0;
      outcome[1] = 0;
      done_seen   = 0;
      idle_rounds = 0;
      stopped     = 0;
      set_ctrl(4'b0011, 0);
      defer_lanes(4'b0011);
      set_ctrl(4'b0011, 1);
      limit = $realtime + 40000.0;
      for (int k = 0; idle_rounds < 8; k++) begin
        if ($realtime > limit) begin
          fail($sformatf("turns still running %0.0f ns after RUN was set (STATUS %08h)", 40000.0, status));
          break;
        end
        rd(A_STATUS, status);
        if ((status & EVENTS) != 0) begin
          if (status[S_TURN_DONE])
            done_seen++;
          clear_status(status);
        end
        if (!stopped && status[S_BUSY] && status[9:8] == 2'd1) begin
          set_ctrl(4'b0011, 0);
          stopped = 1;
        end
        if (stopped && !status[S_BUSY])
          idle_rounds++;
        u_ahb.read(W_HISTORY + 16'(8 * history_word(3, 11, 0)), data, resp);
        check(resp == ERROR || (resp == OKAY && data == 32'h5A5A_FFFF),
              $sformatf("read meeting the engine: %s %08h", resp_name(resp), data));
        outcome[resp == OKAY ? 1 : 0]++;
        u_ahb.write(W_HISTORY + 16'(8 * history_word(3, 11, 1)), 32'h1000 + k, resp);
        if (resp == OKAY)
          staged = 32'h1000 + k;
        u_ahb.write(W_HISTORY + 16'(8 * history_word(3, 11, 1) + 4), 32'h2000 + k, resp);
        if (resp == OKAY)
          expected = {32'h2000 + k, staged};
      end
      check(stopped, "no turn of lane 1 followed the turn of lane 0");
      set_ctrl(4'b0011, 0);
      wait_turn_end(100000.0, status);
      if (status[S_TURN_DONE])
        done_seen++;
      clear_status(status);

      // with an exact observation every update returns the set in force
      entries_after = 0;
      for (int l = 0; l < 2; l++) begin
        cset_t set;
        read_active(l, entry, bank);
        read_set(l, entry, set);
        check(same_set(set, u_radio.lane_check[l].active),
              $sformatf("lane %0d set after repeated exact updates:%s", l, hex_set(set, coefs)));
        u_radio.lane_check[l].resolve(set, bank != active_bank[l]);
        entries_after += (entry - active_entry[l] + 16) % 16;
        active_entry[l] = entry;
        active_bank[l]  = bank;
      end
      mem_read(W_HISTORY, history_word(3, 11, 1), word);
      check(word == expected, $sformatf("word written across turn starts: expected %016h, actual %016h", expected, word));
      mem_read(W_HISTORY, history_word(3, 11, 0), word);
      check(word == 64'hA5A5_0000_5A5A_FFFF, $sformatf("word only read across turn starts changed: %016h", word));
      check(done_seen == entries_after,
            $sformatf("TURN_DONE seen %0d times for %0d swapping turns", done_seen, entries_after));
      check(outcome[0] > 0 && outcome[1] > 0, "reads never met both a turn and an idle engine");
      $display("  reads across %0d turns: %0d completed, %0d refused", entries_after, outcome[1], outcome[0]);
      group_end();

      // A host load of the disabled lane 1 waits for a strobe that the bench places, and a
      // turn of lane 2 waits behind it. The strobe is swept past a read, so that the read
      // meets the engine before the load ends, in the one idle cycle, and after the turn of
      // lane 2 has started.
      group_begin("memory read against a turn start");
      u_radio.frame_period = 0;
      write_set(1, 6, mild_set(40));
      write_set(1, 7, mild_set(41));
      set_ctrl(4'b0000, 0);
      pattern    = "";
      outcome[0] = 0;
      outcome[1] = 0;
      for (int q = 0; q < STROBE_POINTS; q++) begin
        cset_t set;
        longint strobe;
        set = mild_set(40 + q % 2);
        u_radio.lane_check[1].expect_swap(set);
        wr(A_LOAD, 32'h8000_0000 | (32'(6 + q % 2) << 4) | 32'd1);
        set_ctrl(4'b0100, 1);
        bus_cycles(24);
        strobe = now_edge() + 40;
        u_radio.frame_once.push_back(strobe);
        while (now_edge() < strobe + STROBE_FIRST + q)
          @(negedge hclk);
        u_ahb.read(W_HISTORY + 16'(8 * history_word(3, 11, 0)), data, resp);
        check(resp == ERROR || (resp == OKAY && data == 32'h5A5A_FFFF),
              $sformatf("read started %0d cycles after the strobe: %s %08h", STROBE_FIRST + q, resp_name(resp),
                        data));
        outcome[resp == OKAY ? 1 : 0]++;
        pattern = {pattern, resp == OKAY ? "1" : "0"};
        wait_status(32'h1 << S_LOAD_DONE, 20000.0, status);
        if (!status[S_LOAD_DONE])
          break;
        wait_busy(20000.0, status);
        check(status[9:8] == 2'd2, $sformatf("turn after the load: STATUS %08h, expected lane 2", status));
        set_ctrl(4'b0000, 0);
        wait_turn_end(20000.0, status);
        check(status[S_TURN_DONE], $sformatf("turn of lane 2 switched off: STATUS %08h", status));
        clear_status(status);
        u_radio.frame_once.delete();
        read_active(1, entry, bank);
        swapped = bank != active_bank[1];
        check(swapped && entry == 6 + q % 2,
              $sformatf("load of lane 1 at a placed strobe: ACTIVE1.ENTRY %0d, bank %0d -> %0d", entry,
                        active_bank[1], bank));
        u_radio.lane_check[1].resolve(set, swapped);
        active_entry[1] = entry;
        active_bank[1]  = bank;
      end
      $display("  reads started %0d to %0d cycles after the strobe: %s", STROBE_FIRST,
               STROBE_FIRST + STROBE_POINTS - 1, pattern);
      check(outcome[0] > 0 && outcome[1] > 0, "no read completed between the load and the turn");
      mem_read(W_HISTORY, history_word(3, 11, 0), word);
      check(word == 64'hA5A5_0000_5A5A_FFFF, $sformatf("word only read against turn starts changed: %016h", word));
      frames_every(257);
      set_ctrl(4'hF, 0);
      lane_cycles(200);
      group_end();
    endtask

    // ==========================================================================
    // swap: host loads at and around the frame strobe
    // ==========================================================================
    task automatic run_swap();
      bit          swapped;
      logic [31:0] status;
      logic [31:0] words [$];
      logic [31:0] expected [$];
      logic [31:0] zeros [$];
      logic [31:0] value;
      longint      first;
      int          full;
      int          filled;
      int          wrong;
      bit          awake;

      group_begin("swap set-up");
      power_on(0);
      stream_all(11000);
      frames_every(211);
      group_end();

      group_begin("host loads at frame strobes");
      for (int l = 0; l < LANES; l++) begin
        host_load(l, 3, mild_set(l + 1), 1, 1, swapped, status);
        $display("  lane %0d: set live from sample %0d, strobe %0d", l, u_radio.lane_check[l].swap_index,
                 u_radio.lane_check[l].is_frame(u_radio.lane_check[l].swap_index));
      end
      group_end();

      group_begin("swap with a strobe every cycle");
      u_radio.frame_period     = 0;
      u_radio.frame_dense_from = now_edge() + 2;
      u_radio.frame_dense_to   = now_edge() + 40000;
      host_load(0, 4, mild_set(7), 1, 1, swapped, status);
      for (int k = 0; k < 3; k++)
        host_load(1, 5 + k, mild_set(8 + k), 1, 1, swapped, status);
      u_radio.frame_dense_to = now_edge();
      group_end();

      group_begin("swap around sparse strobes");
      u_radio.frame_origin = now_edge() + 1;
      u_radio.frame_period = 37;
      for (int k = 0; k < 12; k++) begin
        bus_cycles(k);
        host_load(2, 8 + k % 4, mild_set(11 + k), 1, 1, swapped, status);
      end
      for (int k = 0; k < 6; k++) begin
        u_radio.frame_period = 4 + k;
        host_load(3, 8 + k % 4, mild_set(31 + k), 1, 1, swapped, status);
      end
      frames_every(211);
      lane_cycles(2000);
      group_end();

      group_begin("sums at full scale in every lane");
      for (int l = 0; l < LANES; l++)
        host_load(l, 13, skew_set(), 1, 1, swapped, status);
      for (int l = 0; l < LANES; l++)
        clear_clip(l, 32'h0);
      skew_words(words, expected, full);
      first = now_edge() + 4;
      for (int l = 0; l < LANES; l++)
        place_words(l, first + 3 * l, words);
      lane_cycles(words.size() + 50);
      for (int l = 0; l < LANES; l++) begin
        expect_outputs(l, first + 3 * l, expected, "c[0][0] = 1 + 0.5j");
        expect_reg(A_CLIP0 + 16'(4 * l), 32'hFFFF_FFFF, 32'(full),
                   $sformatf("CLIP%0d after %0d sums at full scale", l, full));
      end
      group_end();

      // -32768 in both parts into lanes switched off, and then into lanes filling after the enable
      group_begin("negative full scale into disabled lanes");
      set_ctrl(4'h0, 0);
      lane_cycles(40);
      for (int l = 0; l < LANES; l++)
        clear_clip(l, 32'h0);
      words = {};
      zeros = {};
      for (int k = 0; k < 64; k++) begin
        words.push_back(pack(-32768, -32768));
        zeros.push_back(32'h0);
      end
      first = now_edge() + 2;
      for (int l = 0; l < LANES; l++)
        place_words(l, first, words);
      lane_cycles(words.size() + 40);
      for (int l = 0; l < LANES; l++) begin
        expect_outputs(l, first, zeros, "lane switched off");
        expect_reg(A_CLIP0 + 16'(4 * l), 32'hFFFF_FFFF, 32'h0, "CLIP of a lane switched off");
      end

      for (int k = 0; k < 64; k++)
        words.push_back(pack(-32768, -32768));
      first = now_edge() + 2;
      for (int l = 0; l < LANES; l++)
        place_words(l, first, words);
      set_ctrl(4'hF, 0);
      while (now_edge() < first + words.size() + LATENCY + 8)
        @(negedge clk_lane);
      for (int l = 0; l < LANES; l++) begin
        filled = 0;
        wrong  = 0;
        awake  = 0;
        foreach (words[k]) begin
          value = u_amp.output_at(l, first + k + LATENCY - 1);
          if (value == 32'h0) begin
            if (awake)
              wrong++;
          end else begin
            awake = 1;
            filled++;
            if (value != pack(-16384, -32767))
              wrong++;
          end
        end
        check(wrong == 0 && filled > 0 && filled < words.size(),
              $sformatf("lane %0d enabled into -32768: %0d outputs of %0d sent, %0d of them neither zero before the first nor C0008001",
                        l, filled, words.size(), wrong));
        expect_reg(A_CLIP0 + 16'(4 * l), 32'hFFFF_FFFF, 32'(filled),
                   $sformatf("CLIP%0d after %0d outputs at -32767 following the enable", l, filled));
      end
      expect_clips("counts after the enable");
      group_end();
    endtask

    // ==========================================================================
    // timeout: silent frame strobe, withdrawn arms, disarm against a strobe
    // ==========================================================================
    task automatic run_timeout();
      bit          swapped;
      logic [31:0] status;
      cset_t       set_a;
      cset_t       set_b;
      cset_t       set;
      int          lane;
      int          entry;
      int          taken;
      int          refused;
      bit          bank;
      real         written;
      real         raised;
      real         irq_delay;
      longint      strobe;
      longint      delta;

      group_begin("timeout set-up");
      power_on(0);
      wr(A_SOLVE, 1);
      wr(A_SETTLE, 16);
      set_capture(0, 6, 0);
      wr(A_TIMEOUT, 100);
      stream_all(10000);
      u_radio.frame_period = 0;
      group_end();

      group_begin("host load with a silent strobe");
      host_load(0, 5, mild_set(2), 1, 0, swapped, status);
      check(!swapped && status[S_TIMEOUT] && status[S_LOAD_DONE],
            $sformatf("host load without a strobe: STATUS %08h, swap %0d", status, swapped));
      frames_every(101);
      lane_cycles(3000);
      host_load(1, 5, mild_set(3), 1, 1, swapped, status);
      group_end();

      group_begin("learning turn with a silent strobe");
      u_radio.frame_period = 0;
      u_amp.pa_kind = u_amp.PA_COMPRESSING;
      one_turn(100000.0, lane, status, swapped);
      check(!swapped && status[S_TIMEOUT] && status[S_TURN_DONE],
            $sformatf("turn of lane %0d without a strobe: STATUS %08h, swap %0d", lane, status, swapped));
      frames_every(101);
      lane_cycles(3000);
      u_amp.pa_kind = u_amp.PA_LINEAR;
      group_end();

      group_begin("disarm against a strobe");
      u_radio.frame_period = 0;
      wr(A_TIMEOUT, 64);
      wr(A_IRQ_EN, 32'h1 << S_LOAD_DONE);
      set_a = mild_set(5);
      set_b = mild_set(6);
      write_set(3, 9, set_a);
      write_set(3, 10, set_b);

      // time from the LOAD write to the interrupt, with no strobe
      u_radio.lane_check[3].expect_swap(set_a);
      wr(A_LOAD, 32'h8000_0000 | (32'd9 << 4) | 32'd3);
      written = $realtime;
      while (!ahb_irq && $realtime < written + 20000.0)
        @(negedge hclk);
      raised = $realtime;
      rd(A_STATUS, status);
      clear_status(status);
      lane_cycles(40);
      read_active(3, entry, bank);
      u_radio.lane_check[3].resolve(set_a, bank != active_bank[3]);
      active_entry[3] = entry;
      active_bank[3]  = bank;
      irq_delay = raised - written;
      $display("  LOAD to interrupt with no strobe: %0.1f ns", irq_delay);

      taken   = 0;
      refused = 0;
      for (int k = 0; k < 32; k++) begin
        delta = -64 + 4 * k;
        set   = (k % 2 == 0) ? set_a : set_b;
        u_radio.lane_check[3].expect_swap(set);
        wr(A_LOAD, 32'h8000_0000 | (32'(9 + k % 2) << 4) | 32'd3);
        strobe = now_edge() + longint'((irq_delay - 10.0) / lane_period) + delta;
        u_radio.frame_once.push_back(strobe);
        wait_status(32'h1 << S_LOAD_DONE, 20000.0, status);
        clear_status(status);
        lane_cycles(60);
        u_radio.frame_once.delete();
        read_active(3, entry, bank);
        swapped = bank != active_bank[3];
        check(status[S_TIMEOUT] == !swapped,
              $sformatf("strobe %0d cycles from the expected time-out: STATUS %08h, swap %0d", delta, status, swapped));
        check(entry == (swapped ? 9 + k % 2 : active_entry[3]),
              $sformatf("strobe %0d cycles from the time-out: ACTIVE3.ENTRY %0d", delta, entry));
        u_radio.lane_check[3].resolve(set, swapped);
        active_entry[3] = entry;
        active_bank[3]  = bank;
        if (swapped)
          taken++;
        else
          refused++;
      end
      $display("  strobes around the time-out: %0d swapped, %0d withdrawn", taken, refused);
      check(taken > 0 && refused > 0, "the sweep did not reach both sides of the time-out");
      frames_every(101);
      lane_cycles(3000);
      group_end();
    endtask

    // ==========================================================================
    // lane_disable: lanes switched off with a swap armed, or in a capture
    // ==========================================================================
    task automatic run_lane_disable();
      bit          swapped;
      logic [31:0] status;
      cset_t       set;
      int          lane;
      int          entry;
      int          taken;
      int          withdrawn;
      bit          bank;
      real         started;
      real         length;
      real         stopped;
      cset_t       marker;
      logic [31:0] energy;
      logic [31:0] energy_before;
      logic [31:0] data;
      int          resp;
      int          resp_b;

      group_begin("lane_disable set-up");
      power_on(0);
      wr(A_SOLVE, 1);
      wr(A_SETTLE, 16);
      set_capture(0, 6, 0);
      wr(A_TIMEOUT, 32'h2000);
      stream_all(10000);
      frames_every(211);
      u_amp.pa_kind = u_amp.PA_COMPRESSING;
      group_end();

      group_begin("lane off while its host load is armed");
      taken     = 0;
      withdrawn = 0;
      for (int k = 0; k < 8; k++) begin
        u_radio.frame_period = 0;
        set   = mild_set(20 + k);
        entry = 1 + k % 8;
        write_set(1, entry, set);
        u_radio.lane_check[1].expect_swap(set);
        wr(A_LOAD, 32'h8000_0000 | (32'(entry) << 4) | 32'd1);
        bus_cycles(80);
        if (k >= 2)
          u_radio.frame_once.push_back(now_edge() + 2 + 6 * (k - 2));
        stopped = $realtime;
        set_ctrl(lanes_on & 4'b1101, 0);
        wait_status((32'h1 << S_LOAD_DONE) | TURN_END, 40000.0, status);
        check($realtime - stopped < 2000.0,
              $sformatf("host load of a lane switched off ended %0.0f ns later", $realtime - stopped));
        clear_status(status);
        lane_cycles(60);
        u_radio.frame_once.delete();
        read_active(1, lane, bank);
        swapped = bank != active_bank[1];
        check(lane == (swapped ? entry : active_entry[1]),
              $sformatf("lane 1 off with a load armed: ACTIVE1.ENTRY %0d, bank %0d -> %0d", lane, active_bank[1], bank));
        u_radio.lane_check[1].resolve(set, swapped);
        active_entry[1] = lane;
        active_bank[1]  = bank;
        if (swapped)
          taken++;
        else
          withdrawn++;

        // the arm must not outlive the load, and a later load goes live whole
        frames_every(211);
        set_ctrl(lanes_on | 4'b0010, 0);
        lane_cycles(800);
        host_load(1, 9 + k % 6, mild_set(50 + k), 1, 1, swapped, status);
      end
      $display("  lane switched off with a load armed: %0d swapped before the disarm, %0d withdrawn", taken, withdrawn);
      group_end();

      // The switch-off follows the LOAD write back to back, then after 0 to 14 idle
      // hclk cycles, so that it meets the load in its history reads and shadow writes.
      group_begin("lane off while its host load writes the shadow bank");
      taken     = 0;
      withdrawn = 0;
      for (int k = 0; k < 16; k++) begin
        set   = mild_set(60 + k);
        entry = 1 + k % 8;
        write_set(1, entry, set);
        u_radio.lane_check[1].expect_swap(set);
        rules_before_ctrl(lanes_on & 4'b1101);
        if (k == 0) begin
          u_ahb.transfer_pair(A_LOAD, 1, 32'h8000_0000 | (32'(entry) << 4) | 32'd1, A_CTRL, 1,
                              {24'h0, lanes_on & 4'b1101, 4'b0000}, data, resp, data, resp_b);
          check(resp == OKAY && resp_b == OKAY, $sformatf("LOAD then CTRL back to back: %s, %s", resp_name(resp),
                                                         resp_name(resp_b)));
        end else begin
          wr(A_LOAD, 32'h8000_0000 | (32'(entry) << 4) | 32'd1);
          bus_cycles(k - 1);
          wr(A_CTRL, {24'h0, lanes_on & 4'b1101, 4'b0000});
        end
        stopped = $realtime;
        rules_after_ctrl(lanes_on & 4'b1101);
        wait_status(32'h1 << S_LOAD_DONE, 40000.0, status);
        check($realtime - stopped < 2000.0,
              $sformatf("host load of a lane switched off %0d cycles after its write ended %0.0f ns later", k,
                        $realtime - stopped));
        clear_status(status);
        lane_cycles(60);
        read_active(1, lane, bank);
        swapped = bank != active_bank[1];
        check(lane == (swapped ? entry : active_entry[1]),
              $sformatf("lane 1 off %0d cycles after its LOAD: ACTIVE1.ENTRY %0d, bank %0d -> %0d", k, lane,
                        active_bank[1], bank));
        u_radio.lane_check[1].resolve(set, swapped);
        active_entry[1] = lane;
        active_bank[1]  = bank;
        if (swapped)
          taken++;
        else
          withdrawn++;
        set_ctrl(lanes_on | 4'b0010, 0);
        lane_cycles(100);
      end
      host_load(1, 15, mild_set(80), 1, 1, swapped, status);
      $display("  lane switched off early in its host load: %0d swapped, %0d withdrawn", taken, withdrawn);
      group_end();

      group_begin("lane off after its turn armed");
      started = $realtime;
      one_turn(100000.0, lane, status, swapped);
      length = $realtime - started;
      u_radio.frame_period = 0;
      defer_lanes(lanes_on);
      set_ctrl(lanes_on, 1);
      wait_busy(20000.0, status);
      started = $realtime;
      lane    = int'(status[9:8]);
      set_ctrl(lanes_on, 0);
      while ($realtime < started + length + 3000.0)
        lane_cycles(100);
      rd(A_STATUS, status);
      check(status[S_BUSY], $sformatf("turn of lane %0d did not wait for a strobe (STATUS %08h)", lane, status));
      stopped = $realtime;
      set_ctrl(lanes_on & ~(4'b0001 << lane), 0);
      wait_idle(40000.0, status);
      check($realtime - stopped < 2000.0,
            $sformatf("armed turn of a lane switched off ended %0.0f ns later", $realtime - stopped));
      resolve_turn(lane, swapped);
      check(!swapped, $sformatf("lane %0d swapped with no frame strobe", lane));
      for (int l = 0; l < LANES; l++)
        if (u_radio.lane_check[l].deferred)
          u_radio.lane_check[l].resolve(u_radio.lane_check[l].active, 0);
      clear_status(status);
      frames_every(211);
      set_ctrl(4'hF, 0);
      lane_cycles(2000);
      host_load(lane, 12, mild_set(70), 1, 1, swapped, status);
      group_end();

      group_begin("lane off during its capture");
      defer_lanes(lanes_on);
      set_ctrl(lanes_on, 1);
      wait_busy(20000.0, status);
      lane    = int'(status[9:8]);
      stopped = $realtime;
      set_ctrl(lanes_on & ~(4'b0001 << lane), 0);
      wait_idle(40000.0, status);
      check($realtime - stopped < 2000.0,
            $sformatf("turn of a lane switched off in its capture ended %0.0f ns later", $realtime - stopped));
      resolve_turn(lane, swapped);
      check(!swapped, $sformatf("lane %0d switched off in its capture still swapped", lane));
      for (int l = 0; l < LANES; l++)
        if (u_radio.lane_check[l].deferred)
          u_radio.lane_check[l].resolve(u_radio.lane_check[l].active, 0);
      clear_status(status);
      set_ctrl(4'hF, 0);
      lane_cycles(2000);
      group_end();

      // ENERGY_O changes when the correlation ends, so a switch-off right after that
      // change meets the solve. The entry after the active one holds a pattern that an
      // abandoned solve must leave alone.
      group_begin("lane off in its settle, correlation and solve");
      marker = make_set(32'h1357_2468, 32'h0246_8ACE, 32'h1111_EEEE, 32'h7531_8642, 32'h0F0F_F0F0, 32'h3C3C_C3C3);
      for (int k = 0; k < 3; k++) begin
        for (int l = 0; l < LANES; l++)
          write_set(l, (active_entry[l] + 1) % 16, marker);
        wr(A_SETTLE, (k == 0) ? 4000 : 16);
        rd(A_ENERGY_O, energy_before);
        defer_lanes(lanes_on);
        set_ctrl(lanes_on, 1);
        wait_busy(20000.0, status);
        lane = int'(status[9:8]);
        set_ctrl(lanes_on, 0);
        started = $realtime;
        if (k == 1)
          lane_cycles(2000);
        if (k == 2)
          do
            rd(A_ENERGY_O, energy);
          while (energy == energy_before && $realtime < started + 40000.0);
        stopped = $realtime;
        set_ctrl(lanes_on & ~(4'b0001 << lane), 0);
        wait_turn_end(40000.0, status);
        check($realtime - stopped < 2000.0 && status[S_TURN_DONE],
              $sformatf("lane %0d switched off %0.0f ns into its turn: STATUS %08h after %0.0f ns", lane,
                        stopped - started, status, $realtime - stopped));
        resolve_turn(lane, swapped);
        check(!swapped, $sformatf("lane %0d switched off %0.0f ns into its turn still swapped", lane,
                                  stopped - started));
        for (int l = 0; l < LANES; l++)
          if (u_radio.lane_check[l].deferred)
            u_radio.lane_check[l].resolve(u_radio.lane_check[l].active, 0);
        clear_status(status);
        read_set(lane, (active_entry[lane] + 1) % 16, set);
        check(same_set(set, marker),
              $sformatf("lane %0d switched off %0.0f ns into its turn: entry %0d written:%s", lane,
                        stopped - started, (active_entry[lane] + 1) % 16, hex_set(set, coefs)));
        $display("  lane %0d switched off %0.0f ns into its turn, turn ended %0.0f ns later", lane,
                 stopped - started, $realtime - stopped);
        set_ctrl(4'hF, 0);
        lane_cycles(500);
      end
      wr(A_SETTLE, 16);
      group_end();
    endtask

    // ==========================================================================
    // energy: zero input, zero observation and a single tone
    // ==========================================================================
    task automatic run_energy();
      logic [31:0] status;
      logic [31:0] data;
      cset_t       set;
      bit          swapped;
      real         tone_before;
      real         tone_after;
      real         gain;
      longint      step;
      longint      change;

      group_begin("energy set-up");
      power_on(0);
      wr(A_SETTLE, 16);
      set_capture(0, 6, 0);
      wr(A_CURV_FLOOR, 4096);
      wr(A_IRQ_EN, 32'h1 << S_SKIP_ENERGY);
      u_amp.pa_kind      = u_amp.PA_COMPRESSING;
      u_amp.silent_lanes = 4'b0010;
      stream_all(10000);
      u_radio.source[0]    = u_radio.SOURCE_ZERO;
      u_radio.source[2]    = u_radio.SOURCE_TONE;
      u_radio.amplitude[2] = 16000;
      frames_every(211);
      lane_cycles(200);
      u_amp.start_measure();
      lane_cycles(3000);
      tone_before = u_amp.stop_measure(2);
      group_end();

      set_ctrl(4'b0111, 0);
      defer_lanes(4'b0100);
      set_ctrl(4'b0111, 1);

      group_begin("zero input");
      wait_status(TURN_END, 100000.0, status);
      check(ended_lane(status, 0) && status[S_SKIP_ENERGY], $sformatf("turn with zero input: STATUS %08h", status));
      bus_cycles(8);
      check(ahb_irq, "ahb_irq low with SKIP_ENERGY set and enabled");
      expect_reg(A_ENERGY_Z, 32'hFFFF_FFFF, 0, "ENERGY_Z of a zero input");
      clear_status(status);
      bus_cycles(8);
      check(!ahb_irq, "ahb_irq still high after SKIP_ENERGY was cleared");
      expect_reg(A_ACTIVE0, 32'h10F, 32'h0, "ACTIVE0 after a skipped update");
      u_radio.source[0] = u_radio.SOURCE_RANDOM;
      group_end();

      group_begin("zero observation");
      wait_status(TURN_END, 100000.0, status);
      check(ended_lane(status, 1) && status[S_SKIP_ENERGY], $sformatf("turn with zero observation: STATUS %08h", status));
      expect_reg(A_ENERGY_O, 32'hFFFF_FFFF, 0, "ENERGY_O of a zero observation");
      rd(A_ENERGY_Z, data);
      check(data >= 32'h100, $sformatf("ENERGY_Z %0d of a random input below its floor", data));
      clear_status(status);
      expect_reg(A_ACTIVE0 + 16'h4, 32'h10F, 32'h0, "ACTIVE1 after a skipped update");
      do
        rd(A_STATUS, status);
      while (!(status[S_BUSY] && status[9:8] == 2) && (status & TURN_END) == 0);
      set_ctrl(4'b0111, 0);
      group_end();

      group_begin("single tone");
      wait_status(TURN_END, 100000.0, status);
      check(ended_lane(status, 2) && !status[S_SKIP_ENERGY] && status[S_EARLY_STOP],
            $sformatf("turn with a single tone: STATUS %08h", status));
      rd(A_SOLVE_INFO, data);
      check(data[3:0] <= 4, $sformatf("SOLVE_INFO.ITERATIONS %0d above SOLVE.ITERATIONS", data[3:0]));
      $display("  tone: STATUS %08h, %0d CG updates", status, data[3:0]);
      clear_status(status);
      wait_idle(100000.0, status);
      resolve_turn(2, swapped);
      set  = u_radio.lane_check[2].active;
      step = 0;
      for (int a = 0; a < coefs; a++) begin
        change = part_re(set[a]) - part_re(identity_set()[a]);
        if (change < 0)
          change = -change;
        if (change > step)
          step = change;
        change = part_im(set[a]) - part_im(identity_set()[a]);
        if (change < 0)
          change = -change;
        if (change > step)
          step = change;
      end
      check(step <= 32'h4000, $sformatf("tone update stepped %0d LSBs, above STEP_BOUND", step));
      u_amp.start_measure();
      lane_cycles(3000);
      tone_after = u_amp.stop_measure(2);
      gain  = u_amp.output_energy[2] / u_amp.reference_energy[2];
      $display("  tone: set%s, step %0d, error %0.1f dB -> %0.1f dB, power gain %0.2f", hex_set(set, coefs), step, tone_before,
               tone_after, gain);
      check(tone_after <= tone_before + 1.0, $sformatf("tone error grew: %0.1f -> %0.1f dB", tone_before, tone_after));
      check(gain > 0.5 && gain < 2.0, $sformatf("tone output power %0.2f of the input after the update", gain));
      group_end();
    endtask

    // ==========================================================================
    // gram: full-scale input, saturation and the correlation sums
    // ==========================================================================
    task automatic run_gram();
      bit          swapped;
      logic [31:0] status;
      cset_t       extreme;
      cset_t       loud;
      int          lane;
      longint      start;
      logic [31:0] data;
      longint      total;
      int          held;

      group_begin("gram set-up");
      power_on(0);
      wr(A_SOLVE, 1);
      wr(A_SETTLE, 16);
      frames_every(211);
      stream_all(12000);
      u_radio.source[0] = u_radio.SOURCE_FULL_SCALE;
      u_radio.source[3] = u_radio.SOURCE_FULL_SCALE;
      group_end();

      // At amplitude 2600 no output saturates with parts up to 2, and at 9000 some do.
      group_begin("full-range sets on every lane");
      for (int round = 0; round < 3; round++) begin
        for (int l = 0; l < LANES; l++)
          host_load(l, 4 + round, wide_set(4 * round + l), 1, 1, swapped, status);
        for (int l = 0; l < LANES; l++) begin
          u_radio.source[l]    = u_radio.SOURCE_RANDOM;
          u_radio.amplitude[l] = 2600;
        end
        lane_cycles(1500);
        for (int l = 0; l < LANES; l++)
          u_radio.amplitude[l] = 9000;
        lane_cycles(1500);
      end
      stream_all(12000);
      u_radio.source[0] = u_radio.SOURCE_FULL_SCALE;
      u_radio.source[3] = u_radio.SOURCE_FULL_SCALE;
      group_end();

      group_begin("saturating actuator");
      extreme = make_set(32'h7FFF_7FFF, 32'h7FFF_8000, 32'h8000_7FFF, 32'h8000_8000, 32'h4000_4000, 32'hC000_C000);
      loud    = make_set(pack(24576, 4096), pack(2048, -1024), pack(-512, 256), pack(256, 0), pack(64, -64), 0);
      host_load(0, 2, extreme, 1, 1, swapped, status);
      host_load(3, 2, loud, 1, 1, swapped, status);
      lane_cycles(4000);
      group_end();

      group_begin("Gram sums, 2048 full-scale samples");
      set_capture(7, 5, 1);
      wr(A_OBS_GAIN, 32'h6000);
      set_ctrl(4'b1000, 0);
      one_turn(400000.0, lane, status, swapped);
      check(lane == 3, $sformatf("turn served lane %0d, the only one enabled is 3", lane));
      check_capture(3, 7, 5, 1, start);
      check(capture_clamped > 0, "no lane sample of the capture read back at -32767");
      $display("  %0d of the lane samples read back hold a part at -32767", capture_clamped);
      if (start >= 0)
        check_gram(3, start, 7, 5, 1, 32'h6000);
      set_ctrl(4'hF, 0);
      group_end();

      group_begin("Gram sums, 256 samples, compressing amplifier");
      set_capture(0, 6, 0);
      wr(A_OBS_GAIN, 32'h4000);
      u_amp.pa_kind = u_amp.PA_COMPRESSING;
      set_ctrl(4'b0010, 0);
      one_turn(100000.0, lane, status, swapped);
      check(lane == 1, $sformatf("turn served lane %0d, the only one enabled is 1", lane));
      check_capture(1, 0, 6, 0, start);
      if (start >= 0)
        check_gram(1, start, 0, 6, 0, 32'h4000);
      set_ctrl(4'hF, 0);
      lane_cycles(1000);
      group_end();

      // Lanes 0 and 3 have run on the corner source since the sync.
      group_begin("full-scale counts held at 0xFFFF");
      held = 0;
      for (int l = 0; l < LANES; l++) begin
        read_clip(l, "count at the end of the run", data);
        total = u_amp.full_between(l, clip_from[l] - 2, now_edge() - 1);
        $display("  lane %0d: %0d full-scale outputs since the sync, CLIP%0d %08h", l, total, l, data);
        if (total > CLIP_HOLD)
          held++;
      end
      check(held > 0, "no lane reached 0xFFFF full-scale outputs");
      clear_clip(3, 32'h0);
      lane_cycles(200);
      expect_clips("counts after a clear of a held count");
      group_end();
    endtask

    // ==========================================================================
    // sync: behaviour before the first sync, disagreeing syncs, STATUS clears
    // ==========================================================================
    task automatic run_sync();
      logic [31:0] status;
      int          lane;
      int          moves;
      bit          swapped;
      bit          set_seen;
      longint      start;
      longint      first;
      longint      event_edge;
      longint      base;
      longint      write_start;
      longint      write_end;
      string       pattern;
      logic [31:0] words [$];
      longint      placed;
      int          full;

      group_begin("before the first sync");
      u_radio.sync_hold = 1;
      lanes_on = 4'hF;
      for (int l = 0; l < LANES; l++) begin
        u_radio.lane_check[l].set_rule(RULE_ANY);
        u_radio.lane_check[l].set_rule_from(RULE_ZERO, 6);
      end
      lane_cycles(64);
      u_ahb.bus_reset_release();
      @(negedge clk_lane);
      release_engine_reset();
      read_id();
      stream_all(10000);
      lane_cycles(100);
      placed = now_edge() + 4;
      for (int l = 0; l < LANES; l++) begin
        edge_words(l, words);
        place_words(l, placed, words);
      end
      moves = u_amp.switch_moves;
      expect_reg(A_HSTATUS, 32'h3, 32'h0, "HSTATUS before the first sync");
      expect_error(A_SETTLE, 0, 0, "engine register before the first sync");
      expect_error(A_LOAD, 1, 32'h8000_0000, "LOAD before the first sync");
      expect_error(W_HISTORY, 0, 0, "memory before the first sync");
      lane_cycles(2000);
      check(u_amp.switch_moves == moves, "fbsw_sel moved before the first sync");
      for (int l = 0; l < LANES; l++) begin
        edge_words(l, words);
        expect_identity(l, placed, words, "identity set before the first sync", full);
      end
      group_end();

      // the outputs at full scale before the sync are not counted
      group_begin("first sync at the odd phase");
      start_sync(1);
      wait_ready(20000.0);
      for (int l = 0; l < LANES; l++)
        expect_reg(A_CLIP0 + 16'(4 * l), 32'hFFFF_FFFF, 32'h0, "CLIP after full-scale outputs before the first sync");
      check(u_amp.sync_edge % 2 == 1, $sformatf("first sync at edge %0d, wanted odd", u_amp.sync_edge));
      wr(A_SETTLE, 16);
      set_capture(0, 6, 0);
      frames_every(211);
      one_turn(100000.0, lane, status, swapped);
      check_capture(lane, 0, 6, 0, start);
      lane_cycles(300);
      expect_reg(A_STATUS, 32'h1, 32'h0, "SYNC_ERR after syncs in phase");
      group_end();

      group_begin("disagreeing syncs");
      first = u_amp.sync_edge;
      for (int r = 1; r < 4; r++) begin
        event_edge = now_edge() + 100;
        event_edge = event_edge - (((event_edge - first) % 4 + 4) % 4) + r;
        u_radio.sync_once.push_back(event_edge);
        lane_cycles(150);
        u_radio.sync_once.delete();
        rd(A_STATUS, status);
        check(status[S_SYNC_ERR], $sformatf("sync %0d cycles off phase did not set SYNC_ERR", r));
        clear_status(32'h1);
        expect_reg(A_STATUS, 32'h1, 32'h0, "SYNC_ERR after its clear");
      end
      defer_lanes(lanes_on);
      set_ctrl(lanes_on, 1);
      wait_busy(20000.0, status);
      set_ctrl(lanes_on, 0);
      u_radio.sync_once.push_back(now_edge() + 10 - (((now_edge() + 10 - first) % 4 + 4) % 4) + 1);
      u_radio.sync_once.push_back(now_edge() + 210 - (((now_edge() + 210 - first) % 4 + 4) % 4) + 2);
      wait_turn_end(100000.0, status);
      u_radio.sync_once.delete();
      lane = int'(status[9:8]);
      resolve_turn(lane, swapped);
      for (int l = 0; l < LANES; l++)
        if (u_radio.lane_check[l].deferred)
          u_radio.lane_check[l].resolve(u_radio.lane_check[l].active, 0);
      check(status[S_SYNC_ERR], "syncs off phase during a turn did not set SYNC_ERR");
      clear_status(status);
      check_capture(lane, 0, 6, 0, start);
      check(u_amp.sync_edge == first, "the converter model moved its phase");
      group_end();

      group_begin("reset and first sync at the even phase");
      engine_reset_cycle(80, 0);
      check(u_amp.sync_edge % 2 == 0, $sformatf("first sync at edge %0d, wanted even", u_amp.sync_edge));
      wr(A_SETTLE, 16);
      set_capture(0, 5, 1);
      one_turn(100000.0, lane, status, swapped);
      check_capture(lane, 0, 5, 1, start);
      expect_reg(A_STATUS, 32'h1, 32'h0, "SYNC_ERR after a reset and syncs in phase");
      first = u_amp.sync_edge;
      group_end();

      group_begin("STATUS clear against SYNC_ERR");
      pattern = "";
      for (int k = 0; k < 40; k++) begin
        base       = now_edge() + 40;
        event_edge = base - 24 + 2 * k;
        if (((event_edge - first) % 4 + 4) % 4 == 0)
          event_edge++;
        u_radio.sync_once.push_back(event_edge);
        while (now_edge() < base)
          @(negedge hclk);
        write_start = now_edge();
        wr(A_STATUS, 32'h1);
        write_end = now_edge();
        lane_cycles(60);
        u_radio.sync_once.delete();
        rd(A_STATUS, status);
        set_seen = status[S_SYNC_ERR];
        pattern  = {pattern, set_seen ? "1" : "0"};
        if (event_edge > write_end)
          check(set_seen, $sformatf("sync at edge %0d after the clear ended at %0d was lost", event_edge, write_end));
        if (event_edge + 8 < write_start)
          check(!set_seen, $sformatf("sync at edge %0d before the clear began at %0d survived it", event_edge,
                                      write_start));
        if (set_seen) begin
          clear_status(32'h1);
          lane_cycles(10);
        end
      end
      $display("  SYNC_ERR after a clear, event from 24 cycles before to 54 after the write: %s", pattern);
      group_end();
    endtask

    // ==========================================================================
    // first_update: the first learning turn after reset starts from the identity set
    // ==========================================================================
    task automatic run_first_update();
      logic [31:0] status;
      logic [31:0] data;
      logic [31:0] energy;
      int          lane;
      bit          swapped;
      cset_t       set;
      cset_t       stale;
      int          entry;
      bit          bank;

      group_begin("history after power-on");
      power_on(0);
      check_after_engine_reset();
      group_end();

      group_begin("history initialised over stale contents");
      stale = make_set(32'h1234_5678, 32'h9ABC_DEF0, 32'h0FED_CBA9, 32'h8765_4321, 32'h5555_AAAA, 32'hAAAA_5555);
      for (int l = 0; l < LANES; l++) begin
        write_set(l, 0, stale);
        write_set(l, 1, stale);
      end
      stream_all(10000);
      frames_every(211);
      lane_cycles(500);
      engine_reset_cycle(80, 0);
      check_after_engine_reset();
      for (int l = 0; l < LANES; l++) begin
        read_set(l, 1, set);
        check(same_set(set, stale), $sformatf("lane %0d history entry 1 changed by the reset:%s", l, hex_set(set, coefs)));
      end
      group_end();

      group_begin("first update from the identity set");
      wr(A_SETTLE, 16);
      set_capture(0, 6, 0);
      u_amp.pa_kind = u_amp.PA_LINEAR;
      for (int l = 0; l < LANES; l++)
        u_radio.lane_check[l].expect_swap(identity_set());
      set_ctrl(4'hF, 1);
      for (int turn = 0; turn < LANES; turn++) begin
        wait_status(TURN_END, 100000.0, status);
        check(status[S_TURN_DONE] && ended_lane(status, turn) && !status[S_SKIP_ENERGY] && !status[S_SKIP_STEP],
              $sformatf("first turn of lane %0d: STATUS %08h", turn, status));
        clear_status(status);
        if (turn == LANES - 2) begin
          do
            rd(A_STATUS, status);
          while (!(status[S_BUSY] && status[9:8] == LANES - 1) && !status[S_TURN_DONE]);
          set_ctrl(4'hF, 0);
        end
      end
      wait_idle(100000.0, status);
      for (int l = 0; l < LANES; l++) begin
        read_active(l, entry, bank);
        check(entry == 1 && bank == 1, $sformatf("lane %0d after its first turn: entry %0d bank %0d", l, entry, bank));
        read_set(l, 1, set);
        check(same_set(set, identity_set()),
              $sformatf("lane %0d first update:%s, expected the identity set", l, hex_set(set, coefs)));
        u_radio.lane_check[l].resolve(identity_set(), bank != active_bank[l]);
        active_entry[l] = entry;
        active_bank[l]  = bank;
      end
      wait_idle(100000.0, status);
      lane_cycles(1000);
      group_end();

      // Sums this small are normalised without rounding, so the first residual is exactly
      // zero and every bit of every sum counts in the solve.
      group_begin("exact update at low amplitude");
      stream_all(1200);
      lane_cycles(200);
      one_turn(100000.0, lane, status, swapped);
      check(status[S_TURN_DONE] && !status[S_SKIP_ENERGY] && !status[S_SKIP_STEP] && swapped,
            $sformatf("turn of lane %0d at amplitude 1200: STATUS %08h, swap %0d", lane, status, swapped));
      check(same_set(u_radio.lane_check[lane].active, identity_set()),
            $sformatf("lane %0d update at amplitude 1200:%s, expected the identity set", lane,
                      hex_set(u_radio.lane_check[lane].active, coefs)));
      rd(A_SOLVE_INFO, data);
      rd(A_ENERGY_O, energy);
      $display("  amplitude 1200: STATUS %08h, %0d CG updates, ENERGY_O %0d", status, data[3:0], energy);
      lane_cycles(1000);
      group_end();
    endtask

    // ==========================================================================
    // host_load: known sets into disabled and enabled lanes, entry wrap
    // ==========================================================================
    task automatic run_host_load();
      bit          swapped;
      logic [31:0] status;
      cset_t       known;
      cset_t       back;
      int          lane;

      group_begin("host_load set-up");
      power_on(0);
      wr(A_SOLVE, 1);
      wr(A_SETTLE, 16);
      set_capture(0, 6, 0);
      stream_all(10000);
      frames_every(173);
      u_amp.pa_kind = u_amp.PA_COMPRESSING;
      group_end();

      group_begin("host load into a disabled lane");
      set_ctrl(4'b1011, 0);
      lane_cycles(100);
      known = make_set(pack(12000, 3000), pack(-2000, 1500), pack(900, -700), pack(-400, 300), pack(100, -50),
                       pack(-30, 20));
      write_set(2, 7, known);
      read_set(2, 7, back);
      check(same_set(back, known), $sformatf("history entry read back:%s", hex_set(back, coefs)));
      host_load(2, 7, known, 0, 1, swapped, status);
      expect_reg(A_LOAD, 32'h8000_00F3, (32'd7 << 4) | 32'd2, "LOAD fields after a load");
      set_ctrl(4'hF, 0);
      lane_cycles(2000);
      group_end();

      group_begin("entry wrap after a load of entry 15");
      for (int l = 0; l < LANES; l++)
        host_load(l, 15, mild_set(30 + l), 1, 1, swapped, status);
      one_turn(100000.0, lane, status, swapped);
      check(swapped && active_entry[lane] == 0,
            $sformatf("turn after entry 15: swap %0d, ACTIVE%0d.ENTRY %0d", swapped, lane, active_entry[lane]));
      host_load(lane, 15, mild_set(30 + lane), 0, 1, swapped, status);
      lane_cycles(1000);
      group_end();
    endtask

  endclass

  dpd_top_tb_steps steps;

  initial begin
    #(WATCHDOG_NS);
    $display("WATCHDOG: run still going at %0.1f ns", $realtime);
    total_fails++;
    steps.finish_bench();
  end

  initial begin
    string name;
    branches = 2;
    coefs    = 4;
    lanes_on = 4'hF;
    release_edge = 0;
    for (int l = 0; l < LANES; l++) begin
      active_entry[l] = 0;
      active_bank[l]  = 0;
    end
    for (int k = 0; k < SETTINGS; k++)
      setting_value[k] = SETTING_RESET[k];
    if (!$value$plusargs("test=%s", name))
      name = "workload";

    // the radio builds its checkers at time zero too
    #(0.1);
    $display("RUN %s, clk_lane %0.4f ns, hclk %0.2f ns", name, lane_period, BUS_PERIOD_NS);
    steps = new();
    case (name)
      "workload":     steps.run_workload();
      "reset_engine": steps.run_reset_engine();
      "reset_fabric": steps.run_reset_fabric();
      "engine_meet":  steps.run_engine_meet();
      "swap":         steps.run_swap();
      "timeout":      steps.run_timeout();
      "lane_disable": steps.run_lane_disable();
      "energy":       steps.run_energy();
      "gram":         steps.run_gram();
      "sync":         steps.run_sync();
      "first_update": steps.run_first_update();
      "host_load":    steps.run_host_load();
      default: begin
        $display("unknown run %s", name);
        total_fails++;
      end
    endcase
    steps.finish_bench();
  end

endmodule
