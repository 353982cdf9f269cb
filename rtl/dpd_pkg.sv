// ----------------------------------------------------------------------------
// dpd_pkg.sv : engine-wide sizes and constants
// ----------------------------------------------------------------------------
package dpd_pkg;

  // Memory branches of the actuator (2 or 3)
  localparam int BRANCHES       = 2;
  localparam int COEFS          = 2 * BRANCHES;
  localparam int SUMS           = COEFS * (COEFS + 3) / 2;

  // Lanes and memories
  localparam int LANES          = 4;
  localparam int HISTORY_SETS   = 16;

  // Identity coefficient, 1.0 in Q2.14 on the real part
  localparam logic [31:0] COEF_ONE = 32'h4000_0000;

endpackage
