# ----------------------------------------------------------------------------
# spares.tcl : spare cell clusters, their record and pin blockages
# ----------------------------------------------------------------------------

# ============================================================================
# Cluster contents
# ============================================================================
#   kind   master                count
set spare_cells {
    inv    INVx1_ASAP7_75t_R     2
    buf    BUFx2_ASAP7_75t_R     1
    nand2  NAND2x1_ASAP7_75t_R   1
    nor2   NOR2x1_ASAP7_75t_R    1
    aoi22  AOI22x1_ASAP7_75t_R   1
    oai22  OAI22x1_ASAP7_75t_R   1
    xor2   XOR2x2_ASAP7_75t_R    1
    xnor2  XNOR2x2_ASAP7_75t_R   1
    flop   SDFHx1_ASAP7_75t_R    2
}
set spare_tie_master TIELOx1_ASAP7_75t_R

# The cells of a cluster are set out in rows of about this width before
# legalization.
set spare_cluster_width 3.0

# A spare flop's clock comes from a functional register on a clock net that
# carries at least this many registers, so never from the root's own nets.
set spare_min_tree 8

# ============================================================================
# Registers and their clocks
# ============================================================================
# Functional scan flops as {x y clock net}, in um, with the clock as the
# timer names it and the clock net by name. Needs the constraints loaded.
proc spare_registers {} {
  set per_net [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      dict lappend per_net [$net getName] $inst
    }
  }
  set registers {}
  dict for {net insts} $per_net {
    if {[llength $insts] < $::spare_min_tree} {
      continue
    }
    foreach inst $insts {
      set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
      if {![llength $clocks]} {
        continue
      }
      lassign [inst_centre $inst] x y
      lappend registers [list [microns $x] [microns $y] [get_name [lindex $clocks 0]] $net]
    }
  }
  return $registers
}

# Centre of the registers whose names match the pattern, and of the given
# clock unless it is empty.
proc spare_unit_centre {pattern {clock ""}} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    if {$clock ne ""} {
      set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
      if {$clock ni [lmap item $clocks {get_name $item}]} {
        continue
      }
    }
    lassign [inst_centre $inst] x y
    set sum_x [expr {$sum_x + [microns $x]}]
    set sum_y [expr {$sum_y + [microns $y]}]
    incr count
  }
  if {$count == 0} {
    error "no register matches $pattern $clock for a spare cluster"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# ============================================================================
# Cluster points
# ============================================================================
# Boxes (um) that no cluster may touch: those given, the placement
# blockages and the blocks with their halo. Rows are kept as boxes too.
proc spare_obstacles {avoid halo} {
  set block [ord::get_db_block]
  set ::spare_avoid $avoid
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend ::spare_avoid [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  foreach inst [$block getInsts] {
    if {[is_block $inst]} {
      set box [$inst getBBox]
      lappend ::spare_avoid [list [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
                                  [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]]
    }
  }
  set ::spare_taken {}
  set ::spare_row_boxes {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::spare_row_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]]]
  }
}

# A point is free when rows around it hold the cluster and it keeps clear
# of every obstacle and of the clusters already placed.
proc spare_point_free {x y} {
  set reach [expr {$::spare_cluster_width / 2.0 + 0.5}]
  foreach taken $::spare_taken {
    lassign $taken tx ty
    if {abs($tx - $x) < 2 * $reach && abs($ty - $y) < 1.0} {
      return 0
    }
  }
  foreach box $::spare_avoid {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 - $reach && $x < $x2 + $reach && $y > $y1 - 0.3 && $y < $y2 + 0.3} {
      return 0
    }
  }
  set rows 0
  foreach row $::spare_row_boxes {
    lassign $row x1 y1 x2
    if {$x - $reach >= $x1 && $x + $reach <= $x2 && abs($y - $y1) < 1.0} {
      incr rows
    }
  }
  return [expr {$rows >= 2}]
}

