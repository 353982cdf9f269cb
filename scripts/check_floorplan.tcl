# ----------------------------------------------------------------------------
# check_floorplan.tcl : placed layout against floorplan and scan targets
# ----------------------------------------------------------------------------

set level      $::env(CHECK_LEVEL)
set def_file   $::env(CHECK_DEF)
set script_dir [file dirname [file normalize [info script]]]
source [file dirname $script_dir]/flow/$level/setup.tcl

set lane_lefs {}
if {[info exists ::env(CHECK_LANE_LEF)] && $::env(CHECK_LANE_LEF) ne ""} {
  set lane_lefs [list $::env(CHECK_LANE_LEF)]
}
read_physical $lane_lefs
read_def $def_file

# A test case spoils the layout or the settings here.
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "applying case $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

set block   [ord::get_db_block]
set tech    [[ord::get_db] getTech]
set die     [$block getDieArea]
set results {}

proc result {status name detail} {
  lappend ::results $status
  puts [format "%-4s %-12s %s" $status $name $detail]
}

proc layer_number {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name"
  }
  return [$layer getRoutingLevel]
}

proc box_microns {box} {
  return [format "(%.2f %.2f %.2f %.2f)" [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2}]
}

# Limits of the level: routing layers from the specification's file
set limits_text [read [open $limits r]]
if {![regexp {top_layer\s*=\s*"(\w+)"} $limits_text -> top_layer] ||
    ![regexp {top_supply_layer\s*=\s*"(\w+)"} $limits_text -> top_supply_layer]} {
  error "no \[routing\] layers in $limits"
}

# Signal wiring is read from the DEF's NETS section, as segments of
# {layer x1 y1 x2 y2} in database units for each net.
proc read_def_wiring {def_file} {
  set wiring  [dict create]
  set channel [open $def_file r]
  set inside  0
  set text    ""
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      set inside [regexp {^NETS\s} $line]
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    append text " " $line
    if {[string match {*;} [string trim $line]]} {
      set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $text]]
      set text   ""
      set net    [lindex $tokens 1]
      set layer  ""
      set last   {}
      set count  [llength $tokens]
      for {set index 2} {$index < $count} {incr index} {
        set token [lindex $tokens $index]
        if {$token in {ROUTED FIXED COVER NOSHIELD NEW}} {
          set layer [lindex $tokens [incr index]]
          set last  {}
        } elseif {$token eq "(" && $layer ne ""} {
          set x [lindex $tokens [incr index]]
          set y [lindex $tokens [incr index]]
          while {[lindex $tokens $index] ne ")"} {
            incr index
          }
          if {$x eq "*"} { set x [lindex $last 0] }
          if {$y eq "*"} { set y [lindex $last 1] }
          if {$last eq ""} {
            set last [list $x $y]
          }
          lassign $last last_x last_y
          dict lappend wiring $net [list $layer \
            [expr {min($x, $last_x)}] [expr {min($y, $last_y)}] \
            [expr {max($x, $last_x)}] [expr {max($y, $last_y)}]]
          set last [list $x $y]
        } elseif {$token eq "+"} {
          set layer ""
        }
      }
    }
  }
  close $channel
  return $wiring
}

set def_wiring [read_def_wiring $def_file]

# ============================================================================
# Utilization
# ============================================================================
lassign [plan_utilization $keepout_area] used free share
set detail [format "%.1f %% (%.0f of %.0f um2), plan %.0f %% within %.0f points" \
  [expr {100 * $share}] $used $free [expr {100 * $utilization}] [expr {100 * $plan(utilization_tolerance)}]]
if {abs($share - $utilization) <= $plan(utilization_tolerance)} {
  result PASS utilization $detail
} else {
  result FAIL utilization $detail
}

