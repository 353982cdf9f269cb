# ----------------------------------------------------------------------------
# flat_design.tcl : both levels linked flat for the timer
# ----------------------------------------------------------------------------

source [file dirname [file dirname [file normalize [info script]]]]/flow/lib/setup.tcl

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

# ============================================================================
# Loading
# ============================================================================
# The lane's netlist defines the module that the top instantiates four times.
# A hierarchical link keeps the lane instances, so that each one takes the
# lane's own parasitics by read_spef -path.
proc load_flat_design {} {
  set corner [setting REPORT_CORNER]
  read_physical
  read_timing $corner
  read_verilog [input_file REPORT_LANE_NETLIST]
  read_verilog [input_file REPORT_TOP_NETLIST]
  link_design -hier [setting REPORT_TOP]

  set lanes [setting REPORT_LANES]
  foreach lane $lanes {
    if {[get_cells -quiet $lane] eq ""} {
      error "the top has no lane instance $lane"
    }
  }

  # Test designs have no parasitics and say so with "none".
  if {[setting REPORT_LANE_SPEF] ne "none"} {
    set lane_spef [input_file REPORT_LANE_SPEF]
    set top_spef  [input_file REPORT_TOP_SPEF]
    foreach lane $lanes {
      read_spef -path $lane $lane_spef
    }
    read_spef $top_spef
  }
}

proc input_lines {} {
  set lines [list \
    "corner        [setting REPORT_CORNER]" \
    "top netlist   [setting REPORT_TOP_NETLIST]" \
    "lane netlist  [setting REPORT_LANE_NETLIST] as [setting REPORT_LANES]" \
    "parasitics    [setting REPORT_TOP_SPEF], [setting REPORT_LANE_SPEF] by instance"]
  return $lines
}

# ============================================================================
# Clock tree
# ============================================================================
# Before clock tree synthesis a clock port or gate drives thousands of
# register clock pins on one net, and a built tree keeps its leaf nets far
# below REPORT_LEAF_FANOUT. Returns the busiest driver and its count.
proc busiest_clock_driver {} {
  set counts [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "wire"} {
        dict incr counts [get_full_name [$edge from_pin]]
      }
    }
    $edges finish
  }
  if {![dict size $counts]} {
    error "no register clock pin has a driver"
  }
  return [lrange [lsort -integer -decreasing -stride 2 -index 1 $counts] 0 1]
}

proc has_clock_tree {} {
  lassign [busiest_clock_driver] driver count
  set limit [setting REPORT_LEAF_FANOUT]
  if {$count > $limit} {
    return [list 0 "no clock tree: $driver drives $count register clock pins (a leaf net holds at most $limit)"]
  }
  return [list 1 "clock tree built: the busiest leaf driver $driver drives $count register clock pins"]
}

# ============================================================================
# Clock gates held open
# ============================================================================
# The timer passes no rising clock edge through a clock gate whose test
# enable is held at 1, so in shift mode every register behind the root gates
# would go untimed. The port's constant is moved to its other loads (the
# clock mux selects), and the gates' test enables are left free. The port's
# net is followed through the buffers and inverters that layout puts on it.
proc release_gate_tests {port} {
  set loads [get_pins -quiet -of_objects [get_nets -quiet $port] -filter "direction == input"]
  if {![llength $loads]} {
    error "the test port $port has no load"
  }
  unset_case_analysis [get_ports $port]
  set released {}
  set pending {}
  foreach pin $loads {
    lappend pending [list $pin 1]
  }
  while {[llength $pending]} {
    lassign [lindex $pending 0] pin value
    set pending [lrange $pending 1 end]
    set cell [get_property [$pin instance] ref_name]
    if {[string match ICG* $cell]} {
      lappend released [get_full_name $pin]
      continue
    }
    if {[regexp {^(BUF|HB|INV)} $cell]} {
      set next [expr {[string match INV* $cell] ? 1 - $value : $value}]
      set output [get_pins -quiet -of_objects [$pin instance] -filter "direction == output"]
      set fanout [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"]
      foreach load $fanout {
        lappend pending [list $load $next]
      }
      continue
    }
    set_case_analysis $value $pin
  }
  return $released
}

# ============================================================================
# Shared procedures
# ============================================================================
proc picoseconds {seconds} {
  return [expr {$seconds * 1e12}]
}

proc level_of {name} {
  set head [lindex [split $name /] 0]
  if {$head ne $name && $head in [setting REPORT_LANES]} {
    return $head
  }
  return top
}

proc write_lines {path lines} {
  file mkdir [file dirname $path]
  set channel [open $path.new w]
  puts $channel [join $lines \n]
  close $channel
  file rename -force $path.new $path
}
