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
# free size. The narrowest channel that brings the top nearest its
# utilization, and leaves the south edge its room, is taken.
set top_area $plan(top_cell_area)
if {$top_area eq ""} {
  set top_area [logic_area]
  puts [format "netlist logic area %.1f um2" $top_area]
}
if {$top_area < 100.0} {
  puts "the netlist holds no logic to size from, so the plan's estimate is used"
  set top_area $plan(top_cell_area_estimate)
}
set best {}
for {set channel $plan(channel)} {$channel <= $plan(channel_max)} {set channel [expr {$channel + 1.08}]} {
  lassign [plan_top_die $lane_width $lane_height $channel] width height
  set share [plan_top_utilization $top_area [master_area $sram_cell] $lane_width $lane_height $channel]
  set room  [plan_south_room $width $lane_width $sram_width]
  puts [format "channel %5.2f um: die %7.2f x %6.2f um, top utilization %4.1f %%, south room %5.1f um" \
    $channel $width $height [expr {100 * $share}] $room]
  set miss [expr {abs($share - $utilization)}]
  if {$room >= $plan(pin_gap) && ($best eq "" || $miss < [lindex $best 0] - 0.005)} {
    set best [list $miss $channel]
  }
}
if {$best eq ""} {
  error "no channel leaves the south edge room for the observation pins"
}
set channel [lindex $best 1]
lassign [plan_top_die $lane_width $lane_height $channel] width height lane_y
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
foreach lane $lanes y $lane_y {
  place_block $lane $margin $y R0
}
set lane_east [expr {$margin + $lane_width}]

# The channels between lanes keep rows only at their west end, for the
# buffers of the sample inputs. Placement otherwise parks the learning
# path's delay lines there, between lane pins that they do not serve.
set channel_rows 20.0
foreach lower_y [lrange [lsort -real $lane_y] 0 end-1] upper_y [lrange [lsort -real $lane_y] 1 end] {
  cut_rows_in [expr {$margin + $channel_rows}] [expr {$lower_y + $lane_height}] $lane_east $upper_y
}

# ============================================================================
# SRAMs
# ============================================================================
# Capture SRAMs east of the root channel: observation row to the south, lane
# row above it, each row two pairs whose pins face a shared channel (MY to
# the west, R0 to the east).
set capture_x   [snap_up [expr {$lane_east + $plan(root_channel)}] $plan(x_grid)]
set pair_width  [expr {2 * $sram_width + $plan(pair_channel)}]
set pair_step   [expr {$pair_width + $plan(pair_gap)}]
set row_step    [expr {$sram_height + $plan(row_gap)}]
foreach {stream row} {obs 0 lane 1} {
  set y [expr {$margin + $row * $row_step}]
  for {set index 0} {$index < 4} {incr index} {
    set x [expr {$capture_x + ($index / 2) * $pair_step}]
    if {$index % 2} {
      place_block $capture($stream,$index) [expr {$x + $sram_width + $plan(pair_channel)}] $y R0
    } else {
      place_block $capture($stream,$index) $x $y MY
    }
  }
}
set capture_east [expr {$capture_x + [plan_capture_width $sram_width]}]
set capture_top  [expr {$margin + $row_step + $sram_height}]

# The gap between the pairs is too narrow for useful rows.
cut_rows_in [expr {$capture_x + $pair_width}] $margin [expr {$capture_x + $pair_step}] $capture_top

# Gram SRAM east of the capture block at the middle of the die, above the
# keep-out. History SRAM in the north band over the capture block, under the
# bus pins. Both face west. Their pins reach the M4 tracks only from the
# plan's y grid, so the history SRAM steps down onto it from the core edge.
set east_strip [expr {$width - $margin - $capture_east}]
set gram_x     [snap_down [expr {$capture_east + ($east_strip - $sram_width) / 2.0}] $plan(x_grid)]
set gram_y     [snap_down [expr {($height - $sram_height) / 2.0}] $plan(row_height)]
place_block $gram_sram $gram_x $gram_y R0
set history_x  [snap_down [expr {($capture_x + $capture_east - $sram_width) / 2.0}] $plan(x_grid)]
set history_y  [snap_down [expr {$height - $margin - $sram_height}] $plan(y_grid)]
place_block $history_sram $history_x $history_y R0

# ============================================================================
# Keep-out
# ============================================================================
set keepout $plan(keepout)
make_keepout [expr {$width - $keepout}] 0 $width $keepout

# ============================================================================
# Pins
# ============================================================================
# Sample pins line up with their lane's pins. Lane 3's outputs are lifted
# clear of the keep-out.
proc lane_pin_offset {lane_cell pin} {
  set box [[$lane_cell findMTerm $pin] getBBox]
  return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach y $lane_y index {0 1 2 3} {
  set lift   0.0
  set lowest [expr {$y + [lane_pin_offset $lane_cell {tx_out_iq[0]}]}]
  set floor  [expr {$keepout + $pin_lift}]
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

# frame strobe and sync in the channel between lanes 1 and 2
set middle_channel [expr {([lindex $lane_y 1] + [lindex $lane_y 2] + $lane_height) / 2.0}]
place_pin_group $sample_side west $west_layer $middle_channel [expr {2 * $pin_pitch}]

# observation input and switch select between the capture block and the keep-out
set south_centre [expr {($capture_east + $width - $keepout) / 2.0}]
place_pin_group [expand_ports {obs_iq fbsw_sel}] south $edge_layer $south_centre $pin_pitch

# clocks over the root channel, then resets and scan, and the bus over the
# history SRAM
set clock_x [expr {($lane_east + $capture_x) / 2.0}]
set next_x  [place_pin_group $clock_pins north $edge_layer $clock_x [expr {4 * $pin_pitch}]]
set next_x  [place_pin_run $reset_pins north $edge_layer $next_x [expr {2 * $pin_pitch}]]
set scan_end [place_pin_run [expand_ports $scan_pins] north $edge_layer \
  [expr {$next_x + 2 * $pin_pitch}] $pin_pitch]
set ahb_bits [expand_ports $ahb_pins]
set ahb_start [expr {$history_x + $sram_width / 2.0 - ([llength $ahb_bits] - 1) * $pin_pitch / 2.0}]
if {$ahb_start < $scan_end} {
  error "bus pins at $ahb_start um would overlap the scan pins ending at $scan_end um"
}
place_pin_run $ahb_bits north $edge_layer $ahb_start $pin_pitch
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
