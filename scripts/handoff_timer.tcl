# ----------------------------------------------------------------------------
# handoff_timer.tcl : settings and loading for the hand-off sessions
# ----------------------------------------------------------------------------

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "the setting $name is not given"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file readable $path]} {
    error "$path ($name) is missing"
  }
  return $path
}

# A file list whose names hold the word CORNER, for one corner.
proc corner_files {name corner} {
  set files {}
  foreach pattern [setting $name] {
    set path [string map [list CORNER $corner] $pattern]
    if {![file readable $path]} {
      error "$path ($name at $corner) is missing"
    }
    lappend files $path
  }
  return $files
}

# Lines for the reading script, one fact a line.
proc emit {args} {
  puts "handoff: [join $args { }]"
}

proc picoseconds {seconds} {
  return [expr {$seconds * 1e12}]
}

# ============================================================================
# Loading
# ============================================================================
# One corner a session: the kit's FF and SS libraries differ in some arcs,
# which the timer cannot match across corners.
proc read_corner_libraries {corner} {
  foreach lib [corner_files HANDOFF_LIBS $corner] {
    read_liberty $lib
  }
}

proc load_netlist {design} {
  read_verilog [input_file HANDOFF_NETLIST]
  link_design $design
}

proc worst_slacks {} {
  set slacks {}
  foreach side {max min} {
    lappend slacks [format %.2f [picoseconds [sta::worst_slack_cmd $side]]]
  }
  return $slacks
}
