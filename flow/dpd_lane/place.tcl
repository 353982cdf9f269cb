# ----------------------------------------------------------------------------
# place.tcl : lane global and detailed placement, placed timing
# ----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/setup.tcl
foreach library {stitch spares} {
  source $flow_dir/lib/$library.tcl
}

read_timing $corner
load_stage $build_dir/floorplan/$design.odb
load_constraints $sdc
set_routing_layers -signal [join $signal_layers -]

# ============================================================================
# Global placement
# ============================================================================
# The target density sits a little above the utilization, so the cells
# spread evenly and leave room for the tree and the repairs.
lassign [plan_utilization] used free share
set density [expr {min(0.90, $share + 0.08)}]
puts [format "global placement at density %.2f" $density]
global_placement -timing_driven -density $density
save_stage $build_dir/place $design.global

# ============================================================================
# Spare cells
# ============================================================================
# Clusters on a grid over the core and at the units named in the settings,
# legalized with the rest and then fixed, ahead of any repair.
set core [[ord::get_db_block] getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
set registers [spare_registers]
spare_obstacles {} 0.0
set clusters [spare_clusters [list [list $core_box $spare_columns $spare_rows]] $spare_shift \
  $spare_units {} $registers]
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