# ============================================================================
# Pin sides and layers
# ============================================================================
proc pin_side {box} {
  set die $::die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

if {$level eq "dpd_lane"} {
  set sides [list west $west_pins east [concat $east_north $east_clocks $east_south]]
} else {
  set sides [list \
    west  [concat {tx_in0_iq tx_in1_iq tx_in2_iq tx_in3_iq} $sample_side] \
    east  {tx_out0_iq tx_out1_iq tx_out2_iq tx_out3_iq} \
    south {obs_iq fbsw_sel} \
    north [concat $clock_pins $reset_pins $scan_pins $ahb_pins]]
}
foreach {side names} $sides {
  foreach port [expand_ports $names] {
    set planned($port) $side
  }
}

set wrong_side {}
set wrong_layer {}
set pin_box {}
set top_level [layer_number $top_layer]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {$bpins eq ""} {
    lappend wrong_side "$name (no pin)"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set side [pin_side $box]
      if {![info exists planned($name)] || $planned($name) ne $side} {
        lappend wrong_side "$name ($side)"
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend wrong_layer "$name ([[$box getTechLayer] getName])"
      }
      dict set pin_box $name $box
    }
  }
}
if {$wrong_side eq ""} {
  result PASS pins "every port on its planned edge"
} else {
  result FAIL pins "[llength $wrong_side] off their edge: [lrange $wrong_side 0 7]"
}

# Placement of pins along their edge
set misplaced {}
set height [microns [$die dy]]
if {$level eq "dpd_lane"} {
  foreach clock $east_clocks {
    set box [dict get $pin_box $clock]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {abs($y - $height / 2.0) > 1.0} {
      lappend misplaced "$clock at y = $y"
    }
  }
} else {
  set keepout_x [expr {[microns [$die xMax]] - $plan(keepout)}]
  foreach port [port_bits tx_out3_iq] {
    set box [dict get $pin_box $port]
    if {[microns [$box yMin]] < $plan(keepout)} {
      lappend misplaced "$port below the keep-out"
    }
  }
  set capture_east 0
  foreach inst [instances_of $sram_master] {
    if {[regexp {cap_(obs|lane)} [$inst getName]]} {
      set capture_east [expr {max($capture_east, [microns [[$inst getBBox] xMax]])}]
    }
  }
  foreach port [expand_ports {obs_iq fbsw_sel}] {
    set box [dict get $pin_box $port]
    if {[microns [$box xMin]] < $capture_east || [microns [$box xMax]] > $keepout_x} {
      lappend misplaced "$port outside the capture block's east and the keep-out"
    }
  }
}
if {$misplaced eq ""} {
  result PASS pin-places "clocks, lifted outputs and observation pins where planned"
} else {
  result FAIL pin-places "[llength $misplaced]: [lrange $misplaced 0 5]"
}

# ============================================================================
# Routing layers
# ============================================================================
# Settings against the limits, then pins and wires against the same layers.
set layer_faults {}
if {[layer_number [lindex $signal_layers 1]] > $top_level} {
  lappend layer_faults "signal layers $signal_layers reach above $top_layer"
}
foreach fault $wrong_layer {
  lappend layer_faults "pin $fault"
}
dict for {net segments} $def_wiring {
  foreach segment $segments {
    if {[layer_number [lindex $segment 0]] > $top_level} {
      lappend layer_faults "net $net on [lindex $segment 0]"
      break
    }
  }
}
set supply_level [layer_number $top_supply_layer]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechLayer] ne "NULL" && [[$sbox getTechLayer] getRoutingLevel] > $supply_level} {
        lappend layer_faults "[$net getName] strap on [[$sbox getTechLayer] getName]"
        break
      }
    }
  }
}
if {$layer_faults eq ""} {
  result PASS layers "signals $signal_layers within $top_layer, supplies within $top_supply_layer"
} else {
  result FAIL layers "[llength $layer_faults]: [lrange $layer_faults 0 5]"
}

