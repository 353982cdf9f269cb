# ----------------------------------------------------------------------------
# access.tcl : pin access of placed cells among routed wires
# ----------------------------------------------------------------------------

# A cell that cannot move, such as a spare on a routed layout, is reached
# through its pins' via places alone. Every fault that the router left among
# held wires in ECO 1 lay on M2 at new cells' pins: their via pads and short
# M2 pieces need a free track and, for the rules of line ends, free
# neighbouring tracks, and the scan flop carries M2 of its own across the
# cell. A pin is open when an M2 track over its M1 shape has a via place
# with no other net's M2 within the line-end reach on that track and the
# tracks beside it, and no other net's M1 or via beside it. The pins of a
# cell must take places of their own, since pins side by side on one track
# would meet end to end, and no other net's M2 may come within line-end
# reach of the cell's own M2.
#   setting                   um
set access_settings(cell)       0.5
set access_settings(m2_reach)   {0.074 0.045}
set access_settings(m1_reach)   {0.027 0.029}
set access_settings(pin_end)    0.011
set access_settings(own_reach)  {0.031 0.02}
set access_settings(pair_gap)   0.11
set access_settings(margin)     1.0

# ============================================================================
# Routed wires
# ============================================================================
# M1 and M2 shapes of every signal net that come near the given instances,
# by cell of a 0.5 um grid. Power and ground are left out: their rails run
# between the rows, clear of the pins.
proc access_prepare {insts} {
  global access_grid access_cell access_margin m1 m2 m2_tracks access_settings
  foreach setting {cell pin_end pair_gap margin} {
    set ::access_$setting [dbu $access_settings($setting)]
  }
  foreach setting {m2_reach m1_reach own_reach} {
    set ::access_$setting [lmap value $access_settings($setting) {dbu $value}]
  }
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set m1    [$tech findLayer M1]
  set m2    [$tech findLayer M2]
  set m2_tracks [lsort -integer -unique [[$block findTrackGrid $m2] getGridY]]

  set near [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    for {set gx [expr {([$box xMin] - $access_margin) / $access_cell}]} {$gx <= ([$box xMax] + $access_margin) / $access_cell} {incr gx} {
      for {set gy [expr {([$box yMin] - $access_margin) / $access_cell}]} {$gy <= ([$box yMax] + $access_margin) / $access_cell} {incr gy} {
        dict set near $gx,$gy 1
      }
    }
  }

  set access_grid [dict create]
  set shapes [odb::dbWireShapeItr]
  set shape  [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set bbox [$wire getBBox]
    if {![access_touches $near [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]} {
      continue
    }
    set name [$net getName]
    $shapes begin $wire
    while {[$shapes next $shape]} {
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
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      if {![access_touches $near $x1 $y1 $x2 $y2]} {
        continue
      }
      set entry [list $kind $name $x1 $y1 $x2 $y2]
      for {set gx [expr {$x1 / $access_cell}]} {$gx <= $x2 / $access_cell} {incr gx} {
        for {set gy [expr {$y1 / $access_cell}]} {$gy <= $y2 / $access_cell} {incr gy} {
          dict lappend access_grid $gx,$gy $entry
        }
      }
    }
  }
}

proc access_touches {near x1 y1 x2 y2} {
  for {set gx [expr {$x1 / $::access_cell}]} {$gx <= $x2 / $::access_cell} {incr gx} {
    for {set gy [expr {$y1 / $::access_cell}]} {$gy <= $y2 / $::access_cell} {incr gy} {
      if {[dict exists $near $gx,$gy]} {
        return 1
      }
    }
  }
  return 0
}

# The first net, other than those to ignore, whose shape of the kind comes
# into the box. Empty when none does.
proc held_hit {kind x1 y1 x2 y2 ignore} {
  for {set gx [expr {$x1 / $::access_cell}]} {$gx <= $x2 / $::access_cell} {incr gx} {
    for {set gy [expr {$y1 / $::access_cell}]} {$gy <= $y2 / $::access_cell} {incr gy} {
      if {![dict exists $::access_grid $gx,$gy]} {
        continue
      }
      foreach entry [dict get $::access_grid $gx,$gy] {
        lassign $entry shape_kind net sx1 sy1 sx2 sy2
        if {$shape_kind eq $kind && $net ni $ignore && $sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} {
          return $net
        }
      }
    }
  }
  return ""
}

# Every net, other than those to ignore, whose shape of the kind comes into
# the box.
proc held_nets {kind x1 y1 x2 y2 ignore} {
  set nets {}
  for {set gx [expr {$x1 / $::access_cell}]} {$gx <= $x2 / $::access_cell} {incr gx} {
    for {set gy [expr {$y1 / $::access_cell}]} {$gy <= $y2 / $::access_cell} {incr gy} {
      if {![dict exists $::access_grid $gx,$gy]} {
        continue
      }
      foreach entry [dict get $::access_grid $gx,$gy] {
        lassign $entry shape_kind net sx1 sy1 sx2 sy2
        if {$shape_kind eq $kind && $net ni $ignore && $sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} {
          lappend nets $net
        }
      }
    }
  }
  return [lsort -unique $nets]
}

# Shapes of the named nets that come into the box, as {kind net x1 y1 x2 y2}.
proc held_shapes {x1 y1 x2 y2 nets} {
  set shapes {}
  for {set gx [expr {$x1 / $::access_cell}]} {$gx <= $x2 / $::access_cell} {incr gx} {
    for {set gy [expr {$y1 / $::access_cell}]} {$gy <= $y2 / $::access_cell} {incr gy} {
      if {![dict exists $::access_grid $gx,$gy]} {
        continue
      }
      foreach entry [dict get $::access_grid $gx,$gy] {
        lassign $entry shape_kind net sx1 sy1 sx2 sy2
        if {$net in $nets && $sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} {
          lappend shapes $entry
        }
      }
    }
  }
  return [lsort -unique $shapes]
}

# ============================================================================
# Via places
# ============================================================================
# The via places of a pin that have room, as {x y}, and the nets that took
# the others. A pin that no track crosses gives the place {any}. The pin's
# own net never blocks it: for a tied spare input that is the tie net, whose
# branch a fix removes first.
proc pin_places {iterm} {
  set transform [[$iterm getInst] getTransform]
  set ignore {}
  if {[$iterm getNet] ne "NULL"} {
    lappend ignore [[$iterm getNet] getName]
  }
  set places   {}
  set blockers {}
  set tracks   0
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
        set blocker ""
        foreach {kind reach} [list M2 $::access_m2_reach M1 $::access_m1_reach] {
          lassign $reach dx dy
          set blocker [held_hit $kind [expr {$x - $dx}] [expr {$y - $dy}] [expr {$x + $dx}] [expr {$y + $dy}] $ignore]
          if {$blocker ne ""} {
            lappend blockers "$kind of $blocker"
            break
          }
        }
        if {$blocker eq ""} {
          lappend places [list $x $y]
        }
      }
    }
  }
  if {$tracks == 0} {
    return [list {any} {}]
  }
  return [list $places [lsort -unique $blockers]]
}

