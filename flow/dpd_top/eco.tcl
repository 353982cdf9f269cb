# ----------------------------------------------------------------------------
# eco.tcl : top repairs on the routed and extracted layout
# ----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/setup.tcl
foreach library {cts route stitch} {
  source $flow_dir/lib/$library.tcl
}

set corners {SS FF}
read_corners $corners [list $lane_views/dpd_lane.@CORNER@.lib]
load_stage $build_dir/route/$design.odb
load_tree_constraints $sdc scan_en
set stage_dir $build_dir/route

#   setting            value
set clock_route_layers {M4 M7}
set route_adjustment   0.25
set extraction_rules   $platform_dir/rcx_patterns.rules
set_route_layers $signal_layers $clock_route_layers $route_adjustment

set filler_cells {}
foreach vt_tag {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt_tag
  }
}

# ============================================================================
# Slack on extracted wires
# ============================================================================
extract_for_corners $extraction_rules $stage_dir/$design.spef $corners
report_corner_slack $stage_dir $design.extracted $corners
set misses [routed_misses $corners]

# ============================================================================
# Repair and incremental routing
# ============================================================================
# Only where setup or hold still fails. Fillers make way for the new cells,
# and only the nets whose pins changed are routed again.
if {$misses > 0} {
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin 0
  detailed_placement
  global_route -end_incremental
  fill_rows $filler_cells
  detailed_route -output_drc $stage_dir/$design.eco.drc.rpt \
    -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end]
  extract_for_corners $extraction_rules $stage_dir/$design.eco.spef $corners
  report_corner_slack $stage_dir $design.eco $corners
} else {
  puts "setup and hold are met at both corners on extracted wires, so nothing is changed"
}

save_stage $stage_dir $design.eco
