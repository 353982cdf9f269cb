# ----------------------------------------------------------------------------
# estimate_parasitics.tcl : placement wire estimate of one level as SPEF
# ----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/flat_design.tcl

set block_lefs {}
set block_libs {}
if {[info exists ::env(REPORT_BLOCK_LEF)] && $::env(REPORT_BLOCK_LEF) ne ""} {
  set block_lefs [list [input_file REPORT_BLOCK_LEF]]
  set block_libs [list [input_file REPORT_BLOCK_LIB]]
}
read_physical $block_lefs
read_timing SS $block_libs
read_def [input_file REPORT_DEF]
source $::platform_dir/setRC.tcl

set output [setting REPORT_OUT]
file mkdir [file dirname $output]
estimate_parasitics -placement -spef_file $output.new
file rename -force $output.new $output
