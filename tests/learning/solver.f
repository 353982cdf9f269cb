rtl/dpd_pkg.sv
rtl/dpd_multiplier.sv
rtl/dpd_divider.sv
rtl/dpd_solver.sv
rtl/dpd_correlator_sqrt.sv
rtl/dpd_correlator_basis.sv
rtl/dpd_correlator.sv
rtl/dpd_sram_256x64.sv
sim/fakeram_256x64.sv
tests/learning/tb_dpd_solver.sv
