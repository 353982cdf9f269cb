# ----------------------------------------------------------------------------
# access.tcl : ECO 1 pin access of new cells among held wires
# ----------------------------------------------------------------------------
# Sourced by the stages that place new cells: legalization and the repairs
# before and after routing. The ECO routes its nets with every other wire
# held, so a new cell must stand where those wires leave its pins room.

# Every fault that the router leaves among held wires lies on M2, at the
# pins of new cells: their via pads and short M2 pieces need a free track
# and, for the rules of line ends, free neighbouring tracks, and the scan
# flop carries M2 of its own across the cell (runs/eco1_2.rst). A new cell
# is open when each of its pins has an M2 track over its M1 shape whose via
# finds no held M2 within the line-end reach on that track and the tracks
# next to it, nor held M1 or vias beside it, when pins side by side need
# not share one track, and when no held M2 comes within line-end reach of
# the cell's own M2. A cell that is not open moves to the nearest free
# place, in its row or the rows around it, where it is. A first pass looks
# near each cell, the next ones further for those left.
set access_passes     {10 150 40 300 80 600}
set access_cell       [dbu 0.5]
set access_m2_reach   [list [dbu 0.074] [dbu 0.045]]
set access_m1_reach   [list [dbu 0.027] [dbu 0.029]]
set access_pin_end    [dbu 0.011]
set access_own_reach  [list [dbu 0.031] [dbu 0.02]]
set access_pair_gap   [dbu 0.11]

# ============================================================================
# Held wires, rows and occupied places
# ============================================================================
# Reads the held wires, the rows and every cell east of the lanes. Every
# wire that the layout holds at the call counts as held.
proc access_prepare {} {
  global access_grid access_cell access_west channel_east m1 m2 m2_tracks \
    occupancy place_cell rows row_ys plan lane_master
  set block [ord::get_db_block]
  set lane_east 0
  foreach lane [instances_of $lane_master] {
    set lane_east [expr {max($lane_east, [[$lane getBBox] xMax])}]
  }
  set channel_east [expr {$lane_east + [dbu $plan(root_channel)]}]
  set tech [[ord::get_db] getTech]
  set m1   [$tech findLayer M1]
  set m2   [$tech findLayer M2]
  set m2_tracks [lsort -integer -unique [[$block findTrackGrid $m2] getGridY]]
  set access_west [expr {$channel_east - [dbu 20.0]}]
  set access_grid [dict create]
  set shapes [odb::dbWireShapeItr]
  set shape  [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape xMax] < $access_west} {
        continue
      }
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [[$shape getVia] getTechVia]
        }
        if {$via eq "NULL"} {
          continue
        }
        if {[$via getBottomLayer] eq $m1} {
          set kind M1
        } elseif {[$via getBottomLayer] eq $m2} {
          set kind M2
        } else {
          continue
        }
      } elseif {[$shape getTechLayer] eq $m1} {
        set kind M1
      } elseif {[$shape getTechLayer] eq $m2} {
        set kind M2
      } else {
        continue
      }
      set entry [list $kind [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      for {set gx [expr {[$shape xMin] / $access_cell}]} {$gx <= [$shape xMax] / $access_cell} {incr gx} {
        for {set gy [expr {[$shape yMin] / $access_cell}]} {$gy <= [$shape yMax] / $access_cell} {incr gy} {
          dict lappend access_grid $gx,$gy $entry
        }
      }
    }
  }

  set place_cell [dbu 1.0]
  set occupancy  [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getBBox] xMax] >= $access_west} {
      occupy $inst add
    }
  }
  set rows [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set site [$row getSite]
    dict set rows $row_y [list $row_x [$site getWidth] [$row getSiteCount] [$row getOrient]]
  }
  set row_ys [lsort -integer [dict keys $rows]]
}

proc held_hits {kind x1 y1 x2 y2} {
  for {set gx [expr {$x1 / $::access_cell}]} {$gx <= $x2 / $::access_cell} {incr gx} {
    for {set gy [expr {$y1 / $::access_cell}]} {$gy <= $y2 / $::access_cell} {incr gy} {
      if {![dict exists $::access_grid $gx,$gy]} {
        continue
      }
      foreach entry [dict get $::access_grid $gx,$gy] {
        lassign $entry shape_kind sx1 sy1 sx2 sy2
        if {$shape_kind eq $kind && $sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} {
          return 1
        }
      }
    }
  }
  return 0
}

