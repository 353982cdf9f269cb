# ----------------------------------------------------------------------------
# route.tcl : ECO 1 routing of changed nets, other wires held
# ----------------------------------------------------------------------------

source [file dirname [file dirname [file normalize [info script]]]]/dpd_top/setup.tcl
foreach library {cts route} {
  source $flow_dir/lib/$library.tcl
}

# The held step routes in a scratch design read from the DEF, where every
# net off the list is made special, with its shapes as special wires: the
# router moves regular neighbours and clock trunks to make way, whatever
# their wire type or dont_touch, but never special wires. The apply step
# then writes the new wiring into the ECO's own database.
set route_step   [env_or ROUTE_STEP held]
set route_input  [env_or ROUTE_INPUT $build_dir/place/$design]
set route_output [env_or ROUTE_OUTPUT $build_dir/route/$design]
set route_nets   [env_or ROUTE_NETS $route_output.nets]
set route_wires  [env_or ROUTE_WIRES $route_output.wires.tcl]
set route_cells  [env_or ROUTE_CELLS $route_output.cells]
set stage_dir    [file dirname $route_output]
set stage_name   [file tail $route_output]
file mkdir $stage_dir

#   setting              value
set clock_route_layers   {M4 M7}
set route_adjustment     0.25
set antenna_rounds       3
set release_rounds       3
set release_margin       0.3

proc read_names {file} {
  if {![file exists $file]} {
    error "net list $file is missing"
  }
  set channel [open $file r]
  set names [lsearch -all -inline -not [split [read $channel] \n] {}]
  close $channel
  return $names
}

# ============================================================================
# Held wires
# ============================================================================
# Each shape keeps its exact box: segments with their extensions and the
# router's patches become boxes, vias stay vias at their place. A special
# wire has no non-default rule, so new wires keep only the default spacing
# from the trunks of the trees. Obstructions or grown boxes that ask the
# rule's spacing were tried, and the router then faulted thousands of held
# shapes against them.
proc hold_net {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set special_wire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape  [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special_wire $via $x $y NONE
    } else {
      odb::dbSBox_create $special_wire [$shape getTechLayer] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return 1
}

# A held net next to a fault of the new wiring is routed anew as well. Its
# shapes are dropped, and it joins the list of changed nets. Clock nets and
# supplies are never let go, so that the trees keep their wires.
proc release_net {net} {
  foreach special_wire [$net getSWires] {
    odb::dbSWire_destroy $special_wire
  }
  $net clearSpecial
}

# ============================================================================
# Pins shut in by held wires
# ============================================================================
# A new cell sits where a filler was, under held wires, and the router
# stops on a pin that it can't reach. A pin counts as shut in when held
# metal blocks a via on M1 at each M2 track that crosses it: M2 within
# spacing and line-end reach of the via's pad, or M1 and other vias within
# spacing of it. Only the pins of the listed cells, new, moved or resized,
# are looked at: a released cell's pin on a changed net keeps the place
# where its released wiring reached it, which this reach would often count
# as shut. Returns the held nets that shut in the pins of the routed nets.
proc shut_in_nets {routed cells} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set m1    [$tech findLayer M1]
  set m2    [$tech findLayer M2]
  set tracks [lsort -integer -unique [[$block findTrackGrid $m2] getGridY]]
  #   window          x half          y half
  set m2_reach [list [dbu 0.074] [dbu 0.027]]
  set m1_reach [list [dbu 0.027] [dbu 0.029]]
  set pin_end  [dbu 0.011]
  set cell     [dbu 0.5]

  # held shapes on M1, V1 and M2 by cell of a coarse grid
  set grid [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach special_wire [$net getSWires] {
      foreach box [$special_wire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL" || [$via getBottomLayer] ne $m1} {
            continue
          }
          set kind M1
        } elseif {[$box getTechLayer] eq $m1} {
          set kind M1
        } elseif {[$box getTechLayer] eq $m2} {
          set kind M2
        } else {
          continue
        }
        set shape [list $kind [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        for {set x [expr {[$box xMin] / $cell}]} {$x <= [$box xMax] / $cell} {incr x} {
          for {set y [expr {[$box yMin] / $cell}]} {$y <= [$box yMax] / $cell} {incr y} {
            dict lappend grid $x,$y $shape
          }
        }
      }
    }
  }

  set blockers [dict create]
  set shut 0
  foreach name [dict keys $routed] {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $cells [$inst getName]]} {
        continue
      }
      set transform [$inst getTransform]
      set free 0
      set found {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach pin_box [$mpin getGeometry] {
          if {[$pin_box getTechLayer] ne $m1} {
            continue
          }
          set rect [odb::Rect [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
          $transform apply $rect
          set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
          set first [lsearch -sorted -integer -bisect $tracks [expr {[$rect yMin] + $pin_end - 1}]]
          foreach y [lrange $tracks [expr {$first + 1}] end] {
            if {$y > [$rect yMax] - $pin_end} {
              break
            }
            set hits {}
            foreach {kind reach} [list M2 $m2_reach M1 $m1_reach] {
              lassign $reach dx dy
              set x1 [expr {$x - $dx}]
              set x2 [expr {$x + $dx}]
              set y1 [expr {$y - $dy}]
              set y2 [expr {$y + $dy}]
              for {set gx [expr {$x1 / $cell}]} {$gx <= $x2 / $cell} {incr gx} {
                for {set gy [expr {$y1 / $cell}]} {$gy <= $y2 / $cell} {incr gy} {
                  if {![dict exists $grid $gx,$gy]} {
                    continue
                  }
                  foreach shape [dict get $grid $gx,$gy] {
                    lassign $shape shape_kind net sx1 sy1 sx2 sy2
                    if {$shape_kind eq $kind && $sx1 < $x2 && $sx2 > $x1 && $sy1 < $y2 && $sy2 > $y1} {
                      lappend hits $net
                    }
                  }
                }
              }
            }
            if {[llength $hits]} {
              lappend found {*}$hits
            } else {
              incr free
            }
          }
        }
      }
      if {$free == 0 && [llength $found]} {
        incr shut
        foreach net $found {
          if {[[$block findNet $net] getSigType] ne "CLOCK"} {
            dict set blockers $net 1
          }
        }
      }
    }
  }
  puts "pins shut in by held wires: $shut, by [dict size $blockers] held nets, which are released"
  return [dict keys $blockers]
}

