# ----------------------------------------------------------------------------
# repair.tcl : ECO 1 repair of new paths on estimated wires
# ----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/setup.tcl

# One pass repairs one check in one mode at one corner, as the released
# repairs did, each on the last one's layout.
set eco_mode   [env_or ECO_MODE func]
set eco_corner [env_or ECO_CORNER FF]
set eco_check  [env_or ECO_CHECK hold]
set eco_input  [env_or ECO_INPUT $eco_dir/scan/$design]
set eco_output [env_or ECO_OUTPUT $eco_dir/repair/$design.$eco_mode.$eco_corner.$eco_check]
set stage_dir  [file dirname $eco_output]
set pass       [file tail $eco_output]
file mkdir $stage_dir

read_corners [list $eco_corner] [list $lane_views/dpd_lane.@CORNER@.lib]
load_stage $eco_input.odb
set block [ord::get_db_block]
set added [read_added_cells $eco_input.cells_added.txt]
if {[dict size $added] == 0} {
  error "no added cells are listed beside $eco_input.odb"
}

# The released repairs kept 15 ps of setup and 10 ps of hold on extracted
# wires, and so does this one on estimated wires.
#   setting      value
set setup_margin 15.0
set hold_margin  10.0

# Constraints are read once the parasitics stand, so that the port budgets
# count from the reference register as in the released repairs.
proc load_pass_timing {} {
  load_mixed_parasitics [list $::eco_corner] $::stage_dir/$::pass.parasitics
  load_mode_constraints $::eco_mode
}
load_pass_timing

# ============================================================================
# Released cells and nets held
# ============================================================================
# Every released cell is kept as it is and stays where it stands. Every net
# that keeps its released wiring is kept as well, and so is every clock net.
# Repair can then only size and buffer the new cells and the nets whose pins
# changed.
set held [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $added [$inst getName]]} {
    continue
  }
  dict set held [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient] \
    [[$inst getMaster] getName] [$inst isDoNotTouch]]
  $inst setDoNotTouch 1
  $inst setPlacementStatus LOCKED
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {([$net getWire] ne "NULL" || [$net getSigType] eq "CLOCK") && ![$net isDoNotTouch]} {
    lappend kept_nets [$net getName]
    $net setDoNotTouch 1
  }
}
puts "[dict size $held] released cells and [llength $kept_nets] nets held, [llength [open_nets]] nets open to repair"

# ============================================================================
# Slack of the new paths
# ============================================================================
# A design pass counts the pins over their slew, load and fanout limits,
# which the release has none of.
proc rule_violations {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  return [regexp -all {VIOLATED} $text]
}

proc slack_line {label} {
  if {$::eco_check eq "design"} {
    return [format "%-7s %-6s %-3s %-6s %d pins over their slew, load or fanout limits" \
      $label $::eco_mode $::eco_corner $::eco_check [rule_violations]]
  }
  set side [expr {$::eco_check eq "setup" ? "max" : "min"}]
  lassign [new_path_slack $side] slack endpoint
  set design [worst_slack -$side -scene $::eco_corner]
  return [format "%-7s %-6s %-3s %-6s new paths %8.1f ps at %-62s design %8.1f ps" \
    $label $::eco_mode $::eco_corner $::eco_check $slack $endpoint $design]
}

set before [slack_line before]
puts $before

# ============================================================================
# Repair
# ============================================================================
if {$eco_check eq "design"} {
  set short [expr {[rule_violations] > 0}]
  set worst [rule_violations]
} else {
  set side  [expr {$eco_check eq "setup" ? "max" : "min"}]
  set worst [lindex [new_path_slack $side] 0]
  set goal  [expr {$eco_check eq "setup" ? $setup_margin : $hold_margin}]
  set short [expr {$worst ne "inf" && $worst < $goal}]
}
# Cells that the pass adds, resizes or moves are seated again where the
# held wires leave their pins room (access.tcl), as in legalization.
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::held [$inst getName]]} {
      dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $states
}

set after $before
if {$short} {
  set states_before [cell_states]
  if {$eco_check eq "design"} {
    repair_design
  } elseif {$eco_check eq "setup"} {
    repair_timing -setup -setup_margin $setup_margin
  } else {
    repair_timing -hold -hold_margin $hold_margin
  }
  detailed_placement
  set changed_cells {}
  dict for {name state} [cell_states] {
    if {![dict exists $states_before $name] || [dict get $states_before $name] ne $state} {
      lappend changed_cells $name
    }
  }
  source $eco_scripts/access.tcl
  access_prepare
  seat_cells $changed_cells $stage_dir/$pass.pin_access.rpt

  # The seating moves cells after the repair, so a check that is short
  # again gets one more repair, whose cells are seated near where they
  # stand only.
  load_pass_timing
  if {$eco_check ne "design"} {
    set worst [lindex [new_path_slack $side] 0]
    if {$worst ne "inf" && $worst < $goal} {
      puts [format "after seating: new paths at %.1f ps, repaired again" $worst]
      set states_before [cell_states]
      if {$eco_check eq "setup"} {
        repair_timing -setup -setup_margin $setup_margin
      } else {
        repair_timing -hold -hold_margin $hold_margin
      }
      detailed_placement
      set changed_cells {}
      dict for {name state} [cell_states] {
        if {![dict exists $states_before $name] || [dict get $states_before $name] ne $state} {
          lappend changed_cells $name
        }
      }
      access_prepare
      seat_cells $changed_cells $stage_dir/$pass.pin_access.again.rpt [lrange $access_passes 0 1]
    }
  }
  check_placement
  load_pass_timing
  set after [slack_line after]
  puts $after
} else {
  puts "$eco_check in $eco_mode at $eco_corner is within its margin, so nothing is changed"
}

# ============================================================================
# Released cells back as they were
# ============================================================================
set moved 0
dict for {name state} $held {
  lassign $state status x y orient master kept
  set inst [$block findInst $name]
  $inst setPlacementStatus $status
  $inst setDoNotTouch $kept
  lassign [$inst getLocation] now_x now_y
  if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master} {
    incr moved
  }
}
foreach name $kept_nets {
  [$block findNet $name] setDoNotTouch 0
}
if {$moved} {
  error "repair moved or resized $moved released cells"
}

set channel [open $stage_dir/$pass.slack.rpt w]
puts $channel $before
puts $channel $after
close $channel
save_stage $stage_dir $pass
