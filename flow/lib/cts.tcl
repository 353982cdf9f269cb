# ----------------------------------------------------------------------------
# cts.tcl : timing corners, clock trees and their arrivals
# ----------------------------------------------------------------------------

# ============================================================================
# Corners
# ============================================================================
# Setup is repaired at the slow corner and hold at the fast one, so both are
# loaded in one session. Views for other levels are still written one corner
# a session, because a view made with several corners loaded takes the slow
# corner's clock-to-output.
proc read_corners {corners {block_libs {}}} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [liberty_files $corner] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $::sram_lib
    foreach lib $block_libs {
      read_liberty -corner $corner [string map [list @CORNER@ $corner] $lib]
    }
  }
}

# ============================================================================
# Clock arrivals
# ============================================================================
# Rising-edge arrival at each register clock pin of a clock, midway between
# early and late, as a dict of pin name and time. Clock gates and macros are
# no sinks of the tree and are left out.
proc clock_arrivals {clock corner} {
  set head     "([get_name [get_clocks $clock]] ^) r "
  set arrivals [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
  }
  return $arrivals
}

proc arrival_summary {arrivals} {
  set times [dict values $arrivals]
  if {![llength $times]} {
    return {0 0 0 0}
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

# Prints and returns {clock corner sinks min mean max} for each clock and
# corner, and writes the same table to a file.
proc report_clock_arrivals {clocks corners file} {
  set rows {}
  set channel [open $file w]
  puts $channel [format "%-10s %-6s %6s %9s %9s %9s %9s" clock corner sinks "min ps" "mean ps" "max ps" "spread"]
  foreach clock $clocks {
    foreach corner $corners {
      lassign [arrival_summary [clock_arrivals $clock $corner]] count low mean high
      set line [format "%-10s %-6s %6d %9.1f %9.1f %9.1f %9.1f" $clock $corner $count $low $mean $high [expr {$high - $low}]]
      puts $channel $line
      puts $line
      lappend rows [list $clock $corner $count $low $mean $high]
    }
  }
  close $channel
  return $rows
}

# ============================================================================
# Root delay
# ============================================================================
# Adds buffers one after another between a clock port and its tree, so that
# the tree's insertion reaches the planned share. They stand beside the port
# and are kept from later repair.
proc pad_clock_root {port cell count} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  lassign [port_location [$block findBTerm $port]] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [dbu 1.0])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [dbu 1.0])}]
  set added {}
  for {set index 0} {$index < $count} {incr index} {
    set net [[$block findBTerm $port] getNet]
    set inst [insert_buffer -buffer_cell $cell -net [$net getName] \
      -location [list [microns $x] [microns $y]] -buffer_name ${port}_delay -net_name ${port}_delay]
    lappend added $inst
  }
  foreach inst $added {
    set_dont_touch $inst
  }
  return $added
}

# Sizes one root buffer of a clock anew, from a list of cells, for the best
# match of its mean arrival with a reference clock's over the given corners.
# Returns the worst mismatch that is left, in ps.
proc match_clock_root {clock reference buffer cells corners} {
  set db     [ord::get_db]
  set inst   [[ord::get_db_block] findInst $buffer]
  set target [dict create]
  foreach corner $corners {
    dict set target $corner [lindex [arrival_summary [clock_arrivals $reference $corner]] 2]
  }
  set best {}
  $inst setDoNotTouch 0
  foreach cell $cells {
    $inst swapMaster [$db findMaster $cell]
    detailed_placement
    estimate_parasitics -placement
    set worst 0.0
    foreach corner $corners {
      set mean  [lindex [arrival_summary [clock_arrivals $clock $corner]] 2]
      set worst [expr {max($worst, abs($mean - [dict get $target $corner]))}]
    }
    if {$best eq "" || $worst < [lindex $best 0]} {
      set best [list $worst $cell]
    }
  }
  $inst swapMaster [$db findMaster [lindex $best 1]]
  $inst setDoNotTouch 1
  detailed_placement
  estimate_parasitics -placement
  puts [format "%s: root buffer %s is %s, %.1f ps from %s at worst" $clock $buffer [lindex $best 1] [lindex $best 0] $reference]
  return [lindex $best 0]
}

# ============================================================================
# Program options
# ============================================================================
# Options that only the team's place-and-route program takes are kept with
# the tools, in the file that LAYOUT_HOOKS names, by step. Without that file
# a step runs on OpenROAD's own options.
proc layout_hook {step} {
  if {![info exists ::layout_hooks]} {
    set ::layout_hooks [dict create]
    if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
      source $::env(LAYOUT_HOOKS)
    }
  }
  if {[dict exists $::layout_hooks $step]} {
    return [dict get $::layout_hooks $step]
  }
  return {}
}

# ============================================================================
# Constraints behind the tree
# ============================================================================
# The port budgets count from the mean arrival at the registers once the
# tree stands, so the constraints are read again. Scan shift is then left
# free, so that the chains' short paths get hold repair too. Given a clock,
# the scan enable gets an early arrival on it at the mean clock arrival, as
# in shift, so that its own short paths to the flops get hold repair as
# well. Its setup matters in shift alone, at a tenth of the speed.
proc load_tree_constraints {sdc scan_enable {scan_clock ""}} {
  set ::clock_tree_built 1
  load_constraints $sdc
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports $scan_enable]
  if {$scan_clock ne ""} {
    set_input_delay {*}[at_mean_arrival $scan_clock] -min 0 [get_ports $scan_enable]
  }
}
