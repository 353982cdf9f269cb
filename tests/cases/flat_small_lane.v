// ----------------------------------------------------------------------------
// flat_small_lane.v : two-register lane for the flat timing tests
// ----------------------------------------------------------------------------
module small_lane (clk_lane, din, dout);
  input  clk_lane;
  input  din;
  output dout;
  wire   leaf;
  wire   held;
  wire   turned;

  BUFx4_ASAP7_75t_R   leaf_buffer (.A(clk_lane), .Y(leaf));
  DFFHQNx1_ASAP7_75t_R first      (.CLK(leaf), .D(din), .QN(held));
  INVx1_ASAP7_75t_R   turn       (.A(held), .Y(turned));
  DFFHQNx1_ASAP7_75t_R last       (.CLK(leaf), .D(turned), .QN(dout));
endmodule