# ============================================================================
# Keep-out
# ============================================================================
if {$level eq "dpd_lane"} {
  result SKIP keep-out "the lane has no keep-out"
} else {
  set x2 [$die xMax]
  set x1 [expr {$x2 - [dbu $plan(keepout)]}]
  set y1 [$die yMin]
  set y2 [expr {$y1 + [dbu $plan(keepout)]}]
  set intruders {}
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $x1 $y1 $x2 $y2]} {
      lappend intruders "cell [$inst getName]"
    }
  }
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $x1 $y1 $x2 $y2]} {
      lappend intruders "row [$row getName]"
    }
  }
  dict for {name box} $pin_box {
    if {[overlaps $box $x1 $y1 $x2 $y2]} {
      lappend intruders "pin $name"
    }
  }
  dict for {net segments} $def_wiring {
    foreach segment $segments {
      lassign $segment layer sx1 sy1 sx2 sy2
      if {$sx2 >= $x1 && $sx1 <= $x2 && $sy2 >= $y1 && $sy1 <= $y2} {
        lappend intruders "wire $net on $layer"
        break
      }
    }
  }

  # guards that keep the router and placer out later
  set guarded {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $x1 && [$box yMin] <= $y1 &&
        [$box xMax] >= $x2 && [$box yMax] >= $y2} {
      lappend guarded placement
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
      lappend guarded [[$box getTechLayer] getName]
    }
  }
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getName] ni $guarded} {
      lappend intruders "no obstruction on [$layer getName]"
    }
  }
  if {"placement" ni $guarded} {
    lappend intruders "no placement blockage"
  }
  if {$intruders eq ""} {
    result PASS keep-out "no cell, row, pin or signal wire, and blocked on every layer"
  } else {
    result FAIL keep-out "[llength $intruders]: [lrange $intruders 0 5]"
  }
}

# ============================================================================
# Macros
# ============================================================================
if {$level eq "dpd_lane"} {
  result SKIP macros "the lane holds no SRAMs or blocks"
} else {
  set faults {}
  foreach inst [concat [instances_of $sram_master] [instances_of $lane_master]] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "[$inst getName] is [$inst getPlacementStatus]"
    }
  }

  # facing pairs: MY west of R0, one channel apart, on one row
  foreach stream {obs lane} {
    foreach {west east} {0 1 2 3} {
      set west_sram [$block findInst [lindex [lsearch -inline -all -regexp \
        [lmap inst [instances_of $sram_master] {$inst getName}] "cap_${stream}$west"] 0]]
      set east_sram [$block findInst [lindex [lsearch -inline -all -regexp \
        [lmap inst [instances_of $sram_master] {$inst getName}] "cap_${stream}$east"] 0]]
      if {$west_sram eq "NULL" || $east_sram eq "NULL"} {
        lappend faults "capture pair $stream $west-$east not found"
        continue
      }
      set west_box [$west_sram getBBox]
      set east_box [$east_sram getBBox]
      set gap [microns [expr {[$east_box xMin] - [$west_box xMax]}]]
      if {[$west_sram getOrient] ne "MY" || [$east_sram getOrient] ne "R0" ||
          [$west_box yMin] != [$east_box yMin] || abs($gap - $plan(pair_channel)) > 0.01} {
        lappend faults "pair $stream $west-$east: [$west_sram getOrient]/[$east_sram getOrient], channel $gap um"
      }
    }
  }

  # the rest face west, the lanes in one column with lane 0 to the north
  foreach pattern {gram history} {
    foreach inst [instances_of $sram_master] {
      if {[string match *$pattern* [$inst getName]] && [$inst getOrient] ne "R0"} {
        lappend faults "[$inst getName] is [$inst getOrient]"
      }
    }
  }
  set previous {}
  foreach lane [instances_of $lane_master] {
    set box [$lane getBBox]
    if {[$lane getOrient] ne "R0"} {
      lappend faults "[$lane getName] is [$lane getOrient]"
    }
    if {$previous ne ""} {
      set channel [microns [expr {[$previous yMin] - [$box yMax]}]]
      if {$channel < $plan(channel_min) || $channel > $plan(channel_max)} {
        lappend faults "channel above [$lane getName] is $channel um"
      }
      if {[$box xMin] != [$previous xMin]} {
        lappend faults "[$lane getName] is out of the column"
      }
    }
    set previous $box
  }
  if {$faults eq ""} {
    result PASS macros "capture pairs face each other, other SRAMs face west, lanes in one column"
  } else {
    result FAIL macros "[llength $faults]: [lrange $faults 0 5]"
  }
}