# Held nets that the router's fault report names, and those with metal on
# the fault's layer or the next within a margin of it, where new wires
# crowd each other among held ones. Supplies and clock nets stay.
proc report_nets {report margin} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set found [dict create]
  set boxes {}
  set channel [open $report r]
  while {[gets $channel line] >= 0} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} {
        dict set found $name 1
      }
    }
    set number {\s*([-0-9.]+)\s*}
    if {[regexp "bbox = \\($number,$number\\) - \\($number,$number\\) on Layer (\\S+)" $line \
          -> x1 y1 x2 y2 layer_name]} {
      set layer [$tech findLayer $layer_name]
      if {[$layer getType] eq "CUT"} {
        set low  [[$layer getLowerLayer] getRoutingLevel]
        set high [[$layer getUpperLayer] getRoutingLevel]
      } else {
        set low  [expr {[$layer getRoutingLevel] - 1}]
        set high [expr {[$layer getRoutingLevel] + 1}]
      }
      lappend boxes [list $low $high \
        [dbu [expr {$x1 - $margin}]] [dbu [expr {$y1 - $margin}]] [dbu [expr {$x2 + $margin}]] [dbu [expr {$y2 + $margin}]]]
    }
  }
  close $channel

  set cell [dbu 1.0]
  set grid [dict create]
  foreach box $boxes {
    lassign $box low high x1 y1 x2 y2
    for {set x [expr {$x1 / $cell}]} {$x <= $x2 / $cell} {incr x} {
      for {set y [expr {$y1 / $cell}]} {$y <= $y2 / $cell} {incr y} {
        dict lappend grid $x,$y $box
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [dict exists $found [$net getName]]} {
      continue
    }
    foreach special_wire [$net getSWires] {
      foreach shape [$special_wire getWires] {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [[$shape getBlockVia] getTechVia]
          }
          set levels [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
        } else {
          set levels [list [[$shape getTechLayer] getRoutingLevel]]
        }
        set near 0
        for {set x [expr {[$shape xMin] / $cell}]} {$x <= [$shape xMax] / $cell && !$near} {incr x} {
          for {set y [expr {[$shape yMin] / $cell}]} {$y <= [$shape yMax] / $cell && !$near} {incr y} {
            if {![dict exists $grid $x,$y]} {
              continue
            }
            foreach box [dict get $grid $x,$y] {
              lassign $box low high x1 y1 x2 y2
              if {[tcl::mathfunc::max {*}$levels] >= $low && [tcl::mathfunc::min {*}$levels] <= $high
                  && [$shape xMin] < $x2 && [$shape xMax] > $x1 && [$shape yMin] < $y2 && [$shape yMax] > $y1} {
                set near 1
                break
              }
            }
          }
        }
        if {$near} {
          dict set found [$net getName] 1
          break
        }
      }
      if {[dict exists $found [$net getName]]} {
        break
      }
    }
  }
  return [dict keys $found]
}

