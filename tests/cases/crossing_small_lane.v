// ----------------------------------------------------------------------------
// crossing_small_lane.v : a crossing with a late capture clock
// ----------------------------------------------------------------------------
module crossing_lane (clk_lane, clk_div2, din, dout);
  input  clk_lane;
  input  clk_div2;
  input  din;
  output dout;
  wire   lane_leaf;
  wire   late_1;
  wire   late_2;
  wire   late_3;
  wire   late_4;
  wire   late_5;
  wire   divided_leaf;
  wire   held;

  BUFx4_ASAP7_75t_R    lane_buffer (.A(clk_lane), .Y(lane_leaf));
  BUFx2_ASAP7_75t_R    delay_1     (.A(clk_div2), .Y(late_1));
  BUFx2_ASAP7_75t_R    delay_2     (.A(late_1), .Y(late_2));
  BUFx2_ASAP7_75t_R    delay_3     (.A(late_2), .Y(late_3));
  BUFx2_ASAP7_75t_R    delay_4     (.A(late_3), .Y(late_4));
  BUFx2_ASAP7_75t_R    delay_5     (.A(late_4), .Y(late_5));
  BUFx2_ASAP7_75t_R    delay_6     (.A(late_5), .Y(divided_leaf));
  DFFHQNx1_ASAP7_75t_R launch      (.CLK(lane_leaf), .D(din), .QN(held));
  DFFHQNx1_ASAP7_75t_R capture     (.CLK(divided_leaf), .D(held), .QN(dout));
endmodule
