# ----------------------------------------------------------------------------
# floorplan.tcl : top die, lanes, SRAMs, keep-out, pins and grid
# ----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/setup.tcl

read_physical [list $lane_lef]
read_timing $corner
load_netlist $netlist $design

set db     [ord::get_db]
set margin $plan(top_margin)

# ============================================================================
# Blocks found in the netlist
# ============================================================================
set lanes [instances_of $lane_master]
set srams [instances_of $sram_master]
if {[llength $lanes] != $plan(lane_count) || [llength $srams] != $plan(sram_count)} {
  error "expected $plan(lane_count) lanes and $plan(sram_count) SRAMs,\
    found [llength $lanes] and [llength $srams]"
}

set lane_cell   [$db findMaster $lane_master]
set lane_width  [microns [$lane_cell getWidth]]
set lane_height [microns [$lane_cell getHeight]]
set sram_cell   [$db findMaster $sram_master]
set sram_width  [microns [$sram_cell getWidth]]
set sram_height [microns [$sram_cell getHeight]]

foreach sram $srams {
  set name [$sram getName]
  if {[regexp {cap_obs(\d)} $name -> index]} {
    set capture(obs,$index) $sram
  } elseif {[regexp {cap_lane(\d)} $name -> index]} {
    set capture(lane,$index) $sram
  } elseif {[regexp {gram} $name]} {
    set gram_sram $sram
  } elseif {[regexp {history} $name]} {
    set history_sram $sram
  } else {
    error "SRAM $name has no place in the floorplan"
  }
}

# ============================================================================
# Die
# ============================================================================
# The lane column sets the height, so the channel between lanes is the one
# free size. The step that brings the top nearest its utilization is taken.
set top_area $plan(top_cell_area)
if {$top_area eq ""} {
  set top_area [logic_area]
  puts [format "netlist logic area %.1f um2" $top_area]
}
if {$top_area < 100.0} {
  puts "the netlist holds no logic to size from, so the plan's estimate is used"
  set top_area $plan(top_cell_area_estimate)
}
set used [expr {$top_area + $plan(sram_count) * [master_area $sram_cell]}]
set best {}
foreach step $channel_steps {
  lassign [plan_top_die $lane_width $lane_height $step] width height
  set share [expr {$used / [plan_top_free_area $width $height $lane_width $lane_height]}]
  puts [format "channel %5.2f um: die %7.2f x %6.2f um, top utilization %4.1f %%" \
    $step $width $height [expr {100 * $share}]]
  set miss [expr {abs($share - $utilization)}]
  if {$best eq "" || $miss < [lindex $best 0] - 0.005} {
    set best [list $miss $step]
  }
}
set channel [lindex $best 1]
lassign [plan_top_die $lane_width $lane_height $channel] width height
puts [format "top die %.3f x %.3f um, lane channel %.2f um" $width $height $channel]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -]

# ============================================================================
# Lane column
# ============================================================================
# Lane 0 is to the north. All four keep R0, so their clocks and timing stay
# alike.
set lane_y {}
for {set index 0} {$index < $plan(lane_count)} {incr index} {
  set y [expr {$height - $margin - ($index + 1) * $lane_height - $index * $channel}]
  place_block [lindex $lanes $index] $margin $y R0
  lappend lane_y $y
}
set lane_east [expr {$margin + $lane_width}]

# ============================================================================
# SRAMs
# ============================================================================
# Capture SRAMs: observation row to the south, lane row above it, each row
# two pairs with pins facing a shared channel (MY to the west, R0 east).
set capture_x [snap_up [expr {$lane_east + $interface_channel}] $plan(x_grid)]
set pair_step [expr {2 * $sram_width + $pair_channel}]
foreach {stream row} {obs 0 lane 1} {
  set y [expr {$margin + $row * $sram_height}]
  for {set index 0} {$index < 4} {incr index} {
    set pair [expr {$index / 2}]
    set x    [expr {$capture_x + $pair * $pair_step}]
    if {$index % 2} {
      place_block $capture($stream,$index) [expr {$x + $sram_width + $pair_channel}] $y R0
    } else {
      place_block $capture($stream,$index) $x $y MY
    }
  }
}
set capture_east [expr {$capture_x + 2 * $pair_step}]
set capture_top  [expr {$margin + 2 * $sram_height}]