# Grid points over the area {x1 y1 x2 y2}, one in the middle of each of
# columns x rows cells. A point that is not free moves to the nearest free
# place within the shift given, or is dropped.
proc spare_grid {area columns rows shift} {
  lassign $area x1 y1 x2 y2
  set pitch_x [expr {($x2 - $x1) / $columns}]
  set pitch_y [expr {($y2 - $y1) / $rows}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x1 + ($column + 0.5) * $pitch_x}]
      set y [expr {$y1 + ($row + 0.5) * $pitch_y}]
      set found [spare_shift $x $y $shift]
      if {$found eq ""} {
        puts [format "spare grid point %.1f %.1f has no free place within %.1f um, dropped" $x $y $shift]
      } else {
        lappend points $found
      }
    }
  }
  return $points
}

proc spare_shift {x y shift} {
  if {[spare_point_free $x $y]} {
    lappend ::spare_taken [list $x $y]
    return [list $x $y]
  }
  for {set step 1.0} {$step <= $shift} {set step [expr {$step + 1.0}]} {
    foreach {dx dy} {1 0 -1 0 0 1 0 -1 1 1 -1 1 1 -1 -1 -1} {
      set px [expr {$x + $dx * $step}]
      set py [expr {$y + $dy * $step}]
      if {[spare_point_free $px $py]} {
        lappend ::spare_taken [list $px $py]
        return [list $px $py]
      }
    }
  }
  return ""
}

# Domain of a point: that of the first area given {x1 y1 x2 y2 clock} that
# holds it, else the clock of most of the nearest registers.
proc spare_domain {x y registers areas {nearest 24}} {
  foreach area $areas {
    lassign $area x1 y1 x2 y2 clock
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return $clock
    }
  }
  set ranked [lsort -real -index 0 [lmap register $registers {
    list [expr {abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y)}] [lindex $register 2]
  }]]
  set votes [dict create]
  foreach entry [lrange $ranked 0 [expr {$nearest - 1}]] {
    dict incr votes [lindex $entry 1]
  }
  set best ""
  dict for {clock count} $votes {
    if {$best eq "" || $count > [dict get $votes $best]} {
      set best $clock
    }
  }
  return $best
}

# Clock net of the nearest register of the domain.
proc spare_clock_net {x y domain registers} {
  set best ""
  set nearest 1e9
  foreach register $registers {
    lassign $register rx ry clock net
    if {$clock ne $domain} {
      continue
    }
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best $net
    }
  }
  if {$best eq ""} {
    error "no register of $domain to clock a spare flop from"
  }
  return $best
}

# Cluster points {x y domain}: the grids, each {area columns rows}, first,
# then the units given as {pattern clock domain count}, each unit's clusters side by
# side at the centre of its registers of that clock. A grid point moves up
# to the shift given to a free place. A unit's centre may fall on the SRAM
# that its registers surround, so it may move five times as far.
proc spare_clusters {grids shift units areas registers} {
  set points {}
  foreach grid $grids {
    lassign $grid area columns rows
    foreach point [spare_grid $area $columns $rows $shift] {
      lappend points [list {*}$point [spare_domain {*}$point $registers $areas]]
    }
  }
  foreach {pattern clock domain count} $units {
    lassign [spare_unit_centre $pattern $clock] x y
    for {set n 0} {$n < $count} {incr n} {
      set offset [expr {($n - ($count - 1) / 2.0) * 2 * $::spare_cluster_width}]
      set found  [spare_shift [expr {$x + $offset}] $y [expr {5 * $shift}]]
      if {$found eq ""} {
        error [format "no free place for a spare cluster at %s (%.1f %.1f)" $pattern $x $y]
      }
      lappend points [list {*}$found $domain]
    }
  }
  return $points
}

