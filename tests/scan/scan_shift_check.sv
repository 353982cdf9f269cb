// ----------------------------------------------------------------------------
// scan_shift_check.sv : shifts a marked pattern through every chain
// ----------------------------------------------------------------------------
module scan_shift_check #(
  parameter int    CHAINS    = 6,
  parameter real   PERIOD_NS = 10.0
) (
  output logic              scan_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int MARK_START   = 8;
  localparam int MARK_LENGTH  = 16;
  localparam int TAIL         = 24;

  int                lengths   [CHAINS];
  bit                inverting [CHAINS];
  logic [CHAINS-1:0] observed  [$];
  int                cycles;
  int                failures;

  // Stimulus: 0011 repeated, phase moved by the chain number, with a 16-bit
  // marker. The marker opens with three ones, which neither the background
  // nor its inverse holds, so it shows one lag and one polarity only.
  function automatic logic [MARK_LENGTH-1:0] marker(int chain);
    logic [5:0] number;
    number = 6'(chain);
    return {4'b1110, number, 6'b010011};
  endfunction

  function automatic logic stimulus(int chain, int cycle);
    logic [MARK_LENGTH-1:0] word;
    if (cycle >= MARK_START && cycle < MARK_START + MARK_LENGTH) begin
      word = marker(chain);
      return word[MARK_LENGTH - 1 - (cycle - MARK_START)];
    end
    return 1'((cycle + chain) >> 1);
  endfunction

  // Chain settings
  task automatic read_settings();
    int chains;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $error("SCAN FAIL +chains missing or not %0d", CHAINS);
      failures++;
    end
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
        $error("SCAN FAIL chain %0d has no length (+length%0d)", chain, chain);
        failures++;
        lengths[chain] = 1;
      end
      if (!$value$plusargs($sformatf("inverting%0d=%%d", chain), value)) begin
        $error("SCAN FAIL chain %0d has no polarity (+inverting%0d)", chain, chain);
        failures++;
      end
      inverting[chain] = value != 0;
      if (lengths[chain] > cycles) begin
        cycles = lengths[chain];
      end
    end
    cycles += MARK_START + MARK_LENGTH + TAIL;
  endtask

  // Shift, one bit a cycle: drive at the falling edge, sample before the next
  task automatic shift();
    scan_clk = 1'b0;
    scan_in  = '0;
    #(PERIOD_NS);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stimulus(chain, cycle);
      end
      #(PERIOD_NS / 2);
      scan_clk = 1'b1;
      #(PERIOD_NS / 2 - 0.1);
      observed.push_back(scan_out);
      #0.1;
      scan_clk = 1'b0;
    end
  endtask

  // A bit driven in cycle t is seen in sample t + length - 1.
  task automatic judge(int chain);
    int   length;
    int   first_known;
    int   mismatches;
    int   first_mismatch;
    int   marker_at;
    logic expected;
    logic seen;
    bit   started_unknown;

    length          = lengths[chain];
    first_known     = -1;
    mismatches      = 0;
    first_mismatch  = -1;
    marker_at       = -1;
    started_unknown = $isunknown(observed[0][chain]);

    for (int sample = 0; sample < cycles; sample++) begin
      if (first_known < 0 && !$isunknown(observed[sample][chain])) begin
        first_known = sample;
      end
    end

    for (int sample = length - 1; sample < cycles; sample++) begin
      expected = stimulus(chain, sample - length + 1) ^ inverting[chain];
      seen     = observed[sample][chain];
      if (seen !== expected) begin
        mismatches++;
        if (first_mismatch < 0) begin
          first_mismatch = sample;
        end
      end
    end

    for (int sample = 0; sample + MARK_LENGTH <= cycles && marker_at < 0; sample++) begin
      logic [MARK_LENGTH-1:0] window;
      for (int bit_index = 0; bit_index < MARK_LENGTH; bit_index++) begin
        window[MARK_LENGTH - 1 - bit_index] = observed[sample + bit_index][chain];
      end
      if (window === (marker(chain) ^ {MARK_LENGTH{inverting[chain]}})) begin
        marker_at = sample;
      end
    end

    if (marker_at < 0) begin
      $error("SCAN FAIL chain %0d: marker never seen at scan_out[%0d], expected after %0d cycles",
             chain, chain, length);
      failures++;
    end else if (marker_at - MARK_START + 1 != length) begin
      $error("SCAN FAIL chain %0d: marker seen after %0d cycles, expected %0d",
             chain, marker_at - MARK_START + 1, length);
      failures++;
    end
    if (mismatches != 0) begin
      $error("SCAN FAIL chain %0d: %0d wrong bits from sample %0d on, first at sample %0d",
             chain, mismatches, length - 1, first_mismatch);
      failures++;
    end
    if (started_unknown && first_known != length - 1) begin
      $error("SCAN FAIL chain %0d: first known bit after %0d cycles, expected %0d",
             chain, first_known + 1, length);
      failures++;
    end
    if (marker_at >= 0 && marker_at - MARK_START + 1 == length && mismatches == 0 &&
        (!started_unknown || first_known == length - 1)) begin
      $display("SCAN pass chain %0d: %0d flops, marker after %0d cycles, %s, first known bit after %0d",
               chain, length, length, inverting[chain] ? "inverted" : "true", first_known + 1);
    end
  endtask

  initial begin
    int failed_chains;
    failures      = 0;
    failed_chains = 0;
    read_settings();
    shift();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int previous;
      previous = failures;
      judge(chain);
      if (failures != previous) begin
        failed_chains++;
      end
    end
    $display("scan: %0d passed, %0d failed", CHAINS - failed_chains, failed_chains);
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
