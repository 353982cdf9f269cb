# ----------------------------------------------------------------------------
# finish.tcl : lane fill check, final layout, netlist and parasitics
# ----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/setup.tcl
foreach library {cts stitch route spares access} {
  source $flow_dir/lib/$library.tcl
}

read_corners $repair_corners
load_stage $build_dir/route/$design.eco.odb
load_tree_constraints $sdc scan_en clk_lane
set stage_dir $build_dir/finish
set final_dir $build_dir/final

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

# ============================================================================
# Fill and checks
# ============================================================================
# The rows were filled before routing. A second pass fills what an ECO left,
# and places nothing on a full layout.
fill_rows $filler_cells
check_placement
report_design_area

# ============================================================================
# Parasitics and timing
# ============================================================================
file mkdir $stage_dir $final_dir
extract_for_corners $extraction_rules $stage_dir/$design.spef $repair_corners
report_clock_arrivals {clk_lane clk_div2} $repair_corners $stage_dir/final.arrivals.rpt
report_corner_slack $stage_dir $design $repair_corners
save_stage $stage_dir $design

# ============================================================================
# Hand-off
# ============================================================================
# Taps, fillers and decaps have no function and stay out of the netlist.
set physical_cells [list $tap_master {*}$filler_cells]
write_db      $final_dir/$design.odb
write_def     $final_dir/$design.def
write_verilog -remove_cells $physical_cells $final_dir/$design.v
foreach corner $view_corners {
  file copy -force $stage_dir/$design.spef $final_dir/$design.$corner.spef
}
write_scan_chains $final_dir/$design.scan_chains.tsv [scan_chain_ports $scan_chains]