# Every via place of a pin, free or not, as {x y nets} with the other nets
# that the test finds within reach of it. Same places and reaches as
# pin_places. Empty when no track crosses the pin.
proc pin_place_holders {iterm} {
  set transform [[$iterm getInst] getTransform]
  set ignore {}
  if {[$iterm getNet] ne "NULL"} {
    lappend ignore [[$iterm getNet] getName]
  }
  set places {}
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
        set nets {}
        foreach {kind reach} [list M2 $::access_m2_reach M1 $::access_m1_reach] {
          lassign $reach dx dy
          lappend nets {*}[held_nets $kind [expr {$x - $dx}] [expr {$y - $dy}] [expr {$x + $dx}] [expr {$y + $dy}] $ignore]
        }
        lappend places [list $x $y [lsort -unique $nets]]
      }
    }
  }
  return $places
}

# 1 when each pin can take a via place of its own such that no two pins
# closer than the pair gap share a track. Pins are few, so a search over all
# choices serves.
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

proc compare_choice_count {a b} {
  return [expr {[llength $a] - [llength $b]}]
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

# ============================================================================
# Test
# ============================================================================
# Shut pins of the named instances on the loaded layout, as a list of
# {instance pin reason}. Every signal pin counts, connected or not. Pin *
# stands for the whole cell where its own M2 is crowded or its pins cannot
# each take a place of their own.
proc access_shut_pins {names} {
  set block [ord::get_db_block]
  set insts {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no instance $name for the pin access test"
    }
    lappend insts $inst
  }
  access_prepare $insts

  set shut {}
  foreach inst $insts {
    set name [$inst getName]
    set own_nets {}
    set iterms {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      lappend iterms $iterm
      if {[$iterm getNet] ne "NULL"} {
        lappend own_nets [[$iterm getNet] getName]
      }
    }

    set transform [$inst getTransform]
    lassign $::access_own_reach dx dy
    foreach box [own_m2 [$inst getMaster]] {
      set rect [odb::Rect {*}$box]
      $transform apply $rect
      set blocker [held_hit M2 [expr {[$rect xMin] - $dx}] [expr {[$rect yMin] - $dy}] \
        [expr {[$rect xMax] + $dx}] [expr {[$rect yMax] + $dy}] $own_nets]
      if {$blocker ne ""} {
        lappend shut [list $name * "M2 of $blocker within line-end reach of the cell's own M2"]
        break
      }
    }

    set choices {}
    set all_open 1
    foreach iterm $iterms {
      lassign [pin_places $iterm] places blockers
      if {![llength $places]} {
        lappend shut [list $name [[$iterm getMTerm] getName] "every via place taken: [join $blockers {, }]"]
        set all_open 0
      } else {
        lappend choices $places
      }
    }
    if {$all_open && ![places_fit [lsort -command compare_choice_count $choices] {}]} {
      lappend shut [list $name * "the pins cannot each take a via place of their own"]
    }
  }
  return $shut
}
