# ----------------------------------------------------------------------------
# clock_arrivals.tcl : register clock arrivals and crossing pairs, flat
# ----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/flat_design.tcl

set output     [setting REPORT_OUT]
set crossings  {{clk_lane clk_div2} {clk_div2 clk_lane} {clk_div2 clk_div4} {clk_div4 clk_div2}}
set clock_pins [setting REPORT_LANE_CLOCKS]

foreach suffix {registers.tsv pairs.tsv error} {
  file delete -force $output.$suffix
}

proc instance_name {pin} {
  return [get_full_name [$pin instance]]
}

# Late and early arrival of the rising edge at a register clock pin, for
# each clock that reaches it upright, from that clock's rising edge, in ps.
proc arrivals {pin edges} {
  set vertex [lindex [$pin vertices] 0]
  set found  [dict create]
  foreach side {max min} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (\w+)\)} [$path tag] -> clock kind]} {
        continue
      }
      if {$kind ne "prop" && $kind ne "propagated"} {
        error "$clock reaches [get_full_name $pin] as an ideal clock"
      }
      set time [picoseconds [expr {[$path arrival] - [dict get $edges $clock]}]]
      if {[dict exists $found $clock $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $clock $side]]
      }
      dict set found $clock $side $time
    }
    $paths finish
  }
  return $found
}

if {[catch {
  load_flat_design
  lassign [has_clock_tree] built tree_text
  if {!$built} {
    error $tree_text
  }
  set ::clock_tree_built 1
  read_sdc [input_file REPORT_SDC]
  set_propagated_clock [all_clocks]
  report_worst_slack -max

  # Registers of every clock
  set edges [dict create]
  foreach clock [all_clocks] {
    dict set edges [get_name $clock] [lindex [$clock waveform] 0]
  }
  set clock_of [dict create]
  set rows     {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    # Clock gates are no sinks of the tree.
    if {[string match ICG* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set instance [instance_name $pin]
    dict for {clock times} [arrivals $pin $edges] {
      if {![dict exists $times max] || ![dict exists $times min]} {
        error "[get_full_name $pin] has only one side of the $clock arrival"
      }
      dict lappend clock_of $instance $clock
      lappend rows [list $clock [level_of $instance] $instance [dict get $times min] [dict get $times max]]
    }
  }
  if {![llength $rows]} {
    error "no register has a clock"
  }
  set untimed [lmap pin [all_registers -edge_triggered -clock_pins] {
    set instance [instance_name $pin]
    if {[dict exists $clock_of $instance] || [string match ICG* [get_property [$pin instance] ref_name]]} {
      continue
    }
    set instance
  }]
  if {[llength $untimed]} {
    error "[llength $untimed] registers get no rising clock edge, such as [lindex $untimed 0]"
  }

  # Crossing pairs: every capture register of one clock of a crossing and
  # each register of the other clock in its fan-in.
  set pairs    {}
  set crossing [dict create]
  foreach pair $crossings {
    lassign $pair launch capture
    if {[get_clocks -quiet $launch] eq "" || [get_clocks -quiet $capture] eq ""} {
      continue
    }
    set ends [find_timing_paths -path_delay max -from [get_clocks $launch] -to [get_clocks $capture] \
      -group_path_count 10000000 -endpoint_path_count 1]
    foreach end $ends {
      set capture_instance [instance_name [$end pin]]
      if {![dict exists $clock_of $capture_instance]} {
        continue
      }
      foreach start [get_fanin -to [$end pin] -startpoints_only -flat] {
        if {[$start is_top_level_port]} {
          continue
        }
        set launch_instance [instance_name $start]
        if {[dict exists $clock_of $launch_instance] && $launch in [dict get $clock_of $launch_instance]} {
          lappend pairs [list $launch $launch_instance $capture $capture_instance]
          dict set crossing $launch_instance 1
          dict set crossing $capture_instance 1
        }
      }
    }
  }

  # Registers on a path across a lane boundary: the fan-in and fan-out of
  # each lane's data pins. Clock pins are left out, since their fan-out is
  # the whole tree.
  set boundary [dict create]
  foreach lane [setting REPORT_LANES] {
    foreach pin [get_pins $lane/*] {
      if {[$pin port_name] in $clock_pins} {
        continue
      }
      foreach start [get_fanin -to $pin -startpoints_only -flat] {
        if {![$start is_top_level_port]} {
          dict set boundary [instance_name $start] 1
        }
      }
      foreach stop [get_fanout -from $pin -endpoints_only -flat] {
        if {![$stop is_top_level_port]} {
          dict set boundary [instance_name $stop] 1
        }
      }
    }
  }

  set lines [list [join {clock level register early_ps late_ps role} \t]]
  foreach row $rows {
    lassign $row name level instance early late
    set role {}
    if {[dict exists $crossing $instance]} { lappend role crossing }
    if {[dict exists $boundary $instance]} { lappend role boundary }
    if {![llength $role]} { set role - }
    lappend lines [join [list $name $level $instance [format %.2f $early] [format %.2f $late] [join $role ,]] \t]
  }
  write_lines $output.registers.tsv $lines

  set lines [list [join {launch_clock launch capture_clock capture} \t]]
  foreach pair $pairs {
    lappend lines [join $pair \t]
  }
  write_lines $output.pairs.tsv $lines
  puts "[llength $rows] registers, [llength $pairs] crossing pairs, [dict size $boundary] registers at a lane boundary"
} message]} {
  write_lines $output.error [list $message]
  puts "clock arrivals not measured: $message"
  exit 1
}
exit 0