# ============================================================================
# Insertion
# ============================================================================
# Makes one cluster per point {x y domain}, its cells set out in short rows
# from the point, every gate input and the flops' D, SI and SE on the
# cluster's tie net and the flops' clock on their domain's nearest tree.
# Outputs stay open. Returns the spare instances.
proc insert_spares {points registers} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set row_height [dbu 0.27]
  set made {}
  set index 0
  foreach point $points {
    lassign $point x y domain
    set cluster [format %03d $index]
    set ::spare_domain($cluster) $domain
    set tie_net [odb::dbNet_create $block spare_${cluster}_low]
    set tie     [odb::dbInst_create $block [$db findMaster $::spare_tie_master] spare_${cluster}_tie]
    [$tie findITerm L] connect $tie_net
    set clock_net [$block findNet [spare_clock_net $x $y $domain $registers]]

    set cells [list $tie]
    foreach {kind master count} $::spare_cells {
      for {set n 0} {$n < $count} {incr n} {
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_${kind}_$n]
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} {
            continue
          }
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            $iterm connect $clock_net
          } else {
            $iterm connect $tie_net
          }
        }
        lappend cells $inst
      }
    }

    set start [dbu [expr {$x - $::spare_cluster_width / 2.0}]]
    set cx $start
    set cy [dbu $y]
    foreach inst $cells {
      if {$cx - $start > [dbu $::spare_cluster_width]} {
        set cx $start
        set cy [expr {$cy + $row_height}]
      }
      $inst setLocation $cx $cy
      $inst setPlacementStatus PLACED
      set cx [expr {$cx + [[$inst getMaster] getWidth]}]
    }
    lappend made {*}$cells
    incr index
  }

  # Gates, ties and tie nets are kept from repair. The flops stay free,
  # since the tree builder stops at a dont_touch register.
  foreach inst $made {
    if {![string match *_flop_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_*_low [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  return $made
}

proc spare_instances {} {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend spares $inst
    }
  }
  return [lsort -command compare_names $spares]
}

# Legalizes the spares with the rest and fixes them in place (FIRM in the
# database is FIXED in DEF).
proc fix_spares {} {
  detailed_placement
  foreach inst [spare_instances] {
    $inst setPlacementStatus FIRM
  }
}

# ============================================================================
# Record
# ============================================================================
proc write_spare_table {file} {
  set channel [open $file w]
  puts $channel [join {name master kind cluster domain x_um y_um orient} \t]
  foreach inst [spare_instances] {
    regexp {^spare_(\d+)_(tie|[a-z0-9]+)} [$inst getName] -> cluster kind
    set domain -
    if {$kind eq "flop"} {
      set domain [get_name [lindex [get_property [get_pins [$inst getName]/CLK] clocks] 0]]
    }
    lassign [$inst getLocation] x y
    puts $channel [join [list [$inst getName] [[$inst getMaster] getName] $kind $cluster $domain \
      [format %.4f [microns $x]] [format %.4f [microns $y]] [$inst getOrient]] \t]
  }
  close $channel
}

# Each spare against the record: master, place and orientation. Returns the
# names that differ.
proc spares_moved {file} {
  set block   [ord::get_db_block]
  set channel [open $file r]
  gets $channel
  set moved {}
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] name master kind cluster domain x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend moved $name
      continue
    }
    lassign [$inst getLocation] ix iy
    if {[[$inst getMaster] getName] ne $master || [$inst getOrient] ne $orient ||
        [format %.4f [microns $ix]] ne $x || [format %.4f [microns $iy]] ne $y} {
      lappend moved $name
    }
  }
  close $channel
  return $moved
}

# Distances (Manhattan, um) from the logic cells and from each domain's
# registers to the nearest spare of each kind, printed as the largest found.
proc report_spare_reach {registers} {
  set block [ord::get_db_block]
  set spots [dict create]
  foreach inst [spare_instances] {
    regexp {^spare_\d+_([a-z0-9]+)} [$inst getName] -> kind
    lassign [inst_centre $inst] x y
    set key $kind
    if {$kind eq "flop"} {
      set key flop,[get_name [lindex [get_property [get_pins [$inst getName]/CLK] clocks] 0]]
    }
    dict lappend spots $key [list [microns $x] [microns $y]]
  }
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && ![string match spare_* [$inst getName]]} {
      lassign [inst_centre $inst] x y
      lappend cells [list [microns $x] [microns $y]]
    }
  }
  set gate_reach 0.0
  foreach kind {inv buf nand2 nor2 aoi22 oai22 xor2 xnor2} {
    set gate_reach [expr {max($gate_reach, [spare_farthest $cells [dict get $spots $kind]])}]
  }
  puts [format "spare reach: %.1f um from any logic cell to the nearest spare gate of each kind" $gate_reach]
  set flop_reach 0.0
  foreach clock [lsort -unique [lmap register $registers {lindex $register 2}]] {
    set members [lmap register $registers {expr {[lindex $register 2] eq $clock ? [lrange $register 0 1] : [continue]}}]
    if {![dict exists $spots flop,$clock]} {
      puts "spare reach: $clock has no spare flop"
      set flop_reach 1e9
      continue
    }
    set reach [spare_farthest $members [dict get $spots flop,$clock]]
    puts [format "spare reach: %.1f um from any %s register to its nearest spare flop" $reach $clock]
    set flop_reach [expr {max($flop_reach, $reach)}]
  }
  return [list $gate_reach $flop_reach]
}

