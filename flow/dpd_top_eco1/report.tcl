# ----------------------------------------------------------------------------
# report.tcl : slack of the ECO's new paths in one mode and corner
# ----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/setup.tcl

set report_input  [env_or REPORT_INPUT $eco_dir/place/$design]
set report_label  [env_or REPORT_LABEL after]
set report_mode   [env_or REPORT_MODE func]
set report_corner [env_or REPORT_CORNER SS]
set report_file   [env_or REPORT_OUT $eco_dir/place/$design.slack.rpt]

read_corners [list $report_corner] [list $lane_views/dpd_lane.@CORNER@.lib]
load_stage $report_input.odb
load_mixed_parasitics [list $report_corner] [file dirname $report_file]/parasitics.$report_label.$report_mode.$report_corner
load_mode_constraints $report_mode

set channel [open $report_file a]
foreach {check side} {setup max hold min} {
  lassign [new_path_slack $side] slack endpoint
  set line [format "%-7s %-6s %-3s %-6s new paths %8.1f ps at %-62s design %8.1f ps" $report_label \
    $report_mode $report_corner $check $slack $endpoint [worst_slack -$side -scene $report_corner]]
  puts $line
  puts $channel $line
}
close $channel
