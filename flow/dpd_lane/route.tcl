# ----------------------------------------------------------------------------
# route.tcl : lane global and detailed routing, with repair
# ----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/setup.tcl
foreach library {cts stitch route spares access} {
  source $flow_dir/lib/$library.tcl
}

read_corners $repair_corners
load_stage $build_dir/cts/$design.odb
load_tree_constraints $sdc scan_en clk_lane
set stage_dir $build_dir/route

# ============================================================================
# Global routing
# ============================================================================
set_route_layers $signal_layers $clock_route_layers $route_adjustment
block_spare_outputs
global_route -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
report_clock_arrivals {clk_lane clk_div2} $repair_corners $stage_dir/global.arrivals.rpt
report_corner_slack $stage_dir $design.global $repair_corners

# ============================================================================
# Repair on global routes
# ============================================================================
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_slack $stage_dir $design.repaired $repair_corners
save_stage $stage_dir $design.global

# ============================================================================
# Detailed routing
# ============================================================================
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

extract_for_corners $extraction_rules $stage_dir/$design.spef $repair_corners
report_clock_arrivals {clk_lane clk_div2} $repair_corners $stage_dir/routed.arrivals.rpt
report_corner_slack $stage_dir $design.routed $repair_corners
report_design_area