# Gram SRAM in the middle of the band above the capture rows, history SRAM
# in the north-east corner under the bus pins. Both face west.
set region_x  [expr {($capture_x + $width - $margin) / 2.0}]
set band_y    [expr {($capture_top + $height - $margin - $sram_height) / 2.0}]
place_block $gram_sram [snap_down [expr {$region_x - $sram_width / 2.0}] $plan(x_grid)] \
  [snap_down $band_y $plan(row_height)] R0
set history_x [expr {$width - $margin - $sram_width}]
set history_y [expr {$height - $margin - $sram_height}]
place_block $history_sram $history_x $history_y R0

# ============================================================================
# Keep-out
# ============================================================================
set keepout $plan(keepout)
make_keepout [expr {$width - $keepout}] 0 $width $keepout
set keepout_area [expr {pow($keepout - $margin, 2)}]

# ============================================================================
# Pins
# ============================================================================
# Sample pins line up with their lane's pins. Lane 3's outputs are lifted
# clear of the keep-out.
proc lane_pin_offset {lane_cell pin} {
  set box [[$lane_cell findMTerm $pin] getBBox]
  return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

for {set index 0} {$index < $plan(lane_count)} {incr index} {
  set y [lindex $lane_y $index]
  set lift 0.0
  set lowest [expr {$y + [lane_pin_offset $lane_cell {tx_out_iq[0]}]}]
  set floor  [expr {$keepout + $keepout_clearance}]
  if {$lowest < $floor} {
    set lift [expr {$floor - $lowest}]
  }
  for {set bit 0} {$bit < 32} {incr bit} {
    set offset [lane_pin_offset $lane_cell "tx_in_iq\[$bit\]"]
    place_pin_run [list "tx_in${index}_iq\[$bit\]"] west $west_layer [expr {$y + $offset}] 0
    set offset [lane_pin_offset $lane_cell "tx_out_iq\[$bit\]"]
    place_pin_run [list "tx_out${index}_iq\[$bit\]"] east $east_layer [expr {$y + $offset + $lift}] 0
  }
}

# frame strobe and sync in the middle channel of the column
set middle_channel [expr {[lindex $lane_y 1] - $channel / 2.0}]
place_pin_group $sample_side west $west_layer $middle_channel [expr {2 * $pin_pitch}]

# observation input in the mouths of the capture channels
set channel_a [expr {$capture_x + $sram_width + $pair_channel / 2.0}]
set channel_b [expr {$channel_a + $pair_step}]
set observation [port_bits obs_iq]
place_pin_group [lrange $observation 0 15] south $edge_layer $channel_a $pin_pitch
place_pin_group [concat [lrange $observation 16 31] [port_bits fbsw_sel]] south $edge_layer \
  $channel_b $pin_pitch

# clocks over the interface channel, scan to their west, bus over the history SRAM
set clock_x [expr {($lane_east + $capture_x) / 2.0}]
place_pin_group $clock_pins north $edge_layer $clock_x [expr {4 * $pin_pitch}]
place_pin_run [lreverse [expand_ports $scan_pins]] north $edge_layer \
  [expr {$clock_x - 4 * $pin_pitch * 3}] $pin_pitch -1
place_pin_group [expand_ports $ahb_pins] north $edge_layer \
  [expr {$history_x + $sram_width / 2.0}] $pin_pitch
check_pins_placed

# ============================================================================
# Taps and grid
# ============================================================================
place_taps $sram_halo $lane_halo
build_top_grid $lane_master

# ============================================================================
# Scan flops
# ============================================================================
report_plan_utilization $utilization $keepout_area
swap_scan_flops scan_en
report_plan_utilization $utilization $keepout_area

save_stage $build_dir/floorplan $design
