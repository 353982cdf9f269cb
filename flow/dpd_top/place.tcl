# ----------------------------------------------------------------------------
# place.tcl : top global and detailed placement, placed timing
# ----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/lib/cts.tcl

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

save_stage $build_dir/place $design
write_verilog -remove_cells [list $tap_master] $build_dir/place/$design.v
