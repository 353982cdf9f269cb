# ----------------------------------------------------------------------------
# eco.tcl : lane repairs on the routed and extracted layout
# ----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/setup.tcl
foreach library {cts stitch route spares access} {
  source $flow_dir/lib/$library.tcl
}

read_corners $repair_corners
load_stage $build_dir/route/$design.odb
set_route_layers $signal_layers $clock_route_layers $route_adjustment
set stage_dir $build_dir/route

# ============================================================================
# Slack on extracted wires
# ============================================================================
# The constraints are read on extracted wires, so that the port budgets
# count from the reference register that sign-off picks.
extract_for_corners $extraction_rules $stage_dir/$design.spef $repair_corners
load_tree_constraints $sdc scan_en clk_lane
report_corner_slack $stage_dir $design.extracted $repair_corners
set misses [routed_misses $repair_corners $setup_margin $hold_margin]

# ============================================================================
# Repair and incremental routing
# ============================================================================
# Only where setup or hold is short of its margin. Fillers make way for the
# new cells, only the nets whose pins changed are routed again, and the rows
# are filled once more. The new wires may shut spare pins that routing left
# open, so the spares are repaired again.
if {$misses > 0} {
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  fill_rows $filler_cells
  detailed_route -output_drc $stage_dir/$design.eco.drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end]
  repair_spare_access $stage_dir $design.eco 3 [lindex $signal_layers 0] [lindex $signal_layers end]
  extract_for_corners $extraction_rules $stage_dir/$design.eco.spef $repair_corners
  report_corner_slack $stage_dir $design.eco $repair_corners
} else {
  puts "setup and hold meet their margins at every corner on extracted wires, so nothing is changed"
}

save_stage $stage_dir $design.eco
