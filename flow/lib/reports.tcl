# ----------------------------------------------------------------------------
# reports.tcl : utilization and timing summaries of a stage
# ----------------------------------------------------------------------------

# ============================================================================
# Utilization
# ============================================================================
# By the plan: logic area, with the SRAMs at the top, over the core less the
# hardened lanes and the keep-out.
proc plan_utilization {{keepout_area 0.0}} {
  set block   [ord::get_db_block]
  set core    [$block getCoreArea]
  set units   [$block getDefUnits]
  set free    [expr {double([$core dx]) * [$core dy] / $units / $units - $keepout_area}]
  set used    [logic_area]
  foreach inst [$block getInsts] {
    if {![is_block $inst]} {
      continue
    }
    set area [master_area [$inst getMaster]]
    if {[[$inst getMaster] getName] eq $::sram_master} {
      set used [expr {$used + $area}]
    } else {
      set free [expr {$free - $area}]
    }
  }
  return [list $used $free [expr {$used / $free}]]
}

proc report_plan_utilization {target {keepout_area 0.0}} {
  lassign [plan_utilization $keepout_area] used free utilization
  puts [format "utilization   %8.1f um2 over %8.1f um2  = %5.1f %%  (plan %4.1f %%)" \
    $used $free [expr {100 * $utilization}] [expr {100 * $target}]]
  return $utilization
}

# ============================================================================
# Timing
# ============================================================================
# Worst and total negative setup slack for each capture clock, from the
# endpoint list of the timer.
proc report_clock_slack {report_file} {
  set scratch $report_file.endpoints
  set summary [open $report_file w]
  puts $summary [format "%-12s %10s %10s %12s %10s" clock endpoints "WNS (ps)" "TNS (ps)" failing]
  foreach clock [all_clocks] {
    set name [get_property $clock name]
    report_checks -path_delay max -path_group $name -format end \
      -group_path_count 1000000 -endpoint_path_count 1 > $scratch
    set count   0
    set failing 0
    set worst   {}
    set total   0.0
    set channel [open $scratch r]
    while {[gets $channel line] >= 0} {
      if {![regexp {^(.*\S)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*(\(\w+\))?\s*$} $line -> endpoint required arrival slack]} {
        continue
      }
      incr count
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        incr failing
        set total [expr {$total + $slack}]
      }
    }
    close $channel
    if {$worst eq ""} {
      set worst "-"
    }
    puts $summary [format "%-12s %10d %10s %12.1f %10d" $name $count $worst $total $failing]
  }
  close $summary
  file delete $scratch
  puts [exec cat $report_file]
}

proc report_stage {directory name target {keepout_area 0.0}} {
  file mkdir $directory
  report_plan_utilization $target $keepout_area
  report_design_area
  report_clock_slack $directory/$name.slack.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $directory/$name.setup.rpt
  report_worst_slack -max
  report_tns -max
}
