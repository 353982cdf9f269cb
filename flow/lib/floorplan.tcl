# ----------------------------------------------------------------------------
# floorplan.tcl : areas, block placement, keep-outs and taps
# ----------------------------------------------------------------------------

# ============================================================================
# Units and areas
# ============================================================================
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDefUnits])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDefUnits]}]
}

proc master_area {master} {
  set units [[ord::get_db_block] getDefUnits]
  return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

proc is_block {inst} {
  return [string match BLOCK* [[$inst getMaster] getType]]
}

# Logic area: every core cell that synthesis made, so no taps or fill.
proc logic_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
      set area [expr {$area + [master_area $master]}]
    }
  }
  return $area
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# ============================================================================
# Block placement
# ============================================================================
proc place_block {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "placed %-40s %-8s at %8.3f %8.3f" [$inst getName] $orient $x $y]
}

# ============================================================================
# Keep-out
# ============================================================================
# A hard placement blockage keeps cells out, and an obstruction on every
# routing layer keeps signal wires out. Rows are cut too, so that no tap or
# filler lands there.
proc make_keepout {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  create_blockage -region [list $x1 $y1 $x2 $y2]
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      odb::dbObstruction_create $block $layer [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    }
  }
  cut_rows_in $x1 $y1 $x2 $y2
}

proc cut_rows_in {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set box_x1 [dbu $x1]
  set box_y1 [dbu $y1]
  set box_x2 [dbu $x2]
  set box_y2 [dbu $y2]
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {[$bbox yMax] <= $box_y1 || [$bbox yMin] >= $box_y2 ||
        [$bbox xMax] <= $box_x1 || [$bbox xMin] >= $box_x2} {
      continue
    }
    set site    [$row getSite]
    set width   [$site getWidth]
    set name    [$row getName]
    set origin  [$row getOrigin]
    set orient  [$row getOrient]
    set row_x1  [$bbox xMin]
    set row_x2  [$bbox xMax]
    set row_y   [lindex $origin 1]
    odb::dbRow_destroy $row
    set left_sites  [expr {($box_x1 - $row_x1) / $width}]
    set right_start [expr {$row_x1 + int(ceil(double($box_x2 - $row_x1) / $width)) * $width}]
    set right_sites [expr {($row_x2 - $right_start) / $width}]
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_left $site $row_x1 $row_y $orient HORIZONTAL \
        $left_sites $width
    }
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_right $site $right_start $row_y $orient HORIZONTAL \
        $right_sites $width
    }
  }
}

# ============================================================================
# Taps
# ============================================================================
# The kit allows 30 um from a tap along each well. Taps every 25 um, checker
# boarded, leave margin, and the row pieces beside macros get their own tap
# at each end as endcaps.
proc place_taps {halo_x halo_y} {
  tapcell \
    -distance       25 \
    -tapcell_master $::tap_master \
    -endcap_master  $::tap_master \
    -halo_width_x   $halo_x \
    -halo_width_y   $halo_y
}

# Counts row pieces that hold no tap. tapcell drops such pieces, so a count
# above zero means rows were cut after it ran.
proc rows_without_taps {} {
  set block  [ord::get_db_block]
  set taps   {}
  foreach inst [instances_of $::tap_master] {
    lappend taps [$inst getBBox]
  }
  set missing 0
  foreach row [$block getRows] {
    set bbox  [$row getBBox]
    set found 0
    foreach tap $taps {
      if {[$tap yMin] == [$bbox yMin] && [$tap xMin] >= [$bbox xMin] && [$tap xMax] <= [$bbox xMax]} {
        set found 1
        break
      }
    }
    if {!$found} {
      incr missing
    }
  }
  return $missing
}
