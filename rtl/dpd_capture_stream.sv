// ----------------------------------------------------------------------------
// dpd_capture_stream.sv : delays, packs and writes one capture stream
// ----------------------------------------------------------------------------
module dpd_capture_stream (
  input  logic        clk_div2,
  input  logic        rst_div2_n,
  input  logic        start,
  input  logic        stop,
  input  logic [9:0]  delay,
  input  logic [2:0]  length,
  input  logic [31:0] sample,
  output logic        taking,
  output logic        active,
  output logic [3:0]  write_en,
  output logic [7:0]  write_addr,
  output logic [63:0] write_data
);

  logic        waiting;
  logic [9:0]  delay_count;
  logic [10:0] count;
  logic [10:0] last_count;
  logic [31:0] low_half;

  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      waiting     <= 1'b0;
      taking      <= 1'b0;
      delay_count <= 10'd0;
      count       <= 11'd0;
      last_count  <= 11'd0;
      low_half    <= 32'd0;
      write_en    <= 4'd0;
      write_addr  <= 8'd0;
      write_data  <= 64'd0;
    end else begin
      write_en <= 4'd0;

      if (stop) begin
        waiting <= 1'b0;
        taking  <= 1'b0;
      end else if (start) begin
        waiting     <= 1'b1;
        taking      <= 1'b0;
        delay_count <= delay;
        last_count  <= {length, 8'hFF};
      end else if (waiting) begin
        if (delay_count == 10'd0) begin
          waiting <= 1'b0;
          taking  <= 1'b1;
          count   <= 11'd0;
        end else begin
          delay_count <= delay_count - 10'd1;
        end
      end else if (taking) begin
        // even samples wait for their odd partner, one write a word
        if (!count[0]) begin
          low_half <= sample;
        end else begin
          write_en   <= 4'b0001 << count[10:9];
          write_addr <= count[8:1];
          write_data <= {sample, low_half};
        end
        count <= count + 11'd1;
        if (count == last_count) begin
          taking <= 1'b0;
        end
      end
    end
  end

  assign active = waiting | taking | (|write_en);

endmodule
