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
# The latest internal insertion that a lane view gives a clock pin, in ps.
# A view written before the lane's tree gives none.
proc view_insertion {view pin} {
  set channel [open $view r]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    set start [string first "pin($pin)" $text]
  }
  if {$start < 0} {
    error "no pin $pin in $view"
  }
  set end [string first "pin(" $text [expr {$start + 4}]]
  set body [string range $text $start $end]
  set at [string first max_clock_tree_path $body]
  if {$at < 0 || ![regexp {values\s*\(\s*"([-0-9.eE]+)} [string range $body $at end] -> value]} {
    return 0.0
  }
  return $value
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
