# ----------------------------------------------------------------------------
# finish.tcl : top fill check, final layout, netlist and parasitics
# ----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/setup.tcl
foreach library {cts route stitch top_timing spares access} {
  source $flow_dir/lib/$library.tcl
}

set corners      {SS FF}
set view_corners {SS TT FF}
read_corners $corners [list $lane_views/dpd_lane.@CORNER@.lib]
load_stage $build_dir/route/$design.eco.odb
load_tree_constraints $sdc scan_en
set stage_dir $build_dir/finish
set final_dir $build_dir/final
file mkdir $stage_dir $final_dir
set lanes [instances_of $lane_master]

# ============================================================================
# Spare cells
# ============================================================================
# The blockages over the spare pins served the routing and its repairs and
# leave no trace in the final layout. Every spare must stand as placed.
unblock_spare_outputs
unblock_spare_access
set moved [spares_moved $build_dir/place/$design.spares.tsv]
if {[llength $moved]} {
  error "spares changed since placement: $moved"
}
report_spare_access $stage_dir/$design.spare_access.rpt

set filler_cells {}
foreach vt_tag {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt_tag
  }
}

# ============================================================================
# Fill and checks
# ============================================================================
# The rows were filled before routing. A second pass fills what an ECO left,
# and places nothing on a full layout.
fill_rows $filler_cells
check_placement
report_design_area

# ============================================================================
# Hand-off
# ============================================================================
# Written before extraction, which drops the router's patches. Taps, fillers
# and decaps have no function and stay out of the netlist.
save_stage $stage_dir $design
set physical_cells [list $tap_master {*}$filler_cells]
write_db      $final_dir/$design.odb
write_def     $final_dir/$design.def
write_verilog -remove_cells $physical_cells $final_dir/$design.v

set chains {}
set index 0
foreach bit {24 25 26 27 28 29 30 31} {
  lappend chains $index "scan_in\[$bit\]" "scan_out\[$bit\]"
  incr index
}
write_scan_chains $final_dir/$design.scan_chains.tsv $chains

# ============================================================================
# Parasitics and timing
# ============================================================================
set extraction_rules $platform_dir/rcx_patterns.rules
extract_for_corners $extraction_rules $stage_dir/$design.spef $corners
foreach view_corner $view_corners {
  file copy -force $stage_dir/$design.spef $final_dir/$design.$view_corner.spef
}
report_lane_clocks $stage_dir/$design.clocks.rpt {clk_lane clk_div2 clk_div4 hclk} \
  $lanes {clk_lane clk_div2} $corners [lane_view_insertion $lane_views/dpd_lane.$corner.lib 40.0]
report_corner_slack $stage_dir $design $corners
