# ----------------------------------------------------------------------------
# resolved_sdc.tcl : one mode's constraints as the timer resolves them
# ----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/handoff_timer.tcl

set design [setting HANDOFF_DESIGN]
set corner [setting HANDOFF_CORNER]
set output [setting HANDOFF_OUT]
set record [setting HANDOFF_SLACK]
set spef   [input_file HANDOFF_SPEF]

read_corner_libraries $corner
load_netlist $design
read_spef $spef

# The port budgets count from the registers' mean clock arrival, which the
# constraints find through the sign-off command's SDC procedures once the
# tree is built. The copy written here names the registers that they chose.
set ::clock_tree_built 1
read_sdc [input_file HANDOFF_SDC]
set_propagated_clock [all_clocks]
file mkdir [file dirname $output]
write_sdc -no_timestamp -digits 4 $output.new
if {![file size $output.new]} {
  error "the timer wrote no constraints"
}
file rename -force $output.new $output

# Port loads set after the parasitics are timed right only once the SPEF is
# read again. The slacks let the read-back compare its own session.
read_spef $spef
file mkdir [file dirname $record]
set channel [open $record w]
puts $channel "$design $corner [worst_slacks]"
close $channel
puts "wrote $output, worst setup and hold [worst_slacks] ps"