# ============================================================================
# Scan
# ============================================================================
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# Follows a net back through buffers and inverter pairs to the port that
# drives it. An odd count of inverters gives no port.
proc source_port {net} {
  set inversions 0
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match *dbBTerm* $driver]} {
      return [expr {$inversions % 2 ? "" : [$driver getName]}]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master] && ![string match HB* $master]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Spare flops have SE, SI and D tied and stay out of the chains; the spare
# report checks them.
set plain_flops [count_plain_flops]
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
  } else {
    lappend scan_flops $inst
  }
}
set loose_enable 0
set tied 0
foreach flop $scan_flops {
  if {[source_port [[$flop findITerm SE] getNet]] ne "scan_en"} {
    incr loose_enable
  }
  set si_net [[$flop findITerm SI] getNet]
  if {$si_net ne "NULL"} {
    set driver [driver_of $si_net]
    if {$driver ne "NULL" && [string match *dbITerm* $driver] &&
        [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      incr tied
    }
  }
}
set detail "[llength $scan_flops] scan flops, $plain_flops plain DFFHQN flops, $loose_enable without scan_en on SE, $spare_flops spare flops left out"
if {$plain_flops == 0 && $loose_enable == 0 && [llength $scan_flops] > 0} {
  result PASS scan-flops $detail
} else {
  result FAIL scan-flops $detail
}

# Chains: from each scan input through SI and QN, buffers, latches and lane
# blocks to a scan output.
proc next_step {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      return [list flop [[$inst findITerm QN] getNet]]
    }
    if {[string match DLL* $master] && $pin eq "D"} {
      return [list latch [[$inst findITerm Q] getNet]]
    }
    if {[string match BUF* $master] || [string match INV* $master]} {
      return [list buffer [[$inst findITerm Y] getNet]]
    }
    if {[regexp {^scan_in\[(\d+)\]$} $pin -> bit] && [is_block $inst]} {
      return [list block [[$inst findITerm "scan_out\[$bit\]"] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[\d+\]$} [$bterm getName]]} {
      return [list end {}]
    }
  }
  return [list lost {}]
}

if {$tied == [llength $scan_flops]} {
  result SKIP chains "not stitched yet: all $tied scan flops have SI tied low, so no chain can be traced"
} else {
  set faults  {}
  set lengths {}
  set seen    0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
      continue
    }
    set net    [$bterm getNet]
    set length 0
    set steps  0
    while {1} {
      lassign [next_step $net] kind net
      if {$kind eq "flop"} {
        incr length
      } elseif {$kind eq "end"} {
        break
      } elseif {$kind eq "lost" || [incr steps] > 100000} {
        lappend faults "chain $bit lost after $length flops"
        break
      }
      if {[incr steps] > 100000} {
        break
      }
    }
    lappend lengths $length
    incr seen $length
  }
  if {$seen != [llength $scan_flops]} {
    lappend faults "$seen flops in chains of [llength $scan_flops]"
  }
  set detail "[llength $lengths] chains, lengths [lsort -integer -unique $lengths]"
  if {$faults eq ""} {
    result PASS chains $detail
  } else {
    result FAIL chains "$detail; [lrange $faults 0 5]"
  }
}

# ============================================================================
# Verdict
# ============================================================================
set passed  [llength [lsearch -all $results PASS]]
set failed  [llength [lsearch -all $results FAIL]]
set skipped [llength [lsearch -all $results SKIP]]
puts "floorplan: $passed passed, $failed failed, $skipped skipped"
if {$failed > 0} {
  exit 1
}