# Spots are few, so each point is compared with every spot.
proc spare_farthest {points spots} {
  set farthest 0.0
  foreach point $points {
    lassign $point x y
    set nearest 1e9
    foreach spot $spots {
      set distance [expr {abs([lindex $spot 0] - $x) + abs([lindex $spot 1] - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    set farthest [expr {max($farthest, $nearest)}]
  }
  return $farthest
}

# ============================================================================
# Pin blockages
# ============================================================================
# A spare cannot move once the base is routed, so M2 obstructions keep one
# via place free on each of its output pins: the line-end reach along one
# track over the pin's tallest M1 bar, and the tracks beside it. Of the
# tracks over the bar, the one is taken that leaves the most via places to
# the connected pins around it. Each of those must keep one three tracks or
# the reach and a via pad away, since a wire that ends beside the blockage
# breaks the end-of-line rules. Tracks next to the rails at the row edges
# are not taken, since wires of the rows beside then end at the blockage's
# corners. Where no track leaves that, the output gets no blockage and the
# router keeps its rules.
#   setting              um
set spare_block_reach    {0.074 0.036}
set spare_block_clear    {0.12 0.108}
set spare_block_edge     0.06

# Via places {x y} of a pin on the M2 tracks over its M1 bars.
proc spare_via_places {inst mterm tracks} {
  set m1 [[[ord::get_db] getTech] findLayer M1]
  set transform [$inst getTransform]
  set places {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] ne $m1} {
        continue
      }
      set rect [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      $transform apply $rect
      set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
      foreach y $tracks {
        if {$y > [$rect yMin] + [dbu 0.011] && $y < [$rect yMax] - [dbu 0.011]} {
          lappend places [list $x $y [$rect dy]]
        }
      }
    }
  }
  return $places
}

proc spare_block_boxes {} {
  set block  [ord::get_db_block]
  set m2     [[[ord::get_db] getTech] findLayer M2]
  set tracks [lsort -integer -unique [[$block findTrackGrid $m2] getGridY]]
  lassign [lmap value $::spare_block_reach {dbu $value}] reach_x reach_y
  lassign [lmap value $::spare_block_clear {dbu $value}] clear_x clear_y
  set edge [dbu $::spare_block_edge]
  set cell [dbu 2.0]

  set spares [spare_instances]
  set near [dict create]
  foreach inst $spares {
    lassign [$inst getLocation] x y
    dict set near [expr {$x / $cell}],[expr {$y / $cell}] 1
  }
  set index [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set gx [expr {[$box xMin] / $cell - 1}]} {$gx <= [$box xMax] / $cell + 1} {incr gx} {
      set gy [expr {[$box yMin] / $cell}]
      if {[dict exists $near $gx,$gy]} {
        dict lappend index $gx,$gy $inst
      }
    }
  }

  set boxes {}
  foreach inst $spares {
    if {[string match *_tie [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set neighbours [lsort -unique [dict get $index [expr {$ix / $cell}],[expr {$iy / $cell}]]]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getIoType] ne "OUTPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set own [lsort -integer -decreasing -index 2 [spare_via_places $inst $mterm $tracks]]
      set x [lindex $own 0 0]
      set row_box [$inst getBBox]
      set candidates {}
      foreach place $own {
        lassign $place px py
        if {$px == $x && $py - [$row_box yMin] > $edge && [$row_box yMax] - $py > $edge} {
          lappend candidates $py
        }
      }

      # connected pins in the same row that a box on this pin could crowd
      set others {}
      foreach other $neighbours {
        set box [$other getBBox]
        if {[$box yMin] != $iy || [$box xMax] < $x - 2 * $clear_x || [$box xMin] > $x + 2 * $clear_x} {
          continue
        }
        foreach iterm [$other getITerms] {
          if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
          }
          set places [spare_via_places $other [$iterm getMTerm] $tracks]
          if {[llength $places] && [lsearch -exact -index 0 -integer $places $x] < 0 &&
              abs([lindex $places 0 0] - $x) > 2 * $clear_x} {
            continue
          }
          if {[llength $places]} {
            lappend others $places
          }
        }
      }

      set best {}
      foreach t $candidates {
        set least 1000
        set total 0
        foreach places $others {
          set clear 0
          foreach place $places {
            lassign $place px py
            if {abs($px - $x) >= $clear_x || abs($py - $t) >= $clear_y} {
              incr clear
            }
          }
          set least [expr {min($least, $clear)}]
          incr total $clear
        }
        if {$best eq "" || $least > [lindex $best 0] || ($least == [lindex $best 0] && $total > [lindex $best 1])} {
          set best [list $least $total $t]
        }
      }
      if {[lindex $best 0] == 0} {
        incr ::spare_crowded
        continue
      }
      set t [lindex $best 2]
      lappend boxes [list [expr {$x - $reach_x}] [expr {$t - $reach_y}] [expr {$x + $reach_x}] [expr {$t + $reach_y}]]
    }
  }
  return $boxes
}

proc block_spare_outputs {} {
  set block [ord::get_db_block]
  set m2    [[[ord::get_db] getTech] findLayer M2]
  set ::spare_crowded 0
  set boxes [spare_block_boxes]
  foreach box $boxes {
    odb::dbObstruction_create $block $m2 {*}$box
  }
  puts "spare pins: [llength $boxes] M2 blockages, $::spare_crowded outputs left without one for want of room"
}

# Takes away the obstructions that block_spare_outputs made: every M2 one of
# their size that touches a spare. The choice of track depends on the
# cells around, which the repairs change, so the boxes are not made again.
proc unblock_spare_outputs {} {
  set block [ord::get_db_block]
  lassign [lmap value $::spare_block_reach {expr {2 * [dbu $value]}}] width height
  set spares [dict create]
  foreach inst [spare_instances] {
    set box [$inst getBBox]
    dict lappend spares [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M2" || [$box getDX] != $width || [$box getDY] != $height} {
      continue
    }
    set row_y [expr {[$box yMin] - ([$box yMin] - [[$block getCoreArea] yMin]) % [dbu 0.27]}]
    if {![dict exists $spares $row_y]} {
      continue
    }
    foreach span [dict get $spares $row_y] {
      lassign $span x1 x2
      if {[$box xMax] > $x1 && [$box xMin] < $x2} {
        odb::dbObstruction_destroy $obstruction
        incr removed
        break
      }
    }
  }
  puts "removed $removed M2 blockages of spare output pins"
  return $removed
}

# ============================================================================
# Pin access on the routed layout
# ============================================================================
# Prints the count of shut spare pins and writes each with its reason.
proc report_spare_access {file} {
  set names [lmap inst [spare_instances] {$inst getName}]
  set shut  [access_shut_pins $names]
  set channel [open $file w]
  puts $channel [join {instance pin reason} \t]
  foreach entry $shut {
    puts $channel [join $entry \t]
  }
  close $channel
  puts "spare pins shut: [llength $shut] of [llength $names] spares"
  return [llength $shut]
}

# ============================================================================
# Pin access repair on the routed layout
# ============================================================================
# Each cell that the test shuts gets one via place a pin, chosen so that the
# fewest other nets must move. Those nets lose their wires, and M2
# obstructions cover the zones that the test reads: the line-end reach
# around each chosen place on its track and the tracks beside it, and for a
# cell with M2 of its own the line-end reach around that M2. Each zone is
# widened to whole M2 tracks and cut back by the line-end and corner spacing
# around every wire that stays and around the M2 of the cells, so that the
# router meets no obstruction on a route it keeps. The nets are then routed again.
# An obstruction that the router still meets is taken away at the end, and
# the router runs once more, since a clean layout comes before an open pin.
#   setting                  um
set spare_access_spacing     {0.031 0.02}
set spare_access_half_width  0.009

# Via places {x y nets}, one a pin, that fit the pair rule with the fewest
# nets to move. Empty when no choice fits.
proc spare_place_choice {choices} {
  set ::spare_choice      {}
  set ::spare_choice_cost 1000000
  spare_place_search $choices {} {}
  return $::spare_choice
}

proc spare_place_search {choices chosen nets} {
  set cost [llength [lsort -unique $nets]]
  if {$cost >= $::spare_choice_cost} {
    return
  }
  if {![llength $choices]} {
    set ::spare_choice      $chosen
    set ::spare_choice_cost $cost
    return
  }
  set rest [lassign $choices places]
  foreach place $places {
    lassign $place x y holders
    set clash 0
    foreach other $chosen {
      lassign $other ox oy
      if {$oy == $y && abs($ox - $x) < $::access_pair_gap} {
        set clash 1
        break
      }
    }
    if {!$clash} {
      spare_place_search $rest [concat $chosen [list $place]] [concat $nets $holders]
    }
  }
}

# A box widened across to the whole M2 tracks that it touches.
proc spare_track_box {x1 y1 x2 y2} {
  set half [dbu $::spare_access_half_width]
  set low  $y1
  set high $y2
  foreach track $::m2_tracks {
    if {$track + $half > $y1 && $track - $half < $y2} {
      set low  [expr {min($low, $track - $half)}]
      set high [expr {max($high, $track + $half)}]
    }
  }
  return [list $x1 $low $x2 $high]
}

# Parts of each box outside the cut.
proc spare_box_minus {boxes cut} {
  lassign $cut cx1 cy1 cx2 cy2
  set parts {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
      lappend parts $box
      continue
    }
    if {$cy1 > $y1} {
      lappend parts [list $x1 $y1 $x2 $cy1]
    }
    if {$cy2 < $y2} {
      lappend parts [list $x1 $cy2 $x2 $y2]
    }
    set my1 [expr {max($y1, $cy1)}]
    set my2 [expr {min($y2, $cy2)}]
    if {$cx1 > $x1} {
      lappend parts [list $x1 $my1 $cx1 $my2]
    }
    if {$cx2 < $x2} {
      lappend parts [list $cx2 $my1 $x2 $my2]
    }
  }
  return $parts
}

