// ----------------------------------------------------------------------------
// crossing_small_top.v : one crossing lane and its top registers
// ----------------------------------------------------------------------------
module crossing_top (clk_lane, clk_div2, din, dout);
  input  clk_lane;
  input  clk_div2;
  input  din;
  output dout;
  wire   lane_leaf;
  wire   divided_leaf;
  wire   into_lane;
  wire   from_lane;

  BUFx4_ASAP7_75t_R    lane_root    (.A(clk_lane), .Y(lane_leaf));
  BUFx4_ASAP7_75t_R    divided_root (.A(clk_div2), .Y(divided_leaf));
  DFFHQNx1_ASAP7_75t_R source       (.CLK(lane_leaf), .D(din), .QN(into_lane));
  crossing_lane        u_lane0      (.clk_lane(lane_leaf), .clk_div2(divided_leaf), .din(into_lane), .dout(from_lane));
  DFFHQNx1_ASAP7_75t_R sink         (.CLK(divided_leaf), .D(from_lane), .QN(dout));
endmodule
