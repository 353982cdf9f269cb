# ----------------------------------------------------------------------------
# route.tcl : top global and detailed routing, with repair
# ----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/setup.tcl
foreach library {cts route stitch top_timing spares access} {
  source $flow_dir/lib/$library.tcl
}

set corners {SS FF}
read_corners $corners [list $lane_views/dpd_lane.@CORNER@.lib]
load_stage $build_dir/cts/$design.odb
load_tree_constraints $sdc scan_en
set stage_dir $build_dir/route
file mkdir $stage_dir
set lanes [instances_of $lane_master]

# ============================================================================
# Global routing
# ============================================================================
# Signals stay on M2 to M7 and the trunks of the trees on M4 to M7, since
# M8 and M9 carry power only.
#   setting            value
set clock_route_layers {M4 M7}
set route_adjustment   0.25
set setup_margin       15.0
set hold_margin        15.0
set_route_layers $signal_layers $clock_route_layers $route_adjustment
block_spare_outputs
global_route -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
report_lane_clocks $stage_dir/$design.global.clocks.rpt {clk_lane clk_div2 clk_div4 hclk} \
  $lanes {clk_lane clk_div2} $corners [lane_view_insertion $lane_views/dpd_lane.$corner.lib 40.0]
report_corner_slack $stage_dir $design.global $corners

# ============================================================================
# Repair on global routes
# ============================================================================
repair_design
repair_timing -setup -setup_margin $setup_margin {*}[layout_hook repair_setup]
repair_timing -hold -hold_margin $hold_margin {*}[layout_hook repair_hold]
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_slack $stage_dir $design.repaired $corners
save_stage $stage_dir $design.global

# Detailed routing starts only from nearly met timing: a setup miss beyond
# the guard at the slow corner stops the stage here, with the global routes
# saved for a look.
set route_guard -50.0
set worst [worst_slack -max -scene SS]
if {$worst < $route_guard} {
  error [format "setup misses by %.1f ps at SS after repair on global routes, past the guard of %.1f ps" \
    $worst $route_guard]
}

# ============================================================================
# Detailed routing
# ============================================================================
set filler_cells {}
foreach vt_tag {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt_tag
  }
}
fill_rows $filler_cells
detailed_route -output_drc $stage_dir/$design.drc.rpt \
  -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end]

# ============================================================================
# Spare pin access
# ============================================================================
# Nets that shut a spare pin are routed again around M2 obstructions over
# the pin's via place, which stay through the repairs until the finish.
repair_spare_access $stage_dir $design 3 [lindex $signal_layers 0] [lindex $signal_layers end]
save_stage $stage_dir $design
report_spare_access $stage_dir/$design.spare_access.rpt

# ============================================================================
# Timing on extracted wires
# ============================================================================
set extraction_rules $platform_dir/rcx_patterns.rules
extract_for_corners $extraction_rules $stage_dir/$design.spef $corners
report_lane_clocks $stage_dir/$design.routed.clocks.rpt {clk_lane clk_div2 clk_div4 hclk} \
  $lanes {clk_lane clk_div2} $corners [lane_view_insertion $lane_views/dpd_lane.$corner.lib 40.0]
report_corner_slack $stage_dir $design.routed $corners
report_design_area
