// ----------------------------------------------------------------------------
// flat_small_top.v : one lane between two top registers, for tests
// ----------------------------------------------------------------------------
module small_top (clk_lane, din, dout);
  input  clk_lane;
  input  din;
  output dout;
  wire   leaf;
  wire   launch;
  wire   slow_1;
  wire   slow_2;
  wire   slow_3;
  wire   into_lane;
  wire   from_lane;

  BUFx4_ASAP7_75t_R    root_buffer (.A(clk_lane), .Y(leaf));
  DFFHQNx1_ASAP7_75t_R source      (.CLK(leaf), .D(din), .QN(launch));
  BUFx2_ASAP7_75t_R    stage_1     (.A(launch), .Y(slow_1));
  BUFx2_ASAP7_75t_R    stage_2     (.A(slow_1), .Y(slow_2));
  BUFx2_ASAP7_75t_R    stage_3     (.A(slow_2), .Y(slow_3));
  BUFx2_ASAP7_75t_R    stage_4     (.A(slow_3), .Y(into_lane));
  small_lane           u_lane0     (.clk_lane(leaf), .din(into_lane), .dout(from_lane));
  DFFHQNx1_ASAP7_75t_R sink        (.CLK(leaf), .D(from_lane), .QN(dout));
endmodule