# The via places of a pin that have room: one for each M2 track over its
# M1 shapes whose via finds no held metal within reach, as {x y}. A pin
# that no track crosses gives {any}.
proc pin_places {iterm} {
  set transform [[$iterm getInst] getTransform]
  set places {}
  set tracks 0
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach pin_box [$mpin getGeometry] {
      if {[$pin_box getTechLayer] ne $::m1} {
        continue
      }
      set rect [odb::Rect [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
      $transform apply $rect
      set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
      set first [lsearch -sorted -integer -bisect $::m2_tracks [expr {[$rect yMin] + $::access_pin_end - 1}]]
      foreach y [lrange $::m2_tracks [expr {$first + 1}] end] {
        if {$y > [$rect yMax] - $::access_pin_end} {
          break
        }
        incr tracks
        set blocked 0
        foreach {kind reach} [list M2 $::access_m2_reach M1 $::access_m1_reach] {
          lassign $reach dx dy
          if {[held_hits $kind [expr {$x - $dx}] [expr {$y - $dy}] [expr {$x + $dx}] [expr {$y + $dy}]]} {
            set blocked 1
            break
          }
        }
        if {!$blocked} {
          lappend places [list $x $y]
        }
      }
    }
  }
  if {$tracks == 0} {
    return {any}
  }
  return $places
}

# 1 when each pin can take a via place of its own such that no two pins
# closer than the pair gap share a track, since their M2 pieces would then
# meet end to end. Pins are few, so a search over all choices serves.
proc places_fit {choices chosen} {
  if {![llength $choices]} {
    return 1
  }
  set rest [lassign $choices places]
  foreach place $places {
    if {$place eq "any"} {
      return [places_fit $rest $chosen]
    }
    lassign $place x y
    set clash 0
    foreach other $chosen {
      lassign $other ox oy
      if {$oy == $y && abs($ox - $x) < $::access_pair_gap} {
        set clash 1
        break
      }
    }
    if {!$clash && [places_fit $rest [concat $chosen [list $place]]]} {
      return 1
    }
  }
  return 0
}

proc signal_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# M2 of the cell's own, pins and obstructions, by master.
proc own_m2 {master} {
  if {[info exists ::own_m2_of([$master getName])]} {
    return $::own_m2_of([$master getName])
  }
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $::m2} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $::m2} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set ::own_m2_of([$master getName]) $boxes
  return $boxes
}

proc cell_open {inst} {
  set transform [$inst getTransform]
  lassign $::access_own_reach dx dy
  foreach box [own_m2 [$inst getMaster]] {
    set rect [odb::Rect {*}$box]
    $transform apply $rect
    if {[held_hits M2 [expr {[$rect xMin] - $dx}] [expr {[$rect yMin] - $dy}] \
          [expr {[$rect xMax] + $dx}] [expr {[$rect yMax] + $dy}]]} {
      return 0
    }
  }
  set choices {}
  foreach iterm [signal_iterms $inst] {
    set places [pin_places $iterm]
    if {![llength $places]} {
      return 0
    }
    lappend choices $places
  }
  return [places_fit [lsort -command compare_choice_count $choices] {}]
}

proc compare_choice_count {a b} {
  return [expr {[llength $a] - [llength $b]}]
}

# Occupied places by cell of a 1 um grid, for the search of free places.
proc occupy {inst how} {
  set box [$inst getBBox]
  for {set gx [expr {[$box xMin] / $::place_cell}]} {$gx <= ([$box xMax] - 1) / $::place_cell} {incr gx} {
    for {set gy [expr {[$box yMin] / $::place_cell}]} {$gy <= ([$box yMax] - 1) / $::place_cell} {incr gy} {
      if {$how eq "add"} {
        dict lappend ::occupancy $gx,$gy $inst
      } elseif {[dict exists $::occupancy $gx,$gy]} {
        set list [dict get $::occupancy $gx,$gy]
        set at [lsearch -exact $list $inst]
        dict set ::occupancy $gx,$gy [lreplace $list $at $at]
      }
    }
  }
}
proc place_free {inst x1 y1 x2 y2} {
  for {set gx [expr {$x1 / $::place_cell}]} {$gx <= ($x2 - 1) / $::place_cell} {incr gx} {
    for {set gy [expr {$y1 / $::place_cell}]} {$gy <= ($y2 - 1) / $::place_cell} {incr gy} {
      if {![dict exists $::occupancy $gx,$gy]} {
        continue
      }
      foreach other [dict get $::occupancy $gx,$gy] {
        if {$other eq $inst} {
          continue
        }
        set box [$other getBBox]
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
          return 0
        }
      }
    }
  }
  foreach blockage [[ord::get_db_block] getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      return 0
    }
  }
  return 1
}


