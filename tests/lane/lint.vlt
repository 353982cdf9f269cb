// ----------------------------------------------------------------------------
// lint.vlt : lint waivers for the lane and its testbench
// ----------------------------------------------------------------------------
`verilator_config

// The package also holds sizes of the top that the lane does not read
lint_off -rule UNUSEDPARAM -file "*dpd_pkg.sv"

// Cell models carry the kit's cell names, not their file names
lint_off -rule DECLFILENAME -file "*sim/asap7_icg.sv"
