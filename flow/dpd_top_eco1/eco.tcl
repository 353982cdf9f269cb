# ----------------------------------------------------------------------------
# eco.tcl : ECO 1 repair on extracted wires, new cells only
# ----------------------------------------------------------------------------

source [file dirname [file dirname [file normalize [info script]]]]/dpd_top/setup.tcl
foreach library {cts route stitch} {
  source $flow_dir/lib/$library.tcl
}

# One pass repairs one check in one mode at one corner, as the released
# repairs do. The pass leaves its edit unrouted: the nets that it changed
# are routed afterwards with the other wires held.
set eco_mode   [env_or ECO_MODE func]
set eco_corner [env_or ECO_CORNER FF]
set eco_check  [env_or ECO_CHECK hold]
set eco_input  [env_or ECO_INPUT $build_dir/route/$design]
set eco_output [env_or ECO_OUTPUT $build_dir/route/$design.eco.edit]
set eco_cells  [env_or ECO_CELLS $build_dir/route/$design.eco.cells]
set eco_nets   [env_or ECO_NETS $build_dir/route/$design.eco.nets]
set stage_dir  [file dirname $eco_output]
set pass       [file tail [file rootname $eco_output]]
file mkdir $stage_dir

read_corners [list $eco_corner] [list $lane_views/dpd_lane.@CORNER@.lib]
load_stage $eco_input.odb
set block [ord::get_db_block]

# The margins are those of the release's own repairs.
#   setting            value
set setup_margin       15.0
set hold_margin        10.0
set extraction_rules   $platform_dir/rcx_patterns.rules

extract_for_corners $extraction_rules $stage_dir/$pass.spef [list $eco_corner]
if {$eco_mode eq "func"} {
  load_tree_constraints $sdc scan_en
} else {
  set ::clock_tree_built 1
  load_constraints $repo_dir/flow/constraints/$design.$eco_mode.sdc
  set_propagated_clock [all_clocks]
}

proc read_names {file} {
  if {![file exists $file]} {
    error "name list $file is missing"
  }
  set channel [open $file r]
  set names [dict create]
  foreach name [split [read $channel] \n] {
    if {$name ne ""} {
      dict set names $name 1
    }
  }
  close $channel
  return $names
}

# ============================================================================
# Slack on extracted wires
# ============================================================================
report_corner_slack $stage_dir $pass.before [list $eco_corner]

# ============================================================================
# Scope of the repair
# ============================================================================
# Every cell and net of the release is kept: dont_touch, and cells locked in
# place. The release's own dont_touch marks (port buffers) stay after the
# pass, and the marks set here are cleared again.
set new_cells [read_names $eco_cells]
set new_nets  [read_names $eco_nets]
set kept_cells [dict create]
set kept_nets  [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $new_cells $name]} {
    continue
  }
  dict set kept_cells $name [list [$inst getPlacementStatus] [$inst isDoNotTouch] \
    [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  $inst setDoNotTouch 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $new_nets [$net getName]]} {
    continue
  }
  dict set kept_nets [$net getName] [list [$net isDoNotTouch] [net_pins $net]]
  $net setDoNotTouch 1
}
puts "repair scope: [dict size $new_cells] new cells and [dict size $new_nets] changed nets;\
  [dict size $kept_cells] cells and [dict size $kept_nets] nets kept"

# ============================================================================
# Repair
# ============================================================================
# Only where the check is short of its margin. The fillers make way for new
# cells, and the finish fills the rows again.
set side  [expr {$eco_check eq "setup" ? "max" : "min"}]
set worst [worst_slack -$side -scene $eco_corner]
set goal  [expr {$eco_check eq "setup" ? $setup_margin : $hold_margin}]
if {$worst < $goal} {
  remove_fillers
  set states_before [dict create]
  foreach name [dict keys $new_cells] {
    set inst [$block findInst $name]
    dict set states_before $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  if {$eco_check eq "setup"} {
    repair_timing -setup -setup_margin $setup_margin
  } else {
    repair_timing -hold -hold_margin $hold_margin
  }
  detailed_placement

  # Cells that the pass adds, resizes or moves are seated again where the
  # held wires leave their pins room (access.tcl), as in legalization, but
  # only near where they stand, since their wires are routed already and a
  # further move undoes the repair. A cell left is routed as any other.
  set changed_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $kept_cells $name]} {
      continue
    }
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $states_before $name] || [dict get $states_before $name] ne $state} {
      lappend changed_cells $name
    }
  }
  source $flow_dir/dpd_top_eco1/access.tcl
  access_prepare
  seat_cells $changed_cells $stage_dir/$pass.pin_access.rpt [lrange $access_passes 0 1]

  # The repair's own view: extracted wires, with estimates on the nets it
  # changed. The next pass, or the finish, reads the routed result.
  report_corner_slack $stage_dir $pass.after [list $eco_corner]
} else {
  puts [format "%s in %s at %s is %.1f ps, within its margin, so nothing is changed" \
    $eco_check $eco_mode $eco_corner $worst]
}

# ============================================================================
# Kept cells and nets
# ============================================================================
# A removed filler is no fault. Any other change to a kept cell or net
# stops the pass.
set faults 0
foreach {name kept} $kept_cells {
  lassign $kept status touch master location orient
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {![[[ord::get_db] findMaster $master] isFiller]} {
      puts "error: kept cell $name was removed"
      incr faults
    }
    continue
  }
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    puts "error: kept cell $name was moved or resized"
    incr faults
  }
  $inst setPlacementStatus $status
  $inst setDoNotTouch $touch
}
foreach {name kept} $kept_nets {
  lassign $kept touch pins
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "error: kept net $name was removed"
    incr faults
    continue
  }
  if {[net_pins $net] ne $pins} {
    puts "error: kept net $name has other pins"
    incr faults
  }
  $net setDoNotTouch $touch
}
if {$faults} {
  error "the repair changed $faults kept cells or nets"
}
check_placement
save_stage $stage_dir [file tail $eco_output]
