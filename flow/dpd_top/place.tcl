# ----------------------------------------------------------------------------
# place.tcl : top global and detailed placement, placed timing
# ----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/setup.tcl
foreach library {cts stitch spares} {
  source $flow_dir/lib/$library.tcl
}

read_timing $corner [list $lane_lib]
load_stage $build_dir/floorplan/$design.odb
load_constraints $sdc
set_routing_layers -signal [join $signal_layers -]

# ============================================================================
# Global placement
# ============================================================================
# The lanes and SRAMs are fixed. The target density sits a little above the
# utilization of the free core. The placer adds no buffers of its own: on
# this netlist they came to 11,700 in 7,900 nets, most of them single loads
# within 10 um, and placed timing was better without them. The repair
# below buffers what the limits ask for.
lassign [plan_utilization $keepout_area] used free share
set density [expr {min(0.90, $share + 0.08)}]
puts [format "global placement at density %.2f" $density]
global_placement -timing_driven -density $density {*}[layout_hook global_placement]
save_stage $build_dir/place $design.global

# ============================================================================
# Spare cells
# ============================================================================
# Clusters on a grid over the cell area east of the root channel, one in
# each channel between lanes and more at the units named in the settings,
# legalized with the rest and then fixed, ahead of any repair. None stands
# in the root channel, on a block or its halo, or in the keep-out.
set lane_east 0.0
foreach lane [instances_of $lane_master] {
  set lane_east [expr {max($lane_east, [microns [[$lane getBBox] xMax]])}]
}
set channel_east [expr {$lane_east + $plan(root_channel)}]
set core [[ord::get_db_block] getCoreArea]
set cell_box [list $channel_east [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
set channel_box [list $lane_east [microns [$core yMin]] $channel_east [microns [$core yMax]]]
set lane_strip [list $lane_east [microns [$core yMin]] [expr {$channel_east + $spare_lane_strip}] \
  [microns [$core yMax]] clk_lane]
set grids [list [list $cell_box $spare_columns $spare_rows]]
set areas [list $lane_strip]
set lane_boxes [lsort -index 1 -real [lmap lane [instances_of $lane_master] {
  set box [$lane getBBox]
  list [microns [$box yMin]] [microns [$box yMax]]
}]]
foreach lower [lrange $lane_boxes 0 end-1] upper [lrange $lane_boxes 1 end] {
  set bottom [lindex $lower 1]
  set top    [lindex $upper 0]
  set east   [microns [$core xMin]]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] == [$core xMin] && [microns [$box yMin]] > $bottom && [microns [$box yMax]] < $top} {
      set east [expr {max($east, [microns [$box xMax]])}]
    }
  }
  set channel [list [microns [$core xMin]] $bottom $east $top]
  lappend grids [list $channel 1 1]
  lappend areas [list {*}$channel clk_lane]
}
set registers [spare_registers]
spare_obstacles [list $channel_box] $sram_halo
set clusters [spare_clusters $grids $spare_shift $spare_units $areas $registers]
puts "spares: [llength [insert_spares $clusters $registers]] cells in [llength $clusters] clusters"
fix_spares
write_spare_table $build_dir/place/$design.spares.tsv

# ============================================================================
# Repair and detailed placement
# ============================================================================
# Setup is repaired here as well as after the tree, because the slew repair
# alone strings small buffers along the long port nets.
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement

# ============================================================================
# Placed timing at the slow corner
# ============================================================================
estimate_parasitics -placement
report_stage $build_dir/place $design $utilization $keepout_area
report_spare_reach $registers
set moved [spares_moved $build_dir/place/$design.spares.tsv]
if {[llength $moved]} {
  error "spares moved or changed after legalization: $moved"
}

save_stage $build_dir/place $design
write_verilog -remove_cells [list $tap_master] $build_dir/place/$design.v
