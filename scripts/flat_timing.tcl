# ----------------------------------------------------------------------------
# flat_timing.tcl : setup and hold across both levels, one scene
# ----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/flat_design.tcl

set mode        [setting REPORT_MODE]
set corner      [setting REPORT_CORNER]
set report_file [setting REPORT_OUT]
set path_count  5
set failures    {}
set lines       [list "flat timing, $mode mode at $corner"]

proc fail {text} {
  lappend ::failures $text
}

proc path_line {end} {
  set start [get_full_name [[[$end path] start_path] pin]]
  set stop  [get_full_name [$end pin]]
  # A set_max_delay end has no capture clock.
  set clock [$end target_clk]
  if {$clock eq "NULL" || $clock eq ""} {
    set clock "no capture clock"
  } else {
    set clock [get_name $clock]
  }
  return [format "  %9.1f ps  %s -> %s (%s)" [picoseconds [$end slack]] $start $stop $clock]
}

# Worst path ends of one kind, sorted by slack, the worst first.
proc worst_ends {side count args} {
  return [lrange [find_timing_paths -path_delay $side -group_path_count $count \
    -endpoint_path_count 1 -sort_by_slack {*}$args] 0 [expr {$count - 1}]]
}

if {[catch {
  load_flat_design

  # Ideal clocks give a first look at the paths, but no sign-off figure.
  lassign [has_clock_tree] built tree_text
  if {$built} {
    set ::clock_tree_built 1
  } else {
    fail $tree_text
  }
  read_sdc [input_file REPORT_SDC]
  set released {}
  if {$mode eq "shift"} {
    set released [release_gate_tests [setting REPORT_TEST_PORT]]
  }
  if {$built} {
    set_propagated_clock [all_clocks]
  }
  set clocks [expr {$built ? "propagated" : "ideal, not a sign-off figure"}]

  lappend lines {*}[input_lines] "constraints   [setting REPORT_SDC]" "clocks        $clocks" "clock tree    $tree_text"
  if {[llength $released]} {
    lappend lines "gates open    [llength $released] test enables left free instead of held at 1 by [setting REPORT_TEST_PORT]"
  }

  # Whole design
  foreach side {max min} check {setup hold} {
    set ends [worst_ends $side 1]
    if {![llength $ends]} {
      error "the timer found no $check path"
    }
    set slack [picoseconds [[lindex $ends 0] slack]]
    lappend lines [format "worst %-5s   %9.1f ps (limit 0 ps)" $check $slack]
    lappend lines [path_line [lindex $ends 0]]
    if {$slack < 0} {
      fail [format "%s slack %.1f ps" $check $slack]
    }
  }

  # A register that no rising clock edge reaches is untimed, and its paths
  # are missing from every figure below. The timer passes no rising edge
  # through a clock gate whose test enable is held at 1, as in shift mode.
  set registers [all_registers -clock_pins -edge_triggered]
  set untimed   {}
  foreach pin $registers {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} {
      lappend untimed [get_full_name $pin]
    }
  }
  lappend lines "untimed       [llength $untimed] of [llength $registers] register clock pins get no rising clock edge"
  if {[llength $untimed]} {
    fail "[llength $untimed] of [llength $registers] register clock pins get no rising clock edge in $mode mode, such as [lindex $untimed 0]"
  }

  # Paths across a lane boundary
  set boundary {}
  foreach lane [setting REPORT_LANES] {
    lappend boundary {*}[get_pins $lane/*]
  }
  foreach side {max min} check {setup hold} {
    set ends [worst_ends $side $path_count -through $boundary]
    if {![llength $ends]} {
      error "the timer found no $check path across a lane boundary"
    }
    lappend lines "worst $check paths across a lane boundary"
    foreach end $ends {
      lappend lines [path_line $end]
    }
    set slack [picoseconds [[lindex $ends 0] slack]]
    if {$slack < 0} {
      fail [format "%s slack across a lane boundary %.1f ps" $check $slack]
    }
  }

  # Parasitics as read
  if {[setting REPORT_LANE_SPEF] ne "none"} {
    sta::with_output_to_variable text report_parasitic_annotation
    if {![regexp {Found (\d+) unannotated drivers} $text -> bare] ||
        ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
      error "unparsed parasitic annotation: $text"
    }
    lappend lines "parasitics    $bare drivers unannotated, $partial in part"
  }
} message]} {
  fail "cannot be read: $message"
}

if {[llength $failures]} {
  set verdict FAIL
} else {
  set verdict PASS
}
set lines [linsert $lines 1 "result        $verdict" "written by    scripts/flat_timing.tcl"]
foreach failure $failures {
  lappend lines "failure       $failure"
}
write_lines $report_file $lines
puts [join $lines \n]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
