# ----------------------------------------------------------------------------
# place.tcl : ECO 1 placed layout, netlist and scan chains
# ----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/setup.tcl

set eco_input [env_or ECO_INPUT $eco_dir/repair/$design.func.SS.setup]
set stage_dir $eco_dir/place
read_corners {SS} [list $lane_views/dpd_lane.@CORNER@.lib]
load_stage $eco_input.odb
check_placement
report_design_area

# Repair placed cells of its own, so the keep-out is checked again on every
# cell that the release does not have.
set added [read_added_cells $eco_input.cells_added.txt]
set intruders [keepout_intruders [dict keys $added]]
puts "[dict size $added] added cells, [llength $intruders] of them in the south-east keep-out"
if {[llength $intruders]} {
  error "[llength $intruders] added cells stand in the south-east keep-out, such as [lindex $intruders 0]"
}

# ============================================================================
# Hand-off
# ============================================================================
# Taps and the fillers that the routed layout will get again have no
# function and stay out of the netlist.
set physical_cells [list $tap_master]
foreach vt_tag {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend physical_cells ${cell}_ASAP7_75t_$vt_tag
  }
}
save_stage $stage_dir $design
write_verilog -remove_cells $physical_cells $stage_dir/$design.v

set chains {}
set index 0
foreach bit {24 25 26 27 28 29 30 31} {
  lappend chains $index "scan_in\[$bit\]" "scan_out\[$bit\]"
  incr index
}
write_scan_chains $stage_dir/$design.scan_chains.tsv $chains

# ============================================================================
# Estimates for the flat reports
# ============================================================================
# The flat clock reports take the released extraction for every net that
# keeps its wiring and these estimates for the others.
source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $stage_dir/$design.estimated.spef
write_net_states $stage_dir/$design.net_states.txt
