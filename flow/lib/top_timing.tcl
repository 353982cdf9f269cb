# ----------------------------------------------------------------------------
# top_timing.tcl : clock arrivals at the lanes and the top's registers
# ----------------------------------------------------------------------------

# ============================================================================
# Clock arrivals
# ============================================================================
# Rising arrival at a pin, midway between early and late, in ps.
proc pin_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising arrival of $clock at $pin in $corner"
  }
  return [expr {($early + $late) / 2.0}]
}


# ============================================================================
# Lane insertion
# ============================================================================
# The internal insertion that a lane view gives a clock pin for a rising
# edge of the given slew, midway between its earliest and latest register,
# in ps. A view written before the lane's tree gives none.
proc view_insertion {view pin slew} {
  set channel [open $view r]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "no pin $pin in $view"
  }
  set end [string first "pin(" $text [expr {$start + 4}]]
  set body [string range $text $start $end]
  set times {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first $kind $body]
    if {$at < 0} {
      return 0.0
    }
    set rest [string range $body $at end]
    if {[regexp {cell_rise\s*\(\s*scalar\s*\)[^"]*"([-0-9.eE]+)"} $rest -> value]} {
      lappend times $value
      continue
    }
    if {![regexp {cell_rise\s*\(\s*(\w+)\s*\)[^"]*"([^"]+)"} $rest -> template values]} {
      error "no table of $kind at $pin in $view"
    }
    set table [string first "lu_table_template($template)" $text]
    if {$table < 0 || ![regexp {index_1\s*\(\s*"([^"]+)"} [string range $text $table end] -> index]} {
      error "no template $template in $view"
    }
    lappend times [table_at [split $index ,] [split $values ,] $slew]
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# The lane's insertion for both of its clocks, as the top balances to it.
proc lane_view_insertion {view slew} {
  return [expr {([view_insertion $view clk_lane $slew] + [view_insertion $view clk_div2 $slew]) / 2.0}]
}

# Linear reading of a one-dimensional table, held at its ends.
proc table_at {index values at} {
  if {$at <= [lindex $index 0]} {
    return [lindex $values 0]
  }
  for {set point 1} {$point < [llength $index]} {incr point} {
    set low  [lindex $index [expr {$point - 1}]]
    set high [lindex $index $point]
    if {$at <= $high} {
      set share [expr {($at - $low) / ($high - $low)}]
      set first [lindex $values [expr {$point - 1}]]
      return [expr {$first + $share * ([lindex $values $point] - $first)}]
    }
  }
  return [lindex $values end]
}

# ============================================================================
# Clock report
# ============================================================================
# Register arrivals of each clock, and each lane's clock pins: arrival, the
# gap between its two clocks, and the spread over the lanes.
proc report_lane_clocks {file clocks lanes lane_clocks corners insertion} {
  set channel [open $file w]
  foreach corner $corners {
    puts $channel "corner $corner"
    puts $channel [format "  %-10s %8s %9s %9s %9s %9s" clock registers "mean ps" "min ps" "max ps" "skew ps"]
    foreach clock $clocks {
      lassign [arrival_summary [clock_arrivals $clock $corner]] count least mean most
      puts $channel [format "  %-10s %8d %9.1f %9.1f %9.1f %9.1f" $clock $count $mean $least $most \
        [expr {$most - $least}]]
    }
    puts $channel [format "  %-8s %12s %12s %8s" lane {*}$lane_clocks gap]
    set seen {}
    foreach lane $lanes {
      set times {}
      foreach clock $lane_clocks {
        set time [pin_arrival [$lane getName]/$clock $clock $corner]
        lappend times $time
        dict lappend seen $clock $time
      }
      puts $channel [format "  %-8s %12.1f %12.1f %8.1f" [$lane getName] {*}$times \
        [expr {abs([lindex $times 0] - [lindex $times 1])}]]
    }
    set all [concat {*}[dict values $seen]]
    puts $channel [format "  lane pins: spread %.1f ps over both clocks and all lanes; lane insertion taken as %.1f ps" \
      [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] $insertion]
  }
  close $channel
  puts [exec cat $file]
}