# M2 of the cells' own (pins and obstructions) by grid cell, for the cells
# that have any.
proc spare_cell_m2 {} {
  set ::spare_cell_m2 [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set boxes [own_m2 [$inst getMaster]]
    if {![llength $boxes]} {
      continue
    }
    set transform [$inst getTransform]
    foreach box $boxes {
      set rect [odb::Rect {*}$box]
      $transform apply $rect
      set entry [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      for {set gx [expr {[$rect xMin] / $::access_cell}]} {$gx <= [$rect xMax] / $::access_cell} {incr gx} {
        for {set gy [expr {[$rect yMin] / $::access_cell}]} {$gy <= [$rect yMax] / $::access_cell} {incr gy} {
          dict lappend ::spare_cell_m2 $gx,$gy $entry
        }
      }
    }
  }
}

# Obstruction boxes for one zone: widened to whole tracks, less the wires
# that stay and the cells' M2, each with the end-to-end spacing along the
# track and the corner spacing across it. With the minimum spacing alone the
# router left end-of-line faults at the obstructions.
proc spare_zone_boxes {zone moved} {
  lassign [lmap value $::spare_access_spacing {dbu $value}] spacing across
  set boxes [list [spare_track_box {*}$zone]]
  lassign [lindex $boxes 0] x1 y1 x2 y2
  set cuts {}
  foreach entry [held_shapes [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] \
      [expr {$x2 + $spacing}] [expr {$y2 + $spacing}] [spare_zone_nets $x1 $y1 $x2 $y2 $spacing]] {
    lassign $entry kind net sx1 sy1 sx2 sy2
    if {$net ni $moved} {
      lappend cuts [list $sx1 $sy1 $sx2 $sy2]
    }
  }
  for {set gx [expr {($x1 - $spacing) / $::access_cell}]} {$gx <= ($x2 + $spacing) / $::access_cell} {incr gx} {
    for {set gy [expr {($y1 - $spacing) / $::access_cell}]} {$gy <= ($y2 + $spacing) / $::access_cell} {incr gy} {
      if {[dict exists $::spare_cell_m2 $gx,$gy]} {
        lappend cuts {*}[dict get $::spare_cell_m2 $gx,$gy]
      }
    }
  }
  foreach cut [lsort -unique $cuts] {
    lassign $cut cx1 cy1 cx2 cy2
    set boxes [spare_box_minus $boxes [list [expr {$cx1 - $spacing}] [expr {$cy1 - $across}] \
      [expr {$cx2 + $spacing}] [expr {$cy2 + $across}]]]
  }
  return $boxes
}

# Every net with an M1 or M2 shape near the box.
proc spare_zone_nets {x1 y1 x2 y2 spacing} {
  set nets {}
  foreach kind {M1 M2} {
    lappend nets {*}[held_nets $kind [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] \
      [expr {$x2 + $spacing}] [expr {$y2 + $spacing}] {}]
  }
  return [lsort -unique $nets]
}

# Zones {x1 y1 x2 y2} and the nets to move for the shut cells.
proc spare_access_plan {names} {
  set block [ord::get_db_block]
  set insts [lmap name $names {$block findInst $name}]
  access_prepare $insts
  lassign $::access_m2_reach reach_x reach_y
  lassign $::access_own_reach own_x own_y
  set zones {}
  set moved {}
  foreach inst $insts {
    set own_nets {}
    set choices  {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm getNet] ne "NULL"} {
        lappend own_nets [[$iterm getNet] getName]
      }
      set places [pin_place_holders $iterm]
      if {[llength $places]} {
        lappend choices [lsort -command spare_compare_holders $places]
      }
    }
    set chosen [spare_place_choice [lsort -command compare_choice_count $choices]]
    if {![llength $chosen]} {
      set chosen [lmap places $choices {lindex $places 0}]
    }
    foreach place $chosen {
      lassign $place x y holders
      lappend zones [list [expr {$x - $reach_x}] [expr {$y - $reach_y}] [expr {$x + $reach_x}] [expr {$y + $reach_y}]]
      lappend moved {*}$holders
    }

    set transform [$inst getTransform]
    foreach box [own_m2 [$inst getMaster]] {
      set rect [odb::Rect {*}$box]
      $transform apply $rect
      set zone [list [expr {[$rect xMin] - $own_x}] [expr {[$rect yMin] - $own_y}] \
        [expr {[$rect xMax] + $own_x}] [expr {[$rect yMax] + $own_y}]]
      lappend zones $zone
      lappend moved {*}[held_nets M2 {*}$zone $own_nets]
    }
  }
  return [list $zones [lsort -unique $moved]]
}

