# ----------------------------------------------------------------------------
# setup.tcl : ECO 2 settings of the lane
# ----------------------------------------------------------------------------

source [file dirname [file dirname [file normalize [info script]]]]/dpd_lane/setup.tcl

set build_dir [env_or BUILD_DIR $repo_dir/build/dpd_lane_eco2]
set base_dir  [env_or ECO_BASE $repo_dir/build/dpd_lane]

# ============================================================================
# Stages of the ECO
# ============================================================================
#   setting          value
set eco_libraries    {cts stitch route spares access}
set eco_corners      $repair_corners
set eco_block_lefs   {}
set eco_block_libs   {}
set eco_scan_clock   clk_lane

proc eco_scan_chains {} {
  return [scan_chain_ports $::scan_chains]
}

proc eco_clock_report {file corners} {
  report_clock_arrivals {clk_lane clk_div2} $corners $file
}
