# ----------------------------------------------------------------------------
# def_netlist.tcl : gate netlist written from a stage's DEF
# ----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/flat_design.tcl

read_physical [list [input_file REPORT_BLOCK_LEF]]
read_def [input_file REPORT_DEF]

set output [setting REPORT_OUT]
file mkdir [file dirname $output]
write_verilog $output.new
file rename -force $output.new $output