proc spare_compare_holders {a b} {
  return [expr {[llength [lindex $a 2]] - [llength [lindex $b 2]]}]
}

# Takes the wires of the nets away and marks them for incremental global
# routing by connecting one pin again. A dont_touch net or instance is
# freed for that moment.
proc spare_unroute {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set iterms [lmap iterm [$net getITerms] {expr {[$iterm getSigType] in {POWER GROUND} ? [continue] : $iterm}}]
    if {![llength $iterms]} {
      continue
    }
    set iterm [lindex $iterms 0]
    set inst  [$iterm getInst]
    set net_kept  [$net isDoNotTouch]
    set inst_kept [$inst isDoNotTouch]
    $net setDoNotTouch 0
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $inst_kept
    $net setDoNotTouch $net_kept
  }
}

proc spare_drc_count {file} {
  if {![file exists $file]} {
    error "no violation report $file from the router"
  }
  set channel [open $file r]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# Rounds of repair while the shut count falls. The obstructions are listed
# in a property of the block, so that the finish stage takes exactly these
# away. Returns the last shut count.
proc repair_spare_access {directory design rounds bottom top} {
  set block [ord::get_db_block]
  set m2    [[[ord::get_db] getTech] findLayer M2]
  set names [lmap inst [spare_instances] {$inst getName}]
  set shut  [access_shut_pins $names]
  set count [llength $shut]
  set report ""
  puts "spare access round 0: [llength $shut] shut"
  spare_cell_m2
  set listed [odb::dbStringProperty_find $block spare_access_blockages]
  if {$listed eq "NULL"} {
    set listed [odb::dbStringProperty_create $block spare_access_blockages ""]
  }
  for {set round 1} {$round <= $rounds && $count > 0} {incr round} {
    lassign [spare_access_plan [lsort -unique [lmap entry $shut {lindex $entry 0}]]] zones moved
    set boxes {}
    foreach zone $zones {
      lappend boxes {*}[spare_zone_boxes $zone $moved]
    }
    global_route -start_incremental
    spare_unroute $moved
    set made [$listed getValue]
    foreach box [lsort -unique $boxes] {
      odb::dbObstruction_create $block $m2 {*}$box
      lappend made $box
    }
    $listed setValue $made
    global_route -end_incremental
    set report $directory/$design.access$round.drc.rpt
    detailed_route -output_drc $report -bottom_routing_layer $bottom -top_routing_layer $top
    set violations [spare_drc_count $report]
    set shut [access_shut_pins $names]
    puts "spare access round $round: [llength $moved] nets moved, [llength $boxes] M2 obstructions,\
      [llength $shut] shut, $violations router violations"
    if {[llength $shut] >= $count} {
      set count [llength $shut]
      break
    }
    set count [llength $shut]
  }

  # obstructions the router met
  if {$report ne "" && [spare_drc_count $report] > 0} {
    set removed [spare_unblock_faults $report $listed]
    set report $directory/$design.access_clean.drc.rpt
    detailed_route -output_drc $report -bottom_routing_layer $bottom -top_routing_layer $top
    set violations [spare_drc_count $report]
    set shut [access_shut_pins $names]
    set count [llength $shut]
    puts "spare access clean-up: $removed M2 obstructions taken away, $count shut, $violations router violations"
  }
  return $count
}

# Takes away the listed obstructions that touch a fault on M2 between a net
# and an obstruction in the router's report. Returns the count.
proc spare_unblock_faults {report listed} {
  set block [ord::get_db_block]
  set channel [open $report r]
  set text [read $channel]
  close $channel
  set faults {}
  foreach {- sources x1 y1 x2 y2 layer} [regexp -all -inline -line \
      {^\s*srcs: (.*)\n\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} $text] {
    if {$layer eq "M2" && [string match *obstruction* $sources]} {
      lappend faults [list [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
    }
  }
  set boxes {}
  set kept {}
  set reach [dbu 0.031]
  foreach box [$listed getValue] {
    lassign $box x1 y1 x2 y2
    set hit 0
    foreach fault $faults {
      lassign $fault fx1 fy1 fx2 fy2
      if {$fx1 <= $x2 + $reach && $fx2 >= $x1 - $reach && $fy1 <= $y2 + $reach && $fy2 >= $y1 - $reach} {
        set hit 1
        break
      }
    }
    if {$hit} {
      dict set boxes $box 1
    } else {
      lappend kept $box
    }
  }
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[dict exists $boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  $listed setValue $kept
  return $removed
}

# Takes away the obstructions that repair_spare_access listed.
proc unblock_spare_access {} {
  set block  [ord::get_db_block]
  set listed [odb::dbStringProperty_find $block spare_access_blockages]
  if {$listed eq "NULL"} {
    return 0
  }
  set boxes [dict create]
  foreach box [$listed getValue] {
    dict set boxes $box 1
  }
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[[$box getTechLayer] getName] eq "M2" && [dict exists $boxes $key]} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  odb::dbProperty_destroy $listed
  puts "removed $removed M2 blockages of spare pin access"
  return $removed
}
