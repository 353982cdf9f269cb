# ----------------------------------------------------------------------------
# plan.tcl : floorplan targets and die sizing for both levels
# ----------------------------------------------------------------------------

# ============================================================================
# Targets
# ============================================================================
set plan(lane_count)             4
set plan(lane_utilization)       0.58
set plan(top_utilization)        0.52
set plan(utilization_tolerance)  0.06
set plan(channel)                4.32
set plan(channel_min)            4.0
set plan(channel_max)            12.0
set plan(keepout)                20.0
set plan(sram_count)             10
set plan(lane_layers)            {M2 M5}
set plan(top_layers)             {M2 M7}

# Standard-cell area of the first synthesis of each level, in um2, at
# BRANCHES = 2: 24,455 lane cells and 37,478 of the top's own. The estimates
# stand in for a level with no recorded synthesis (24,000 and 19,000 cells at
# the lane's average of 0.1315 um2 a cell).
set plan(lane_cell_area)          3323.8
set plan(top_cell_area)           5204.2
set plan(lane_cell_area_estimate) 3155.0
set plan(top_cell_area_estimate)  2500.0

# ============================================================================
# Grids and block geometry
# ============================================================================
# Lane heights step by two rows. Lane origins stay on 0.432 um, which is
# eight sites and nine M4 and M5 tracks, so the lanes' pins and straps land
# on the top's tracks.
set plan(row_height)             0.27
set plan(height_step)            0.54
set plan(x_grid)                 0.432
set plan(y_grid)                 0.432
set plan(top_margin)             2.16
set plan(lane_inset_x)           0.432
set plan(lane_inset_y)           0.54

# Capture block: two rows of two facing pairs, and the south edge's room for
# the observation pins between it and the keep-out.
#   setting                      um
set plan(root_channel)          12.96
set plan(pair_channel)           5.184
set plan(pair_gap)               3.024
set plan(row_gap)                6.48
set plan(pin_gap)               10.8

# ============================================================================
# Spare cells
# ============================================================================
# Spares are 2% of each level's placed cells, in clusters of 12 (the
# settings of each level derive the cluster count). The reaches are
# Manhattan distances on the placed layouts of the first build with spares.
# In the lane, a grid cell of 15.3 x 11.3 um puts any cell within 13.3 um
# of its cluster, and legalization spreads a cluster by about a micron, so
# 14.0 um was found. Its clk_div2 registers are far fewer than its clk_lane
# ones, and those of the tap selection stand 24.5 um from the nearest of the
# clusters at the coefficient bank and swap control. At the top the farthest
# cells and clk_div2 registers stand at the south end of the root channel,
# which takes no spare, beside the capture SRAMs: 63.4 and 67.7 um with the
# final lane's view, 64.3 and 70.2 um in CI, whose top is synthesized
# against the placed lane's view and places a little differently. Each
# figure is the larger one found, rounded up with a little margin.
#   setting                      value
set plan(spare_share)            2.0
set plan(spare_share_tolerance)  0.5
set plan(spare_reach_lane)       15.0
set plan(spare_flop_reach_lane)  26.0
set plan(spare_reach_top)        68.0
set plan(spare_flop_reach_top)   74.0

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc plan_area {level} {
  global plan
  if {$plan(${level}_cell_area) ne ""} {
    return $plan(${level}_cell_area)
  }
  return $plan(${level}_cell_area_estimate)
}

# ============================================================================
# Die sizes
# ============================================================================
# Lane strip width for a given die height, at the lane's utilization.
proc plan_lane_width {lane_cell_area lane_height} {
  global plan
  set core_height [expr {$lane_height - 2 * $plan(lane_inset_y)}]
  set core_width  [expr {$lane_cell_area / $plan(lane_utilization) / $core_height}]
  return [snap_up [expr {$core_width + 2 * $plan(lane_inset_x)}] $plan(x_grid)]
}

# Top die for a lane block of the given size: the lane column, stacked from
# the south, sets the height, and the die is twice as wide as it is tall.
# Returns the die's width and height and the lanes' y, lane 0 first.
proc plan_top_die {lane_width lane_height channel} {
  global plan
  set y     $plan(top_margin)
  set lanes [list $y]
  for {set index 1} {$index < $plan(lane_count)} {incr index} {
    set y [snap_up [expr {$y + $lane_height + $channel}] $plan(y_grid)]
    lappend lanes $y
  }
  set height [snap_up [expr {$y + $lane_height + $plan(top_margin)}] $plan(row_height)]
  return [list [expr {2 * $height}] $height [lreverse $lanes]]
}

# The top's free core area: core less the lane blocks and the keep-out.
proc plan_top_free_area {die_width die_height lane_width lane_height} {
  global plan
  set margin  $plan(top_margin)
  set core    [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
  set keepout [expr {pow($plan(keepout) - $margin, 2)}]
  return [expr {$core - $plan(lane_count) * $lane_width * $lane_height - $keepout}]
}

proc plan_capture_width {sram_width} {
  global plan
  return [expr {4 * $sram_width + 2 * $plan(pair_channel) + $plan(pair_gap)}]
}

# South edge left between the capture block and the keep-out.
proc plan_south_room {die_width lane_width sram_width} {
  global plan
  set capture_x [snap_up [expr {$plan(top_margin) + $lane_width + $plan(root_channel)}] $plan(x_grid)]
  return [expr {$die_width - $plan(keepout) - $capture_x - [plan_capture_width $sram_width]}]
}

proc plan_top_utilization {top_cell_area sram_area lane_width lane_height channel} {
  global plan
  lassign [plan_top_die $lane_width $lane_height $channel] die_width die_height
  set used [expr {$top_cell_area + $plan(sram_count) * $sram_area}]
  return [expr {$used / [plan_top_free_area $die_width $die_height $lane_width $lane_height]}]
}

# The strip is made lower and longer until the top reaches its planned
# utilization, as long as the south edge keeps room for the observation
# pins. Of the heights that keep that room, the one nearest the top's target
# is taken.
proc plan_lane_die {lane_cell_area top_cell_area sram_width sram_height} {
  global plan
  set sram_area [expr {$sram_width * $sram_height}]
  set best {}
  for {set steps 40} {$steps <= 100} {incr steps} {
    set height [expr {$steps * $plan(height_step)}]
    set width  [plan_lane_width $lane_cell_area $height]
    lassign [plan_top_die $width $height $plan(channel)] die_width
    if {[plan_south_room $die_width $width $sram_width] < $plan(pin_gap)} {
      continue
    }
    set share [plan_top_utilization $top_cell_area $sram_area $width $height $plan(channel)]
    set miss  [expr {abs($share - $plan(top_utilization))}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $width $height]
    }
  }
  if {$best eq ""} {
    error "no lane strip leaves the south edge room for the observation pins"
  }
  return [lrange $best 1 2]
}
