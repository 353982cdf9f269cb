# ----------------------------------------------------------------------------
# route.tcl : ECO 2 routing of changed nets, other wires held
# ----------------------------------------------------------------------------

if {![info exists ::env(ECO_SETUP)] || ![file exists $::env(ECO_SETUP)]} {
  error "ECO_SETUP names no level's ECO settings"
}
source $::env(ECO_SETUP)
foreach library $eco_libraries {
  source $flow_dir/lib/$library.tcl
}

# The held step routes in a scratch design read from the DEF, where every
# net off the list is special, with its shapes as special wires: the router
# moves regular neighbours and clock trunks to make way, but never special
# wires. The apply step writes the new wiring into the applied database.
set route_step   [env_or ROUTE_STEP held]
set route_input  [env_or ROUTE_INPUT $build_dir/apply/$design]
set route_output [env_or ROUTE_OUTPUT $build_dir/route/$design]
set route_nets   [env_or ROUTE_NETS $route_input.nets]
set route_cells  [env_or ROUTE_CELLS $route_input.cells]
set route_wires  $route_output.wires.tcl
set route_boxes  $route_output.blockages
set stage_dir    [file dirname $route_output]
set stage_name   [file tail $route_output]
file mkdir $stage_dir

#   setting              value
set release_rounds       3
set release_margin       0.3
set blockage_passes      4
set bottom_layer         [lindex $signal_layers 0]
set top_layer            [lindex $signal_layers end]

proc read_names {file} {
  if {![file exists $file]} {
    error "name list $file is missing"
  }
  set channel [open $file r]
  set names [lsearch -all -inline -not [lmap line [split [read $channel] \n] {string trim $line}] {}]
  close $channel
  return $names
}

proc write_names {file names} {
  set channel [open $file w]
  foreach name $names {
    puts $channel $name
  }
  close $channel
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

# Spares that the ECO leaves as they are, the ties among them.
proc unused_spares {used} {
  set unused {}
  foreach inst [spare_instances] {
    if {![dict exists $used [$inst getName]]} {
      lappend unused $inst
    }
  }
  return $unused
}

# ============================================================================
# Held wires
# ============================================================================
# Each shape keeps its exact box: segments with their extensions and the
# router's patches become boxes, vias stay vias at their place. A special
# wire has no non-default rule, so new wires keep only the default spacing
# from the trunks of the trees.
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

proc release_net {net} {
  foreach special_wire [$net getSWires] {
    odb::dbSWire_destroy $special_wire
  }
  $net clearSpecial
}

proc may_release {net} {
  return [expr {[$net getSigType] ni {POWER GROUND CLOCK}}]
}

# ============================================================================
# Pins of used spares shut in by held wires
# ============================================================================
# A used spare is reached through its pins' via places alone (access.tcl).
# Where held wires take every place of a pin on a listed net, the held nets
# at the place with the fewest of them are let go, unless a clock net or a
# supply is among them. A rewired pin of a base cell is not looked at: the
# wiring of its old net reached it where the held wires still leave room,
# which the test's reach would often count as shut. Needs access_prepare.
proc shut_in_nets {spares listed} {
  set block [ord::get_db_block]
  set released [dict create]
  set shut 0
  foreach inst $spares {
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $listed [$net getName]] || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set places [pin_place_holders $iterm]
      if {![llength $places] || [lsearch -exact -index 2 $places {}] >= 0} {
        continue
      }
      incr shut
      set best {}
      foreach place $places {
        set holders [lindex $place 2]
        if {[llength [lmap holder $holders {expr {[may_release [$block findNet $holder]] ? [continue] : $holder}}]]} {
          continue
        }
        if {![llength $best] || [llength $holders] < [llength $best]} {
          set best $holders
        }
      }
      foreach holder $best {
        dict set released $holder "$name/[[$iterm getMTerm] getName]"
      }
    }
  }
  puts "pins of used spares shut in by held wires: $shut, [dict size $released] held nets to release"
  return $released
}

# ============================================================================
# Blockages over the pins of unused spares
# ============================================================================
# New wires may pass a spare's pins at the router's spacing, closer than the
# access test's reach, so every unused spare gets the zones of the base's
# access repair (spares.tcl) before routing: one via place a pin, chosen
# with the pair rule, and the line-end reach around the cell's own M2. Each
# zone is cut back at the held wires, the pin's own net among them, and at
# the cells' M2.
proc unused_spare_boxes {unused} {
  lassign [spare_access_plan [lmap inst $unused {$inst getName}]] zones holders
  spare_cell_m2
  set boxes {}
  foreach zone $zones {
    lappend boxes {*}[supply_cut [spare_zone_boxes $zone {}]]
  }
  set boxes [lsort -unique $boxes]
  puts "unused spares: [llength $zones] zones, [llength $boxes] M2 blockages,\
    [llength $holders] held nets in the chosen via places"
  return $boxes
}

