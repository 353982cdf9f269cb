# ----------------------------------------------------------------------------
# setup.tcl : ECO 2 settings of the top
# ----------------------------------------------------------------------------

source [file dirname [file dirname [file normalize [info script]]]]/dpd_top/setup.tcl

set build_dir [env_or BUILD_DIR $repo_dir/build/dpd_top_eco2]
set base_dir  [env_or ECO_BASE $repo_dir/build/dpd_top]

# The lanes are those of the lane's own ECO.
set lane_views [env_or LANE_VIEWS $repo_dir/build/dpd_lane_eco2/final]
set lane_lef   [env_or LANE_LEF $lane_views/dpd_lane.lef]
set lane_lib   $lane_views/dpd_lane.$corner.lib

# ============================================================================
# Stages of the ECO
# ============================================================================
# The base sets these in its stage scripts.
#   setting          value
set eco_libraries    {cts route stitch top_timing spares access}
set eco_corners      {SS FF}
set view_corners     {SS TT FF}
set eco_block_lefs   [list $lane_lef]
set eco_block_libs   [list $lane_views/dpd_lane.@CORNER@.lib]
set eco_scan_clock   ""
set clock_route_layers {M4 M7}
set route_adjustment   0.25
set extraction_rules   $platform_dir/rcx_patterns.rules

set filler_cells {}
foreach vt_tag {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt_tag
  }
}

# The top's own chains are 24 to 31; the lanes hold the others.
proc eco_scan_chains {} {
  set chains {}
  set index 0
  foreach bit {24 25 26 27 28 29 30 31} {
    lappend chains $index "scan_in\[$bit\]" "scan_out\[$bit\]"
    incr index
  }
  return $chains
}

proc eco_clock_report {file corners} {
  report_lane_clocks $file {clk_lane clk_div2 clk_div4 hclk} [instances_of $::lane_master] \
    {clk_lane clk_div2} $corners [lane_view_insertion $::lane_views/dpd_lane.$::corner.lib 40.0]
}
