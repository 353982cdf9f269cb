# ----------------------------------------------------------------------------
# eco.tcl : top repairs on the routed, extracted layout
# ----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/setup.tcl
foreach library {cts route stitch spares access} {
  source $flow_dir/lib/$library.tcl
}

# One pass repairs one check in one mode at one corner, as sign-off times
# them. With both corners in one session the port budgets count from a
# reference register chosen over both, and hold at the lanes' inputs read
# 13 ps better than in sign-off's session of the fast corner alone.
set eco_mode   [env_or ECO_MODE func]
set eco_corner [env_or ECO_CORNER FF]
set eco_check  [env_or ECO_CHECK hold]
set eco_input  [env_or ECO_INPUT $build_dir/route/$design.odb]
set eco_output [env_or ECO_OUTPUT $build_dir/route/$design.eco]
set stage_dir  $build_dir/route
set pass       $design.eco.$eco_mode.$eco_corner.$eco_check

read_corners [list $eco_corner] [list $lane_views/dpd_lane.@CORNER@.lib]
load_stage $eco_input

# The margins are derived in the plan from the flow's last slack against
# sign-off's. Shift keeps to the same hold margin, since its hold buffers
# sit on paths that function mode bounds too (the hresetn crossing, the
# lanes' scan inputs).
#   setting            value
set clock_route_layers {M4 M7}
set route_adjustment   0.25
set setup_margin       15.0
set hold_margin        10.0
set extraction_rules   $platform_dir/rcx_patterns.rules
set_route_layers $signal_layers $clock_route_layers $route_adjustment

# The constraints are read on extracted wires, so that the port budgets
# count from the reference register that sign-off picks.
extract_for_corners $extraction_rules $stage_dir/$pass.spef [list $eco_corner]
if {$eco_mode eq "func"} {
  load_tree_constraints $sdc scan_en
} else {
  set ::clock_tree_built 1
  load_constraints $repo_dir/flow/constraints/$design.$eco_mode.sdc
  set_propagated_clock [all_clocks]
}

set filler_cells {}
foreach vt_tag {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt_tag
  }
}

# ============================================================================
# Slack on extracted wires
# ============================================================================
report_corner_slack $stage_dir $pass.before [list $eco_corner]

# ============================================================================
# Repair and incremental routing
# ============================================================================
# Only where the check is short of its margin. Fillers make way for the new
# cells, and only the nets whose pins changed are routed again. Spare pins
# that the new wires shut are repaired again.
set side  [expr {$eco_check eq "setup" ? "max" : "min"}]
set worst [worst_slack -$side -scene $eco_corner]
set goal  [expr {$eco_check eq "setup" ? $setup_margin : $hold_margin}]
if {$worst < $goal} {
  remove_fillers
  global_route -start_incremental
  if {$eco_check eq "setup"} {
    repair_timing -setup -setup_margin $setup_margin
  } else {
    repair_timing -hold -hold_margin $hold_margin
  }
  detailed_placement
  global_route -end_incremental
  fill_rows $filler_cells
  detailed_route -output_drc $stage_dir/$pass.drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end]
  repair_spare_access $stage_dir $pass 3 [lindex $signal_layers 0] [lindex $signal_layers end]
  save_stage [file dirname $eco_output] [file tail $eco_output]
  extract_for_corners $extraction_rules $stage_dir/$pass.spef [list $eco_corner]
  report_corner_slack $stage_dir $pass.after [list $eco_corner]
} else {
  puts [format "%s in %s at %s is %.1f ps, within its margin, so nothing is changed" \
    $eco_check $eco_mode $eco_corner $worst]
  save_stage [file dirname $eco_output] [file tail $eco_output]
}
