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

# Standard-cell area of the first synthesis of each level, in um2. Until a
# level has been synthesized its planned cell count stands in, at the lane's
# average of 0.1315 um2 a cell (24,000 cells in 160 x 34 um at 58%).
set plan(lane_cell_area)         {}
set plan(top_cell_area)          {}
set plan(lane_cell_area_estimate) 3155.0
set plan(top_cell_area_estimate)  2500.0

# ============================================================================
# Grids
# ============================================================================
# Block origins and sizes stay on 2.16 um vertically (eight rows and 45 M4
# tracks) and 0.432 um horizontally (eight sites and nine M5 tracks), so the
# lanes' pins and straps land on the top's tracks.
set plan(row_height)             0.27
set plan(y_grid)                 2.16
set plan(x_grid)                 0.432
set plan(top_margin)             2.16
set plan(lane_inset_x)           0.432
set plan(lane_inset_y)           0.54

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

# Top die for a lane block of the given size: the lane column sets the
# height and the die is twice as wide as it is tall.
proc plan_top_die {lane_width lane_height {channel {}}} {
  global plan
  if {$channel eq ""} {
    set channel $plan(channel)
  }
  set count  $plan(lane_count)
  set height [expr {2 * $plan(top_margin) + $count * $lane_height + ($count - 1) * $channel}]
  return [list [expr {2 * $height}] $height]
}

# The top's free core area: core less the lane blocks and the keep-out.
proc plan_top_free_area {die_width die_height lane_width lane_height} {
  global plan
  set margin  $plan(top_margin)
  set core    [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
  set keepout [expr {pow($plan(keepout) - $margin, 2)}]
  return [expr {$core - $plan(lane_count) * $lane_width * $lane_height - $keepout}]
}

# The lane height is the one step of the grid whose die gives the top its
# planned utilization, so that both levels start at their targets.
proc plan_lane_die {lane_cell_area top_cell_area sram_area} {
  global plan
  set top_area [expr {$top_cell_area + $plan(sram_count) * $sram_area}]
  set best {}
  for {set steps 8} {$steps <= 40} {incr steps} {
    set height [expr {$steps * $plan(y_grid)}]
    set width  [plan_lane_width $lane_cell_area $height]
    lassign [plan_top_die $width $height] die_width die_height
    set free   [plan_top_free_area $die_width $die_height $width $height]
    set miss   [expr {abs($top_area / $free - $plan(top_utilization))}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $width $height]
    }
  }
  return [lrange $best 1 2]
}
