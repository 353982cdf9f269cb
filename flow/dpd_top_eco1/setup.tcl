# ----------------------------------------------------------------------------
# setup.tcl : ECO 1 settings and shared procedures
# ----------------------------------------------------------------------------

source [file dirname [file dirname [file normalize [info script]]]]/dpd_top/setup.tcl
foreach library {cts route stitch top_timing top_clock} {
  source $flow_dir/lib/$library.tcl
}

set eco_dir      [env_or ECO_DIR $repo_dir/build/dpd_top_eco1]
set released_dir $build_dir/final
set eco_scripts  $flow_dir/dpd_top_eco1
set python       [env_or PYTHON python3]

# New cells and nets carry this prefix, so that a name never meets one of
# the released layout.
set new_prefix   eco1_

# ============================================================================
# Names
# ============================================================================
# Instance names from a netlist keep their brackets escaped in the database.
proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc new_name {name} {
  regsub -all {[^A-Za-z0-9_]} $name _ plain
  return $::new_prefix[string trimleft $plain _]
}

proc find_register {name} {
  set inst [[ord::get_db_block] findInst [database_name $name]]
  if {$inst eq "NULL"} {
    error "no register $name in the layout"
  }
  return $inst
}

# ============================================================================
# Cells of the release
# ============================================================================
# Every cell present when a stage starts is a base cell unless it carries
# the ECO's prefix or was listed as added by an earlier stage.
proc read_added_cells {file} {
  set added [dict create]
  if {![file exists $file]} {
    return $added
  }
  set channel [open $file r]
  while {[gets $channel line] >= 0} {
    if {[string match #* $line] || $line eq ""} {
      continue
    }
    dict set added [lindex [split $line \t] 0] 1
  }
  close $channel
  return $added
}

proc is_physical {inst} {
  return [expr {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}}]
}

# ============================================================================
# Wiring of touched nets
# ============================================================================
# A net whose pins change loses its released wires and guides, so that the
# router takes it anew. Every other net keeps its wiring as released.
proc touch_net {net} {
  dict set ::touched [$net getName] 1
}

proc clear_touched_wiring {} {
  set block [ord::get_db_block]
  set cleared 0
  if {![info exists ::touched]} {
    return 0
  }
  foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
    $net clearGuides
  }
  puts "cleared the released wiring of $cleared touched nets"
  return $cleared
}

# ============================================================================
# Parasitics
# ============================================================================
# Nets that keep their released wiring take the released parasitics, all
# others the placement estimate.
proc write_net_states {file} {
  set channel [open $file w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $channel "[$net getName] [expr {[$net getWire] ne "NULL"}]"
  }
  close $channel
}

proc load_mixed_parasitics {corners work_dir} {
  file mkdir $work_dir
  source $::platform_dir/setRC.tcl
  estimate_parasitics -placement
  write_net_states $work_dir/net_states.txt
  foreach corner $corners {
    set mixed $work_dir/released_kept.$corner.spef
    puts [exec $::python $::eco_scripts/mix_spef.py --released $::released_dir/$::design.$corner.spef \
      --nets $work_dir/net_states.txt --output $mixed]
    read_spef -corner $corner $mixed
  }
}

