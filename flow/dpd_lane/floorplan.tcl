# ----------------------------------------------------------------------------
# floorplan.tcl : lane die, pins, taps, grid and scan flops
# ----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/setup.tcl

read_physical
read_timing $corner
load_netlist $netlist $design

# ============================================================================
# Die
# ============================================================================
# Until the first synthesis is recorded in the plan, the netlist at hand
# sizes the strip. A netlist without logic falls back to the estimate.
set lane_area $plan(lane_cell_area)
if {$lane_area eq ""} {
  set lane_area [logic_area]
  puts [format "netlist logic area %.1f um2" $lane_area]
}
if {$lane_area < 100.0} {
  puts "the netlist holds no logic to size from, so the plan's estimate is used"
  set lane_area $plan(lane_cell_area_estimate)
}
set sram_cell [[ord::get_db] findMaster $sram_master]
lassign [plan_lane_die $lane_area [plan_area top] \
  [microns [$sram_cell getWidth]] [microns [$sram_cell getHeight]]] width height
puts [format "lane die %.3f x %.3f um from %.1f um2 of logic" $width $height $lane_area]

set inset_x $plan(lane_inset_x)
set inset_y $plan(lane_inset_y)
initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $width $height] \
  -core_area [list $inset_x $inset_y [expr {$width - $inset_x}] [expr {$height - $inset_y}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -]

# ============================================================================
# Pins
# ============================================================================
set middle [expr {$height / 2.0}]
place_pin_group [expand_ports $west_pins] west $pin_layer $middle $pin_pitch

place_pin_group $east_clocks east $pin_layer $middle [expr {4 * $pin_pitch}]
place_pin_run [lreverse [expand_ports $east_north]] east $pin_layer \
  [expr {$middle + 4 * $pin_pitch}] $pin_pitch 1
place_pin_run [expand_ports $east_south] east $pin_layer \
  [expr {$middle - 4 * $pin_pitch}] $pin_pitch -1
check_pins_placed

# ============================================================================
# Taps and grid
# ============================================================================
place_taps 0 0
build_lane_grid

# ============================================================================
# Scan flops
# ============================================================================
report_plan_utilization $utilization
swap_scan_flops scan_en
report_plan_utilization $utilization

save_stage $build_dir/floorplan $design
