// ----------------------------------------------------------------------------
// cells_small.v : netlist that matches cells_small.def
// ----------------------------------------------------------------------------
module cells_small (clk, scan_en, a, y);
  input clk;
  input scan_en;
  input a;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire enable;
  wire spare;

  SDFHx1_ASAP7_75t_R \u_core.state$_DFF_P_  (.CLK(clk), .D(n2), .SE(enable), .SI(a), .QN(n3));
  INVx1_ASAP7_75t_R _10_ (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_R rebuffer4 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R load_slew5 (.A(scan_en), .Y(enable));
  INVx1_ASAP7_75t_R _11_ (.A(n3), .Y(y));
  BUFx2_ASAP7_75t_R mystery_7 (.A(n3), .Y(spare));
endmodule