# The access test leaves the supplies out, but their M2 rails and the vias
# of their straps lie within a zone at the row edges: boxes are cut back
# there by the same spacings. The supplies' M2 is read once, by row.
proc supply_cut {boxes} {
  if {![info exists ::supply_rows]} {
    set block [ord::get_db_block]
    set m2    [[[ord::get_db] getTech] findLayer M2]
    set ::supply_pitch [dbu 0.27]
    set ::supply_rows [dict create]
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach special_wire [$net getSWires] {
        foreach box [$special_wire getWires] {
          if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} {
              set via [$box getBlockVia]
            }
            if {$m2 ni [list [$via getBottomLayer] [$via getTopLayer]]} {
              continue
            }
          } elseif {[$box getTechLayer] ne $m2} {
            continue
          }
          set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          for {set row [expr {[$box yMin] / $::supply_pitch}]} {$row <= [$box yMax] / $::supply_pitch} {incr row} {
            dict lappend ::supply_rows $row $entry
          }
        }
      }
    }
  }
  lassign [lmap value $::spare_access_spacing {dbu $value}] spacing across
  set parts $boxes
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    for {set row [expr {($y1 - $across) / $::supply_pitch}]} {$row <= ($y2 + $across) / $::supply_pitch} {incr row} {
      if {![dict exists $::supply_rows $row]} {
        continue
      }
      foreach shape [dict get $::supply_rows $row] {
        lassign $shape sx1 sy1 sx2 sy2
        if {$sx1 < $x2 + $spacing && $sx2 > $x1 - $spacing && $sy1 < $y2 + $across && $sy2 > $y1 - $across} {
          set parts [spare_box_minus $parts [list [expr {$sx1 - $spacing}] [expr {$sy1 - $across}] \
            [expr {$sx2 + $spacing}] [expr {$sy2 + $across}]]]
        }
      }
    }
  }
  return $parts
}

# Boxes that touch merge, and a merged shape that loses a box may break a
# rule anew, so the check runs until it finds nothing to take away. Returns
# the count taken away.
proc clear_blockage_faults {blockages prefix} {
  set dropped 0
  for {set pass 1} {$pass <= $::blockage_passes} {incr pass} {
    drt::check_drc -output_file $prefix.$pass.drc.rpt
    set unblocked [spare_unblock_faults $prefix.$pass.drc.rpt $blockages]
    incr dropped $unblocked
    if {!$unblocked} {
      return $dropped
    }
  }
  error "blockages over unused spares still break rules after $::blockage_passes passes, see $prefix.*.drc.rpt"
}

proc block_boxes {boxes} {
  set block [ord::get_db_block]
  set m2    [[[ord::get_db] getTech] findLayer M2]
  foreach box $boxes {
    odb::dbObstruction_create $block $m2 {*}$box
  }
}

