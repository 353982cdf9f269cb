# ----------------------------------------------------------------------------
# route.tcl : slack by corner, routing settings and final views
# ----------------------------------------------------------------------------

# ============================================================================
# Slack by corner
# ============================================================================
# Worst and total slack of setup and hold at each corner, as one table in
# DIRECTORY/NAME.corners.rpt, with the worst paths beside it.
proc report_corner_slack {directory name corners} {
  file mkdir $directory
  set channel [open $directory/$name.corners.rpt w]
  puts $channel [format "%-8s %-6s %10s %12s" corner check "WNS (ps)" "TNS (ps)"]
  foreach corner $corners {
    foreach {check side} {setup max hold min} {
      set worst [worst_slack -$side -scene $corner]
      set total [total_negative_slack -$side -scene $corner]
      puts $channel [format "%-8s %-6s %10.1f %12.1f" $corner $check $worst $total]
    }
  }
  close $channel
  puts [exec cat $directory/$name.corners.rpt]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $directory/$name.setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $directory/$name.hold.rpt
}

# ============================================================================
# Routing layers
# ============================================================================
# Clocks keep to the upper layers of the range, where wires are faster. Each
# layer gives up a share of its tracks to global routing, for the detailed
# router's vias and pin access.
proc set_route_layers {signal clock adjustment} {
  set_routing_layers -signal [join $signal -] -clock [join $clock -]
  set_global_routing_layer_adjustment [join $signal -] $adjustment
}

# ============================================================================
# Fillers
# ============================================================================
# Every gap in the rows gets a filler or a decap cell, so that the wells and
# rails run through. They go in before detailed routing, so that the router
# sees their metal.
proc fill_rows {cells} {
  filler_placement $cells
  global_connect
  check_placement
}

# ============================================================================
# Extraction
# ============================================================================
# The kit has one set of extraction rules, so one SPEF serves every corner.
# It is read for each corner by name, since a single read may leave the
# other corners on estimates.
proc extract_for_corners {rules spef corners} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# Checks (setup or hold at one corner) whose worst slack is short of its
# margin.
proc routed_misses {corners {setup_margin 0.0} {hold_margin 0.0}} {
  set misses 0
  foreach corner $corners {
    foreach side {max min} margin [list $setup_margin $hold_margin] {
      if {[worst_slack -$side -scene $corner] < $margin} {
        incr misses
      }
    }
  }
  return $misses
}

# ============================================================================
# Views for the level above
# ============================================================================
# A copy of the constraints without set_driving_cell, whose slow-corner cell
# would count into every arc of a block's timing view.
proc write_view_constraints {sdc view_sdc} {
  set source_channel [open $sdc r]
  set view_channel   [open $view_sdc w]
  while {[gets $source_channel line] >= 0} {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
      puts $view_channel $line
    }
  }
  close $source_channel
  close $view_channel
}

# ============================================================================
# Port buffers
# ============================================================================
# Inputs that port buffering passed by, with loads other than one buffer,
# get a buffer after the port. Clock ports are left to the tree. Returns
# the count.
proc buffer_loose_inputs {cell} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set added 0
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getIoType] ne "INPUT" || [$port getSigType] in {POWER GROUND CLOCK}
        || [$port getName] in $clock_ports} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm getSigType] in {POWER GROUND} ? [continue] : [[[$iterm getInst] getMaster] getName]}}]
    if {[llength $loads] == 0 || ([llength $loads] == 1 && [regexp {^BUF} [lindex $loads 0]])} {
      continue
    }
    insert_buffer -buffer_cell $cell -net [$net getName] -buffer_name [$port getName]_port
    incr added
  }
  return $added
}

# The lone buffer on each signal port is kept from later repair, which may
# otherwise take it out to gain time on a port path. Returns the count.
proc keep_port_buffers {} {
  set kept 0
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set iterms [lmap iterm [$net getITerms] {expr {[$iterm getSigType] in {POWER GROUND} ? [continue] : $iterm}}]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  return $kept
}