# Moves a cell that is not open to the nearest free place within the given
# rows and sites around it where it is open. Returns 1 when it moved.
proc seat_cell {inst reach_rows reach_sites} {
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set width  [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set row_at [lsearch -exact -integer $::row_ys $y]
  set candidates {}
  for {set r [expr {max(0, $row_at - $reach_rows)}]} {$r <= min([llength $::row_ys] - 1, $row_at + $reach_rows)} {incr r} {
    set row_y [lindex $::row_ys $r]
    lassign [dict get $::rows $row_y] row_x site_width site_count row_orient
    set site_at [expr {($x - $row_x) / $site_width}]
    for {set s [expr {$site_at - $reach_sites}]} {$s <= $site_at + $reach_sites} {incr s} {
      if {$s < 0 || $s + $width / $site_width > $site_count} {
        continue
      }
      set cx [expr {$row_x + $s * $site_width}]
      if {$cx < $::channel_east} {
        continue
      }
      lappend candidates [list [expr {abs($cx - $x) + abs($row_y - $y)}] $cx $row_y $row_orient]
    }
  }
  occupy $inst remove
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance cx cy row_orient
    if {$distance == 0 || ![place_free $inst $cx $cy [expr {$cx + $width}] [expr {$cy + $height}]]} {
      continue
    }
    $inst setOrient $row_orient
    $inst setLocation $cx $cy
    if {[cell_open $inst]} {
      occupy $inst add
      return 1
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  occupy $inst add
  return 0
}

# ============================================================================
# Seating
# ============================================================================
# Checks the named cells and moves each one that is not open, in widening
# passes, by default those of the settings. Cells with M2 of their own, the scan flops, are the hardest to
# seat and choose first; the others follow by their count of pins. Writes
# the outcome to the report and returns the names left.
proc seat_cells {names report {passes ""}} {
  global access_passes
  if {$passes eq ""} {
    set passes $access_passes
  }
  set block [ord::get_db_block]
  set access_order {}
  foreach name [lsort $names] {
    set inst [$block findInst $name]
    lappend access_order [list [llength [own_m2 [$inst getMaster]]] [llength [signal_iterms $inst]] $name]
  }
  set access_order [lsort -integer -decreasing -index 1 $access_order]
  set access_order [lsort -integer -decreasing -index 0 $access_order]
  set shut {}
  foreach entry $access_order {
    set name [lindex $entry 2]
    if {![cell_open [$block findInst $name]]} {
      lappend shut $name
    }
  }
  set shut_before [llength $shut]
  set mended {}
  foreach {reach_rows reach_sites} $passes {
    set left {}
    foreach name $shut {
      set inst [$block findInst $name]
      lassign [$inst getLocation] from_x from_y
      if {[seat_cell $inst $reach_rows $reach_sites]} {
        lassign [$inst getLocation] to_x to_y
        lappend mended [list $name [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]]
      } else {
        lappend left $name
      }
    }
    puts "pin access within $reach_rows rows and $reach_sites sites: [expr {[llength $shut] - [llength $left]}] cells moved to open places"
    set shut $left
  }
  set distances [lsort -integer [lmap entry $mended {lindex $entry 1}]]
  set summary "new cells not open: $shut_before, moved to open places: [llength $mended], left: [llength $shut]"
  if {[llength $distances]} {
    append summary [format "; moves of %.2f um at the median and %.2f um at most" \
      [microns [lindex $distances [expr {[llength $distances] / 2}]]] [microns [lindex $distances end]]]
  }
  puts "pin access: $summary"
  set channel [open $report w]
  puts $channel $summary
  foreach name $shut {
    puts $channel "left\t$name\t[[[$block findInst $name] getMaster] getName]"
  }
  close $channel
  return $shut
}
