// ----------------------------------------------------------------------------
// tb_sram.sv : testbench for the SRAM wrapper and model
// ----------------------------------------------------------------------------
module tb_sram;

  logic        clk;
  logic        ce;
  logic        we;
  logic [7:0]  addr;
  logic [63:0] wdata;
  logic [63:0] rdata;
  int          failures = 0;
  int          checks   = 0;

  dpd_sram_256x64 u_sram (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // Check helper
  task automatic expect_rdata(input logic [63:0] value, input string what);
    checks++;
    if (rdata !== value) begin
      failures++;
      $display("FAIL %s: rdata %h, expected %h", what, rdata, value);
    end
  endtask

  // One access, driven after the falling edge
  task automatic access(input logic enable, input logic write, input logic [7:0] address,
                        input logic [63:0] data);
    @(negedge clk);
    ce    = enable;
    we    = write;
    addr  = address;
    wdata = data;
    @(posedge clk);
    #0.1;
    ce = 1'b0;
    we = 1'b0;
  endtask

  initial begin
    ce = 1'b0;
    we = 1'b0;

    // Whole-word writes, no OR with old contents
    access(1'b1, 1'b1, 8'd5, 64'hFFFF_0000_FFFF_0000);
    access(1'b1, 1'b1, 8'd5, 64'h0123_4567_89AB_CDEF);
    access(1'b1, 1'b1, 8'd6, 64'h1111_2222_3333_4444);
    access(1'b1, 1'b0, 8'd5, 64'h0);
    expect_rdata(64'h0123_4567_89AB_CDEF, "read after two writes");

    // Hold through idle and write cycles
    access(1'b0, 1'b0, 8'd6, 64'h0);
    expect_rdata(64'h0123_4567_89AB_CDEF, "hold with ce low");
    access(1'b1, 1'b1, 8'd5, 64'h5555_5555_5555_5555);
    expect_rdata(64'h0123_4567_89AB_CDEF, "hold on write");
    access(1'b1, 1'b0, 8'd6, 64'h0);
    expect_rdata(64'h1111_2222_3333_4444, "read other word");
    access(1'b1, 1'b0, 8'd5, 64'h0);
    expect_rdata(64'h5555_5555_5555_5555, "read rewritten word");

    $display("tb_sram: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "tb_sram failed");
    end
    $finish;
  end

endmodule