# ============================================================================
# Held nets at the faults left
# ============================================================================
# Held nets that the router's fault report names, and those with metal on
# the fault's layer or the next within a margin of it, where new wires
# crowd each other among held ones. Supplies and clock nets stay. Faults
# at a blockage are left out: letting neighbours go does not cure them.
proc report_nets {report margin} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set found [dict create]
  set boxes {}
  set channel [open $report r]
  set text [read $channel]
  close $channel
  set number {\s*([-0-9.]+)\s*}
  foreach {- sources x1 y1 x2 y2 layer_name} [regexp -all -inline -line \
      "^\\s*srcs: (.*)\\n\\s*bbox = \\($number,$number\\) - \\($number,$number\\) on Layer (\\S+)" $text] {
    if {[string match *obstruction* $sources]} {
      continue
    }
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net isSpecial] && [may_release $net]} {
        dict set found $name 1
      }
    }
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
    if {![$net isSpecial] || ![may_release $net] || [dict exists $found [$net getName]]} {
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
  if {![llength $paths]} {
    return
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
  read_physical $eco_block_lefs
  read_def $route_input.def
  set block [ord::get_db_block]
  set started [clock seconds]

  # listed nets lose their wires
  set routed [dict create]
  foreach name [read_names $route_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "listed net $name is not in $route_input.def"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      error "listed net $name is a supply or special net"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set routed $name 1
  }
  set listed [dict size $routed]
  set cells [read_names $route_cells]
  set used [dict create]
  foreach name $cells {
    dict set used $name 1
  }
  set unused [unused_spares $used]

  # pins and blockages, read while every held wire is still a wire
  set spares {}
  foreach name $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "listed cell $name is not in $route_input.def"
    }
    if {[string match spare_* $name]} {
      lappend spares $inst
    }
  }
  access_prepare $spares
  set released [shut_in_nets $spares $routed]
  set boxes [unused_spare_boxes $unused]

  dict for {name reason} $released {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set routed $name 1
    dict set released $name "shut pin $reason"
  }
  set held 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $routed [$net getName]]} {
      incr held [hold_net $net]
    }
  }
  puts "held nets: $held, listed nets: $listed, released before routing: [dict size $released],\
    unused spares: [llength $unused]"

  # Blockages that held wires break already are taken away, since the
  # router would let go their nets to no end.
  block_boxes $boxes
  set blockages [odb::dbStringProperty_create $block eco_spare_blockages $boxes]
  set dropped [clear_blockage_faults $blockages $stage_dir/$stage_name.blockages]
  puts "blockages over unused spares: [llength $boxes], $dropped taken away at held wires and each other"

  # ==========================================================================
  # Routing of the listed nets
  # ==========================================================================
  set_route_layers $signal_layers $clock_route_layers $route_adjustment
  set report $stage_dir/$stage_name.held.drc.rpt
  global_route -congestion_report_file $stage_dir/$stage_name.congestion.rpt
  detailed_route -output_drc $report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    {*}[layout_hook eco_detailed_route]

  # At each fault left, a blockage that the new wires meet is taken away,
  # since a clean layout comes before an open pin, and the held nets
  # around the others are let go and routed with the listed ones. A few
  # rounds at most, each reaching further.
  for {set round 1} {$round <= $release_rounds && [violations_in $report] > 0} {incr round} {
    file copy -force $report $stage_dir/$stage_name.held.drc.$round.rpt
    set unblocked [spare_unblock_faults $report $blockages]
    set names [report_nets $report [expr {$round * $release_margin}]]
    puts "round $round: [violations_in $report] faults, $unblocked blockages taken away,\
      [llength $names] held nets released"
    incr dropped $unblocked
    if {![llength $names] && !$unblocked} {
      break
    }

    # The incremental route sees a net as changed once a pin connects again.
    global_route -start_incremental
    foreach name $names {
      release_net [$block findNet $name]
      dict set routed $name 1
      dict set released $name "fault round $round"
    }
    incr held -[llength $names]
    spare_unroute $names
    global_route -end_incremental
    detailed_route -output_drc $report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
      {*}[layout_hook eco_detailed_route]
  }

  # The router does not weigh blockages against each other.
  if {$dropped} {
    incr dropped [clear_blockage_faults $blockages $stage_dir/$stage_name.blockages.routed]
  }

  # ==========================================================================
  # Lists and the scratch layout
  # ==========================================================================
  write_names $route_boxes [$blockages getValue]
  write_names $route_output.nets.routed [lsort [dict keys $routed]]
  set tech [[ord::get_db] getTech]
  set top_number [[$tech findLayer $top_layer] getNumber]
  set allowed {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getNumber] <= $top_number} {
      lappend allowed [$layer getName]
    }
  }
  write_names $route_output.layers [list $allowed]
  set channel [open $route_output.released.rpt w]
  puts $channel "# held nets released: [dict size $released]"
  puts $channel [join {net reason} \t]
  foreach name [lsort [dict keys $released]] {
    puts $channel [join [list $name [dict get $released $name]] \t]
  }
  close $channel
  write_def $stage_dir/$stage_name.held.def
  set faults [violations_in $report]
  puts [format "held route: %d nets routed (%d listed, %d released), %d held, %d blockages, %d taken away, %d faults, %d s" \
    [dict size $routed] $listed [dict size $released] $held \
    [llength [$blockages getValue]] $dropped $faults [expr {[clock seconds] - $started}]]
  if {$faults} {
    error "routing left $faults violations, see $report"
  }

# ============================================================================
# Apply step: the applied database with the new wiring
# ============================================================================
} elseif {$route_step eq "apply"} {
  read_db $route_input.odb
  set block [ord::get_db_block]
  source $route_wires

  # The blockages stay until the finish, which takes away exactly these.
  set boxes [read_names $route_boxes]
  block_boxes $boxes
  odb::dbStringProperty_create $block eco_spare_blockages $boxes
  save_stage $stage_dir $stage_name

  # ==========================================================================
  # Checks of the whole layout, the held wires included
  # ==========================================================================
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

  set used [dict create]
  foreach name [read_names $route_cells] {
    dict set used $name 1
  }
  set names [lmap inst [unused_spares $used] {$inst getName}]
  set shut  [access_shut_pins $names]
  set channel [open $route_output.spare_access.rpt w]
  puts $channel [join {instance pin reason} \t]
  foreach entry $shut {
    puts $channel [join $entry \t]
  }
  close $channel
  puts "route checks: $violations violations, $antennas antenna faults, $wiring wiring faults,\
    [llength $shut] shut pins of [llength $names] unused spares"
  if {$violations || $antennas || $wiring || [llength $shut]} {
    error "the routed layout fails its checks"
  }
} else {
  error "ROUTE_STEP is $route_step, not held or apply"
}
