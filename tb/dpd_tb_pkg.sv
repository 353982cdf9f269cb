// ----------------------------------------------------------------------------
// dpd_tb_pkg.sv : testbench arithmetic, reporting and lane checker
// ----------------------------------------------------------------------------
package dpd_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int LANES          = 4;
  localparam int MAX_COEFS      = 6;
  localparam int LATENCY        = 16;
  localparam int RING           = 1 << 18;
  localparam int RING_MASK      = RING - 1;
  localparam int PRINT_LIMIT    = 8;

  typedef logic [31:0] cset_t [MAX_COEFS];

  // ==========================================================================
  // Reporting
  // ==========================================================================
  int    total_fails    = 0;
  int    group_checks   = 0;
  int    group_fails    = 0;
  int    group_prints   = 0;
  string group_name     = "";
  bit    finished       = 0;

  function automatic void group_begin(string name);
    group_name   = name;
    group_checks = 0;
    group_fails  = 0;
    group_prints = 0;
  endfunction

  function automatic void group_end();
    string padded;
    padded = group_name;
    while (padded.len() < 44)
      padded = {padded, " "};
    if (group_fails == 0)
      $display("CHECK %s pass  %0d checks", padded, group_checks);
    else
      $display("CHECK %s FAIL  %0d of %0d checks failed", padded, group_fails, group_checks);
    group_name = "";
  endfunction

  function automatic void fail(string message);
    total_fails++;
    group_fails++;
    group_checks++;
    if (group_prints < PRINT_LIMIT && !finished)
      $display("  MISMATCH t=%0.3f ns %s", $realtime, message);
    group_prints++;
  endfunction

  function automatic void check(bit condition, string message);
    if (condition)
      group_checks++;
    else
      fail(message);
  endfunction

  // ==========================================================================
  // Fixed-point arithmetic
  // ==========================================================================
  function automatic longint round14(longint value);
    return (value + (64'sd1 <<< 13)) >>> 14;
  endfunction

  function automatic longint round15(longint value);
    return (value + (64'sd1 <<< 14)) >>> 15;
  endfunction

  function automatic longint sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  // A lane output part never leaves at -32768, which goes out as -32767.
  function automatic longint symmetric16(longint value);
    if (value < -32767)
      return -32767;
    return sat16(value);
  endfunction

  function automatic longint part_re(logic [31:0] word);
    return longint'(signed'(word[31:16]));
  endfunction

  function automatic longint part_im(logic [31:0] word);
    return longint'(signed'(word[15:0]));
  endfunction

  function automatic logic [31:0] pack(longint re, longint im);
    logic [15:0] upper;
    logic [15:0] lower;
    upper = re[15:0];
    lower = im[15:0];
    return {upper, lower};
  endfunction

  function automatic string hex_set(cset_t set, int count);
    string text;
    text = "";
    for (int a = 0; a < count; a++)
      text = {text, $sformatf(" %08h", set[a])};
    return text;
  endfunction

  // Integer square root, floor
  function automatic longint isqrt(longint value);
    longint root;
    longint bit_value;
    longint rest;
    root      = 0;
    rest      = value;
    bit_value = 64'sd1 <<< 32;
    while (bit_value > rest)
      bit_value = bit_value >>> 2;
    while (bit_value != 0) begin
      if (rest >= root + bit_value) begin
        rest = rest - (root + bit_value);
        root = (root >>> 1) + bit_value;
      end else begin
        root = root >>> 1;
      end
      bit_value = bit_value >>> 2;
    end
    return root;
  endfunction

  // Rounded magnitude, U1.15
  function automatic longint envelope(logic [31:0] word);
    longint re;
    longint im;
    longint power;
    longint root;
    re    = part_re(word);
    im    = part_im(word);
    power = re * re + im * im;
    root  = isqrt(power);
    return root + ((power - root * root > root) ? 1 : 0);
  endfunction

  function automatic cset_t identity_set();
    cset_t set;
    foreach (set[a])
      set[a] = 32'h0;
    set[0] = 32'h4000_0000;
    return set;
  endfunction

  // ==========================================================================
  // Lane checker
  // ==========================================================================
  typedef enum int {
    RULE_MODEL,        // must equal the reference
    RULE_ZERO,         // must be zero
    RULE_ANY,          // not judged
    RULE_STOPPING,     // reference, zero or the previous output
    RULE_WAKE_RESET,   // zero until the first accepted sample arrives
    RULE_WAKE_ENABLE,  // zero until the first sample after the enable arrives
    RULE_HELD          // early output after an enable, delayed terms from before the stop
  } rule_t;

  typedef struct {
    longint      index;
    logic [31:0] value;
    rule_t       rule;
    real         stamp;
  } output_t;

  class dpd_tb_lane;

    int           lane;
    int           branches;

    // inputs by sample index (edge that registers them)
    logic [31:0]  inputs [RING];
    bit           frames [RING];
    longint       input_head;
    longint       zero_before;

    // outputs waiting for judgement
    output_t      waiting [$];
    logic [31:0]  previous_output;

    // sets and swap hypotheses
    cset_t        active;
    cset_t        candidate;
    bit           swap_possible;
    bit           deferred;
    longint       hypotheses [$];

    // held samples after an enable
    longint       stop_edge;
    longint       wake_first;
    output_t      held_items [$];
    longint       held_last;
    longint       held_checked;

    // output rules
    rule_t        rule;
    rule_t        next_rule;
    longint       next_rule_from;
    longint       wake_deadline;
    int           wake_skip;

    // results
    longint       checked;
    longint       mismatches;
    longint       unjudged;
    longint       negative_full;
    longint       forbidden;
    longint       window_start;
    longint       window_end;
    longint       window_checked;
    longint       last_judged;
    longint       swap_index;

    function new(int lane_index, int branch_count);
      lane            = lane_index;
      branches        = branch_count;
      input_head      = 0;
      zero_before     = 0;
      previous_output = 0;
      active          = identity_set();
      candidate       = identity_set();
      swap_possible   = 0;
      deferred        = 0;
      hypotheses      = {-1};
      rule            = RULE_ANY;
      next_rule       = RULE_ANY;
      next_rule_from  = -1;
      wake_deadline   = -1;
      wake_skip       = 0;
      stop_edge       = -1;
      wake_first      = -1;
      held_last       = -1;
      held_checked    = 0;
      checked         = 0;
      mismatches      = 0;
      unjudged        = 0;
      negative_full   = 0;
      forbidden       = 0;
      window_start    = -1;
      window_end      = -1;
      window_checked  = 0;
      last_judged     = -1;
      swap_index      = -1;
      foreach (inputs[k]) begin
        inputs[k] = 0;
        frames[k] = 0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Reference
    // ------------------------------------------------------------------------
    function automatic logic [31:0] sample_at(longint index);
      if (index < zero_before || index < 0)
        return 0;
      return inputs[index & RING_MASK];
    endfunction

    // Before origin the lane accepted nothing, and the sample that it held last was index last.
    function automatic logic [31:0] reference(longint index, cset_t set, longint origin = -1, longint last = 0);
      longint      position;
      longint      acc_re;
      longint      acc_im;
      logic [31:0] x;
      longint      xr;
      longint      xi;
      longint      e;
      longint      ur;
      longint      ui;
      longint      vr;
      longint      vi;
      acc_re = 0;
      acc_im = 0;
      for (int m = 0; m < branches; m++) begin
        position = index - 2 * m;
        if (origin >= 0 && position < origin)
          position = last + 1 + position - origin;
        x  = sample_at(position);
        xr = part_re(x);
        xi = part_im(x);
        e  = envelope(x);
        ur = xr * part_re(set[2*m]) - xi * part_im(set[2*m]);
        ui = xr * part_im(set[2*m]) + xi * part_re(set[2*m]);
        vr = round14(xr * part_re(set[2*m+1]) - xi * part_im(set[2*m+1]));
        vi = round14(xr * part_im(set[2*m+1]) + xi * part_re(set[2*m+1]));
        acc_re += 2 * ur + vr * e;
        acc_im += 2 * ui + vi * e;
      end
      return pack(symmetric16(round15(acc_re)), symmetric16(round15(acc_im)));
    endfunction

    function automatic logic [31:0] predict(longint index, longint swap_at);
      if (swap_at >= 0 && index >= swap_at)
        return reference(index, candidate);
      return reference(index, active);
    endfunction

    // ------------------------------------------------------------------------
    // Stream
    // ------------------------------------------------------------------------
    function automatic void add_input(longint index, logic [31:0] value, bit frame);
      inputs[index & RING_MASK] = value;
      frames[index & RING_MASK] = frame;
      input_head = index + 1;
    endfunction

    function automatic void add_output(longint edge_index, logic [31:0] value);
      output_t item;
      if (next_rule_from >= 0 && edge_index >= next_rule_from) begin
        rule           = next_rule;
        next_rule_from = -1;
      end
      item.index = edge_index + 1 - LATENCY;
      item.value = value;
      item.rule  = rule;
      item.stamp = $realtime;

      // wake rules are settled here, because they move the judgement of later samples
      if (rule == RULE_WAKE_RESET || rule == RULE_WAKE_ENABLE) begin
        if (value == 0) begin
          item.rule = RULE_ZERO;
          if (wake_deadline >= 0 && edge_index > wake_deadline && sample_at(item.index) != 0) begin
            fail($sformatf("lane %0d did not resume by edge %0d: expected %08h, actual %08h",
                           lane, wake_deadline, reference(item.index, active), value));
            mismatches++;
            wake_deadline = -1;
          end
        end else if (rule == RULE_WAKE_RESET) begin
          // samples before the first accepted one count as zero
          zero_before = item.index;
          item.rule   = RULE_MODEL;
          rule        = RULE_MODEL;
        end else begin
          wake_skip  = 2 * (branches - 1);
          wake_first = item.index;
          item.rule  = RULE_HELD;
          rule       = RULE_MODEL;
        end
      end else if (rule == RULE_MODEL && wake_skip > 0) begin
        item.rule = RULE_HELD;
      end
      if (item.rule == RULE_HELD && wake_skip > 0)
        wake_skip--;

      waiting.push_back(item);
      if (!deferred)
        drain();
      if (deferred && waiting.size() > RING - 4096) begin
        fail($sformatf("lane %0d: deferred judgement overflowed", lane));
        waiting.delete();
      end
    endfunction

    function automatic void judge(output_t item);
      logic [31:0] expected;
      longint      kept [$];
      bit          matched;

      // new hypothesis at every strobe while a swap is possible
      if (!swap_possible)
        hypotheses = {-1};
      else if (item.index >= 0 && frames[item.index & RING_MASK])
        hypotheses.push_back(item.index);

      // sets that give equal outputs leave many hypotheses alive, so keep the ends
      if (hypotheses.size() > 64)
        hypotheses = {hypotheses[0:1], hypotheses[hypotheses.size()-32:hypotheses.size()-1]};

      // -32768 in either part, whatever the reference says
      if (item.rule != RULE_ANY) begin
        if (item.value[31:16] == 16'h8001 || item.value[15:0] == 16'h8001)
          negative_full++;
        if (item.value[31:16] == 16'h8000 || item.value[15:0] == 16'h8000) begin
          forbidden++;
          fail($sformatf("lane %0d sample %0d (%0.3f ns): %08h has a part at -32768", lane, item.index, item.stamp,
                         item.value));
        end
      end

      case (item.rule)
        RULE_ANY: begin
          unjudged++;
        end
        RULE_HELD: begin
          held_items.push_back(item);
          if (held_items.size() >= 2 * (branches - 1))
            judge_held();
        end
        RULE_ZERO: begin
          if (item.value != 0) begin
            mismatches++;
            fail($sformatf("lane %0d sample %0d (%0.3f ns): expected 00000000, actual %08h",
                           lane, item.index, item.stamp, item.value));
          end else begin
            checked++;
          end
        end
        default: begin
          kept    = {};
          matched = 0;
          foreach (hypotheses[h])
            if (predict(item.index, hypotheses[h]) == item.value)
              kept.push_back(hypotheses[h]);
          if (kept.size() != 0) begin
            hypotheses = kept;
            matched    = 1;
          end else if (item.rule == RULE_STOPPING && (item.value == 0 || item.value == previous_output)) begin
            matched = 1;
          end
          if (matched) begin
            checked++;
            if (item.index >= window_start && window_start >= 0 &&
                (window_end < 0 || item.index < window_end)) begin
              window_checked++;
              last_judged = item.index;
            end
          end else begin
            mismatches++;
            expected = predict(item.index, hypotheses[0]);
            if (swap_possible)
              fail($sformatf("lane %0d sample %0d (%0.3f ns): expected %08h (old set) or %08h (new set), actual %08h",
                             lane, item.index, item.stamp, reference(item.index, active),
                             reference(item.index, candidate), item.value));
            else
              fail($sformatf("lane %0d sample %0d (%0.3f ns): expected %08h, actual %08h",
                             lane, item.index, item.stamp, expected, item.value));
          end
        end
      endcase
      previous_output = item.value;
    endfunction

    // The first 2(B-1) outputs after an enable may take their delayed terms from the
    // samples held since the stop. One last held sample must explain all of them.
    function automatic void judge_held();
      longint last_from;
      longint last_to;
      bit     fits;
      if (held_items.size() == 0)
        return;
      last_from = stop_edge - 4;
      last_to   = stop_edge + 80;
      if (last_to >= wake_first)
        last_to = wake_first - 1;
      if (stop_edge < 0 || wake_first - stop_edge > RING - 4096) begin
        unjudged += held_items.size();
        held_items.delete();
        return;
      end
      held_last = -1;
      for (longint last = last_from; last <= last_to && held_last < 0; last++) begin
        fits = 1;
        foreach (held_items[k])
          if (reference(held_items[k].index, active, wake_first, last) != held_items[k].value &&
              !(swap_possible && reference(held_items[k].index, candidate, wake_first, last) == held_items[k].value))
            fits = 0;
        if (fits)
          held_last = last;
      end
      if (held_last >= 0) begin
        checked      += held_items.size();
        held_checked += held_items.size();
      end else begin
        mismatches++;
        fail($sformatf("lane %0d samples %0d to %0d after an enable: no sample held from %0d to %0d gives %s",
                       lane, held_items[0].index, held_items[held_items.size()-1].index, last_from, last_to,
                       held_text()));
      end
      held_items.delete();
    endfunction

    function automatic string held_text();
      string text;
      text = "";
      foreach (held_items[k])
        text = {text, $sformatf(" %08h (held-free %08h)", held_items[k].value, reference(held_items[k].index, active))};
      return text;
    endfunction

    function automatic void drain();
      while (waiting.size() != 0)
        judge(waiting.pop_front());
    endfunction

    // ------------------------------------------------------------------------
    // Control from the run
    // ------------------------------------------------------------------------
    function automatic void set_rule(rule_t new_rule);
      if (new_rule == RULE_STOPPING)
        stop_edge = input_head;
      rule           = new_rule;
      next_rule_from = -1;
      wake_deadline  = -1;
    endfunction

    function automatic void set_rule_from(rule_t new_rule, longint edge_index);
      next_rule      = new_rule;
      next_rule_from = edge_index;
    endfunction

    function automatic void set_deadline(longint edge_index);
      wake_deadline = edge_index;
    endfunction

    // reset acts on both banks and the history of the delay line
    // Outputs still held for an unknown set can no longer be judged, so count them as unjudged.
    function automatic void engine_reset();
      if (deferred) begin
        unjudged += waiting.size();
        waiting.delete();
      end
      drain();
      judge_held();
      hypotheses    = {-1};
      swap_possible = 0;
      deferred      = 0;
    endfunction

    function automatic void engine_release(longint edge_index);
      drain();
      active = identity_set();
      set_rule(RULE_WAKE_RESET);
    endfunction

    // the new set is known: judge online
    function automatic void expect_swap(cset_t set);
      drain();
      candidate     = set;
      swap_possible = 1;
      hypotheses    = {-1};
    endfunction

    // the new set is not known yet: hold the judgement
    function automatic void defer();
      deferred = 1;
    endfunction

    // the swap window is over; swapped tells whether coef_bank moved
    function automatic void resolve(cset_t set, bit swapped);
      longint kept [$];
      if (!swap_possible) begin
        candidate     = set;
        swap_possible = 1;
        hypotheses    = {-1};
      end
      deferred = 0;
      drain();
      kept = {};
      foreach (hypotheses[h])
        if ((hypotheses[h] >= 0) == swapped)
          kept.push_back(hypotheses[h]);
      if (kept.size() == 0) begin
        mismatches++;
        if (swapped)
          fail($sformatf("lane %0d: bank changed, but the outputs never took set%s at a frame strobe",
                         lane, hex_set(set, 2 * branches)));
        else
          fail($sformatf("lane %0d: bank unchanged, but the outputs took set%s",
                         lane, hex_set(set, 2 * branches)));
      end
      swap_index = -1;
      if (swapped) begin
        active = set;
        if (kept.size() != 0)
          swap_index = kept[0];
      end
      swap_possible = 0;
      hypotheses    = {-1};
    endfunction

    function automatic bit is_frame(longint index);
      return frames[index & RING_MASK];
    endfunction

  endclass

endpackage
