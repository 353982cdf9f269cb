// ----------------------------------------------------------------------------
// dpd_clock_mux.sv : static clock select from named cells
// ----------------------------------------------------------------------------
module dpd_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The kit has no mux cell, so the mux is built from an AO22 and an inverter
  // that are instantiated by name. Synthesis then keeps one fixed structure
  // on the clock path, which the constraints can find by instance. The select
  // is static (scan_mode), so the gate structure cannot glitch in use.
  INVx1_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