proc violations_in {report} {
  if {![file exists $report]} {
    error "fault report $report is missing"
  }
  set channel [open $report r]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# ============================================================================
# New wiring into the database
# ============================================================================
# One call a net, written by the splice from the scratch DEF. Each path is
# {layer taper kind values}, a segment, a via or a patch, and is encoded as
# the DEF reader would, so that the database writes the same DEF again.
proc eco_wire {name rule paths} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set net   [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set ndr ""
  if {$rule ne ""} {
    set ndr [$block findNonDefaultRule $rule]
    if {$ndr eq "NULL"} {
      error "net $name names rule $rule, which the database lacks"
    }
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach path $paths {
    lassign $path layer_name taper kind
    set values [lrange $path 3 end]
    set layer  [$tech findLayer $layer_name]
    if {$ndr ne "" && !$taper} {
      $encoder newPath $layer ROUTED [$ndr getLayerRule $layer]
    } else {
      $encoder newPath $layer ROUTED
    }
    switch $kind {
      segment {
        foreach {x y extension} $values {
          if {$extension eq "-"} {
            $encoder addPoint $x $y
          } else {
            $encoder addPoint $x $y $extension
          }
        }
      }
      via {
        lassign $values x y via_name owner
        $encoder addPoint $x $y
        if {$owner eq "tech"} {
          $encoder addTechVia [$tech findVia $via_name]
        } else {
          $encoder addVia [$block findVia $via_name]
        }
      }
      rect {
        lassign $values x y x1 y1 x2 y2
        $encoder addPoint $x $y
        $encoder addRect $x1 $y1 $x2 $y2
      }
      default {
        error "net $name: unknown path kind $kind"
      }
    }
  }
  $encoder end
}

# ============================================================================
# Held step: scratch design from the DEF
# ============================================================================
if {$route_step eq "held"} {
  read_physical [list $lane_lef]
  read_def $route_input.def
  set block [ord::get_db_block]

  set routed [dict create]
  foreach name [read_names $route_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "listed net $name is not in $route_input.def"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set routed $name 1
  }
  set held 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $routed [$net getName]]} {
      incr held [hold_net $net]
    }
  }
  set listed_cells [dict create]
  foreach name [read_names $route_cells] {
    dict set listed_cells $name 1
  }
  foreach name [shut_in_nets $routed $listed_cells] {
    release_net [$block findNet $name]
    dict set routed $name 1
    incr held -1
  }
  puts "held nets: $held, nets to route: [dict size $routed]"

  # A repair pass that changed nothing gives an empty list, and the layout
  # goes through unrouted.
  set_route_layers $signal_layers $clock_route_layers $route_adjustment
  set bottom [lindex $signal_layers 0]
  set top    [lindex $signal_layers end]
  set report $stage_dir/$stage_name.held.drc.rpt
  set channel [open $report w]
  close $channel
  if {[dict size $routed]} {
    global_route -congestion_report_file $stage_dir/$stage_name.congestion.rpt
    detailed_route -output_drc $report -bottom_routing_layer $bottom -top_routing_layer $top
  }

  # Held nets at the faults that are left are let go and routed with the
  # new ones, a few rounds at most, each round reaching further.
  for {set round 1} {$round <= $release_rounds} {incr round} {
    set released [report_nets $report [expr {$round * $release_margin}]]
    if {![llength $released]} {
      break
    }
    puts "round $round: released [llength $released] held nets at the faults left"
    file copy -force $report $stage_dir/$stage_name.held.drc.$round.rpt
    foreach name $released {
      release_net [$block findNet $name]
      dict set routed $name 1
    }
    global_route -start_incremental
    global_route -end_incremental
    detailed_route -output_drc $report -bottom_routing_layer $bottom -top_routing_layer $top
  }

  # ASAP7's LEF has no antenna rules, so this loop is there for a kit
  # that has them. Bridges only, so that the cells stay as placed.
  for {set round 1} {$round <= $antenna_rounds && [check_antennas] > 0} {incr round} {
    repair_antennas -jumper_only
    detailed_route -output_drc $report -bottom_routing_layer $bottom -top_routing_layer $top
  }

  set antennas [check_antennas -report_file $stage_dir/$stage_name.held.antenna.rpt]
  set channel [open $route_nets.routed w]
  foreach name [lsort [dict keys $routed]] {
    puts $channel $name
  }
  close $channel
  write_def $stage_dir/$stage_name.held.def
  set faults [violations_in $report]
  if {$faults || $antennas} {
    error "routing left $faults violations and $antennas antenna faults, see $report"
  }

# ============================================================================
# Apply step: the ECO's database with the new wiring
# ============================================================================
} elseif {$route_step eq "apply"} {
  read_db $route_input.odb
  source $route_wires
  save_stage $stage_dir $stage_name

  # Checks of the whole layout, the held wires included.
  # Opens are checked by the router's own command, named in the layout
  # hooks. Without one the stage fails, since DRC and the antenna check
  # see no open.
  set wiring_check [layout_hook wiring_check]
  if {![llength $wiring_check]} {
    error "no check of the wiring for opens: the layout hooks set no wiring_check"
  }
  drt::check_drc -output_file $route_output.drc.rpt
  set violations [violations_in $route_output.drc.rpt]
  set antennas   [check_antennas -report_file $route_output.antenna.rpt]
  set wiring     [{*}$wiring_check]
  puts "route checks: $violations violations, $antennas antenna faults, $wiring wiring faults"
  if {$violations || $antennas || $wiring} {
    error "the routed layout fails its checks"
  }
} else {
  error "ROUTE_STEP is $route_step, not held or apply"
}