# ============================================================================
# Placement of new cells
# ============================================================================
# Net weights for the force model: nets with many pins (clocks, scan enable,
# resets) would pull every cell to the middle of the die and are left out.
proc pin_point {iterm positions} {
  set inst [$iterm getInst]
  if {[dict exists $positions [$inst getName]]} {
    return [dict get $positions [$inst getName]]
  }
  if {![dict exists $::pin_points $iterm]} {
    set box [$iterm getBBox]
    dict set ::pin_points $iterm [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  return [dict get $::pin_points $iterm]
}
set pin_points [dict create]

proc port_point {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Each movable cell goes to the mean of the other pins on its nets, in
# rounds, with the cells of the release and the anchored cells held. Returns
# the positions as a dict of name and {x y} in database units.
proc spread_cells {movable positions {rounds 60} {largest_net 24}} {
  for {set round 0} {$round < $rounds} {incr round} {
    set next [dict create]
    foreach inst $movable {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        set others [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
        if {$others == 0 || $others > $largest_net} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst} {
            continue
          }
          lassign [pin_point $other $positions] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
        foreach bterm [$net getBTerms] {
          lassign [port_point $bterm] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      if {$count} {
        dict set next [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
    dict for {name point} $next {
      dict set positions $name $point
    }
  }
  return $positions
}

# New cells that reach into the keep-out at the south-east corner.
proc keepout_intruders {names} {
  set block     [ord::get_db_block]
  set die       [$block getDieArea]
  set keepout   [dbu $::plan(keepout)]
  set intruders {}
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    if {[$box xMax] > [$die xMax] - $keepout && [$box yMin] < [$die yMin] + $keepout} {
      lappend intruders $name
    }
  }
  return $intruders
}

proc put_cells {positions} {
  set block [ord::get_db_block]
  dict for {name point} $positions {
    set inst [$block findInst $name]
    lassign $point x y
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {int($x - $width / 2)}] [expr {int($y - $height / 2)}]
    $inst setPlacementStatus PLACED
  }
}

# ============================================================================
# Clock arrivals
# ============================================================================
# Early and late arrival of a clock's rising edge at a pin, in ps.
proc edge_times {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising arrival of $clock at $pin in $corner"
  }
  return [list $early $late]
}

# Register and macro clock pins of the top that a clock reaches upright,
# with their late arrival. Clock gates and the lanes are left out, and so is
# a pin that the clock's rising edge does not reach, as the SRAMs' pins,
# which all_registers also gives for the master clock of their own.
proc sink_arrivals {clock corner} {
  set arrivals [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {[string match ICG* $master] || $master eq $::lane_master} {
      continue
    }
    if {[catch {edge_times [get_full_name $pin] $clock $corner} times]} {
      continue
    }
    dict set arrivals [get_full_name $pin] [lindex $times 1]
  }
  return $arrivals
}

# Largest insertion of the lane view at a pin for a given slew, in ps.
proc view_max_insertion {view pin slew} {
  set channel [open $view r]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  set end   [string first "pin(" $text [expr {$start + 4}]]
  set body  [string range $text $start $end]
  set at    [string first max_clock_tree_path $body]
  if {$start < 0 || $at < 0 || ![regexp {cell_rise\s*\(\s*(\w+)\s*\)[^"]*"([^"]+)"} [string range $body $at end] -> template values]} {
    error "no max_clock_tree_path of $pin in $view"
  }
  set table [string first "lu_table_template($template)" $text]
  regexp {index_1\s*\(\s*"([^"]+)"} [string range $text $table end] -> index
  return [table_at [split $index ,] [split $values ,] $slew]
}

# ============================================================================
# Modes and new paths
# ============================================================================
# Function mode with the tree built and scan_en free, as in the released
# repairs, or scan shift.
proc load_mode_constraints {mode} {
  if {$mode eq "func"} {
    load_tree_constraints $::sdc scan_en
  } else {
    set ::clock_tree_built 1
    load_constraints $::repo_dir/flow/constraints/$::design.$mode.sdc
    set_propagated_clock [all_clocks]
  }
}

# Nets that lost their released wiring or are new.
proc open_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Worst slack, in ps, and endpoint of the paths through an open net. Clock
# nets are left out, so that paths which only share a joined leaf do not
# count.
proc new_path_slack {side} {
  set block [ord::get_db_block]
  set names {}
  foreach name [open_nets] {
    if {[[$block findNet $name] getSigType] ne "CLOCK"} {
      lappend names [database_name $name]
    }
  }
  set paths [find_timing_paths -path_delay $side -through [get_nets -quiet $names] -sort_by_slack \
    -group_path_count 1 -endpoint_path_count 1]
  set worst {}
  foreach path $paths {
    set slack [expr {[$path slack] * 1e12}]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [$path pin]]]
    }
  }
  if {$worst eq ""} {
    return [list inf -]
  }
  return $worst
}
