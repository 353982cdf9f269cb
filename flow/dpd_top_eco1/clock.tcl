# ----------------------------------------------------------------------------
# clock.tcl : new flops joined to the leaves of their trees
# ----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/setup.tcl

set corners   {SS FF}
set stage_dir $eco_dir/clock
file mkdir $stage_dir
read_corners $corners [list $lane_views/dpd_lane.@CORNER@.lib]
load_stage $eco_dir/legalize/$design.odb
load_tree_constraints $sdc scan_en
set block [ord::get_db_block]
set lanes [instances_of $lane_master]

#   setting                  value
set lane_pin_slew            40.0
set insertion_limit          595.0
set skew_limit               100.0
set spread_limit             50.0
set report_clocks            {clk_lane clk_div2 clk_div4 hclk}
set lane_insertion [dict create]
foreach view_corner $corners {
  foreach clock {clk_lane clk_div2} {
    dict set lane_insertion $view_corner $clock \
      [view_max_insertion $lane_views/dpd_lane.$view_corner.lib $clock $lane_pin_slew]
  }
}

# ============================================================================
# Arrivals
# ============================================================================
proc measure_arrivals {} {
  set table [dict create]
  foreach corner $::corners {
    foreach clock $::report_clocks {
      dict set table $corner sinks $clock [sink_arrivals $clock $corner]
    }
    foreach lane $::lanes {
      foreach clock {clk_lane clk_div2} {
        dict set table $corner lanes [$lane getName]/$clock \
          [lindex [edge_times [$lane getName]/$clock $clock $corner] 1]
      }
    }
  }
  return $table
}

proc summary {arrivals} {
  set times [dict values $arrivals]
  if {![llength $times]} {
    return {0 0 0 0 0}
  }
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [list [llength $times] $low [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $high [expr {$high - $low}]]
}

load_mixed_parasitics $corners $stage_dir/before
set before [measure_arrivals]

# ============================================================================
# Leaves of each tree
# ============================================================================
# A tree is known by the net that a clock gate or mux drives. Its leaves are
# the nets that the tree builder's buffers (clkbuf_*) drive, since the
# divider's phase leaf and the enable register's delay run are tuned to
# their own registers. A leaf may take new sinks up to the largest register
# fanout of any leaf of the released top.
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc clock_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![is_block [$iterm getInst]]} {
      incr count
    }
  }
  return $count
}

proc builder_leaf {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match clkbuf_* [[$driver getInst] getName]]}]
}

set fanout_limit 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [builder_leaf $net]} {
    set fanout_limit [expr {max($fanout_limit, [clock_sinks $net])}]
  }
}
puts "leaf fanout limit $fanout_limit, the largest of the released top"

# ============================================================================
# Joins
# ============================================================================
# Each new flop joins the leaf of its peer's tree that has a pin nearest to
# it, where that leaf still has room.
set flops {}
set channel [open $eco_dir/cones/cones.tsv r]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "flop"} {
    lappend flops [list [lindex $fields 1] [lindex $fields 5]]
  }
}
close $channel

