// ----------------------------------------------------------------------------
// tb_clip_flag.sv : testbench for the full-scale flag of a lane output
// ----------------------------------------------------------------------------
module tb_clip_flag;

  logic        clk_lane;
  logic [31:0] sample;
  logic        full_now;
  logic        full_held;
  logic        held_expected;
  int          failures  = 0;
  int          checks    = 0;
  int          full_seen = 0;

  dpd_clip_flag u_flag (
    .clk_lane  (clk_lane),
    .sample    (sample),
    .full_now  (full_now),
    .full_held (full_held)
  );

  initial begin
    clk_lane = 1'b0;
    forever #1 clk_lane = ~clk_lane;
  end

  function automatic logic at_full_scale(logic [15:0] part);
    return part == 16'h7FFF || part == 16'h8001;
  endfunction

  // One sample a clk_lane cycle, driven after the falling edge
  task automatic drive(input logic [31:0] value);
    logic expected;
    @(negedge clk_lane);
    sample = value;
    #0.1;
    expected = at_full_scale(value[31:16]) || at_full_scale(value[15:0]);
    checks++;
    if (full_now !== expected) begin
      failures++;
      if (failures <= 20) begin
        $display("FAIL sample %08h: full_now %b, expected %b", value, full_now, expected);
      end
    end
    checks++;
    if (full_held !== held_expected) begin
      failures++;
      if (failures <= 20) begin
        $display("FAIL after sample %08h: full_held %b, expected %b", value, full_held, held_expected);
      end
    end
    full_seen += int'(expected);
    @(posedge clk_lane);
    held_expected = expected;
  endtask

  initial begin
    sample = '0;
    @(posedge clk_lane);
    held_expected = 1'b0;

    // Every value of each part, the other part zero or at random
    for (int value = 0; value < 65536; value++) begin
      drive({16'(value), 16'h0000});
      drive({16'h0000, 16'(value)});
      drive({16'(value), 16'($urandom)});
      drive({16'($urandom), 16'(value)});
    end

    // Both parts at full scale, and the old negative full scale
    drive(32'h8001_7FFF);
    drive(32'h7FFF_8001);
    drive(32'h8000_8000);
    drive(32'h8000_0000);
    drive(32'h0000_0000);

    $display("tb_clip_flag: %0d samples at full scale", full_seen);
    $display("tb_clip_flag: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "tb_clip_flag failed");
    end
    $finish;
  end

endmodule