set joins {}
set leaves_of [dict create]
set taken [dict create]
foreach flop $flops {
  lassign $flop name peer
  set inst  [find_register $name]
  set clock [[find_register $peer] findITerm CLK]
  set root  [tree_root [$clock getNet]]
  if {![dict exists $leaves_of [$root getName]]} {
    dict set leaves_of [$root getName] [lmap leaf [leaf_nets $root] {
      expr {[builder_leaf $leaf] ? $leaf : [continue]}
    }]
  }
  lassign [inst_centre $inst] x y
  set best ""
  set nearest 1e12
  foreach leaf [dict get $leaves_of [$root getName]] {
    set pending [expr {[dict exists $taken [$leaf getName]] ? [dict get $taken [$leaf getName]] : 0}]
    if {[clock_sinks $leaf] + $pending >= $fanout_limit} {
      continue
    }
    foreach iterm [$leaf getITerms] {
      lassign [iterm_centre $iterm] pin_x pin_y
      set distance [expr {abs([dbu $pin_x] - $x) + abs([dbu $pin_y] - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set best $leaf
      }
    }
  }
  if {$best eq ""} {
    error "no leaf of [$root getName] has room for $name"
  }
  dict incr taken [$best getName]
  touch_net $best
  lappend joins [list $name [$root getName] [$best getName] [microns $nearest] \
    [expr {[clock_sinks $best] + [dict get $taken [$best getName]]}]]
}

# The leaves to be joined lose their released parasitics first, so that the
# estimate's own share of the change is seen apart from the new sinks'.
clear_touched_wiring
load_mixed_parasitics $corners $stage_dir/estimated
set estimated [measure_arrivals]

foreach join $joins {
  lassign $join name root leaf
  [[find_register $name] findITerm CLK] connect [$block findNet $leaf]
}

set channel [open $stage_dir/clock_joins.txt w]
puts $channel "# flop\ttree\tleaf\tdistance um\tleaf sinks after"
foreach join $joins {
  puts $channel [join $join \t]
}
close $channel
puts "[llength $joins] new flops joined to [llength [lsort -unique [lmap join $joins {lindex $join 2}]]] leaves"

# ============================================================================
# Arrivals after the joins
# ============================================================================
load_mixed_parasitics $corners $stage_dir/after
set after [measure_arrivals]

# Crossing spread at each new flop of a divided clock: its late arrival
# against that of every clk_lane register in its fan-in. A lane launches
# from its registers, which come the view's insertion after its pin.
proc crossing_pairs {corner} {
  set pairs {}
  foreach flop $::flops {
    set name [lindex $flop 0]
    set clock_pin [database_name $name]/CLK
    if {[catch {edge_times [get_full_name [get_pins $clock_pin]] clk_div2 $corner} capture]} {
      continue
    }
    set capture [lindex $capture 1]
    foreach start [get_fanin -to [get_pins [database_name $name]/D] -startpoints_only -flat] {
      if {[$start is_top_level_port]} {
        continue
      }
      set cell   [get_cells -of_objects $start]
      set master [get_property [get_lib_cells -of_objects $cell] name]
      set pin    [get_full_name $start]
      if {$master eq $::lane_master} {
        if {[lindex [split $pin /] end] ne "clk_lane"} {
          continue
        }
        set launch [expr {[lindex [edge_times $pin clk_lane $corner] 1] + [dict get $::lane_insertion $corner clk_lane]}]
        set launcher "[get_full_name $cell] registers"
      } else {
        if {[catch {edge_times $pin clk_lane $corner} times]} {
          continue
        }
        set launch [lindex $times 1]
        set launcher [get_full_name $cell]
      }
      lappend pairs [list [expr {abs($launch - $capture)}] $launcher $launch $name $capture]
    }
  }
  return [lsort -real -decreasing -index 0 [lsort -unique $pairs]]
}

# ============================================================================
# Report
# ============================================================================
set faults {}
set channel [open $stage_dir/clock_arrivals.rpt w]
puts $channel "late clock arrivals (ps); released parasitics on untouched nets, estimates on touched and new nets"
foreach corner $corners {
  puts $channel "\ncorner $corner"
  puts $channel [format "  %-10s %22s %9s %9s %9s %9s   %22s %9s %9s %9s %9s" clock \
    "sinks before" min mean max skew "sinks after" min mean max skew]
  foreach clock $report_clocks {
    set was [summary [dict get $before $corner sinks $clock]]
    set now [summary [dict get $after $corner sinks $clock]]
    puts $channel [format "  %-10s %22d %9.1f %9.1f %9.1f %9.1f   %22d %9.1f %9.1f %9.1f %9.1f" $clock {*}$was {*}$now]
    if {[lindex $now 4] > $skew_limit} {
      lappend faults "$clock skew [format %.1f [lindex $now 4]] ps at $corner"
    }
    if {$clock in {clk_lane clk_div2 clk_div4} && [lindex $now 3] > $insertion_limit} {
      lappend faults "$clock insertion [format %.1f [lindex $now 3]] ps at $corner"
    }
  }
  puts $channel [format "  %-20s %12s %12s %12s" "lane pin" before after change]
  dict for {pin time} [dict get $after $corner lanes] {
    set was [dict get $before $corner lanes $pin]
    puts $channel [format "  %-20s %12.1f %12.1f %12.1f" $pin $was $time [expr {$time - $was}]]
  }

  set changes {}
  dict for {clock arrivals} [dict get $after $corner sinks] {
    dict for {pin time} $arrivals {
      if {[dict exists $before $corner sinks $clock $pin]} {
        lappend changes [list [expr {$time - [dict get $before $corner sinks $clock $pin]}] $clock $pin]
      }
    }
  }
  set changes [lsort -real -index 0 $changes]
  set bias {}
  dict for {clock arrivals} [dict get $estimated $corner sinks] {
    dict for {pin time} $arrivals {
      lappend bias [expr {$time - [dict get $before $corner sinks $clock $pin]}]
    }
  }
  puts $channel [format "  released sinks: change of arrival from %.2f to %.2f ps, of which the estimate of the joined leaves alone gives %.2f to %.2f ps" \
    [lindex $changes 0 0] [lindex $changes end 0] [tcl::mathfunc::min {*}$bias] [tcl::mathfunc::max {*}$bias]]
  foreach entry [lrange [lsort -real -decreasing -index 0 [lmap entry $changes {list [expr {abs([lindex $entry 0])}] {*}$entry}]] 0 4] {
    puts $channel [format "    %+7.2f ps  %-9s %s" [lindex $entry 1] [lindex $entry 2] [lindex $entry 3]]
  }

  puts $channel "  new flops"
  foreach flop $flops {
    set pin [database_name [lindex $flop 0]]/CLK
    foreach clock {clk_lane clk_div2} {
      if {![catch {edge_times $pin $clock $corner} times]} {
        puts $channel [format "    %-9s %8.1f  %s" $clock [lindex $times 1] [lindex $flop 0]]
      }
    }
  }

  set pairs [crossing_pairs $corner]
  puts $channel "  crossing spread at the new flops, clk_lane launch against clk_div2 capture: [llength $pairs] pairs"
  foreach pair [lrange $pairs 0 7] {
    lassign $pair spread launcher launch capturer capture
    puts $channel [format "    %6.1f ps  %-40s %7.1f  ->  %-52s %7.1f" $spread $launcher $launch $capturer $capture]
  }
  if {[llength $pairs] && [lindex $pairs 0 0] > $spread_limit} {
    lappend faults "crossing spread [format %.1f [lindex $pairs 0 0]] ps at $corner"
  }
}
puts $channel "\nlimits: insertion $insertion_limit ps, skew $skew_limit ps, crossing spread $spread_limit ps"
puts $channel "faults: [expr {[llength $faults] ? [join $faults {; }] : {none}}]"
close $channel
puts [exec cat $stage_dir/clock_arrivals.rpt]
if {[llength $faults]} {
  error "clock limits broken: [join $faults {; }]"
}

save_stage $stage_dir $design
