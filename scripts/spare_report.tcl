# ----------------------------------------------------------------------------
# spare_report.tcl : spare pins, register clocks and pin access of a layout
# ----------------------------------------------------------------------------

set script_dir [file dirname [file normalize [info script]]]
source $script_dir/flat_design.tcl

set output [setting REPORT_OUT]
foreach suffix {pins.tsv nets.tsv registers.tsv access.tsv access.error error} {
  file delete -force $output.$suffix
}

# ============================================================================
# Pins and nets
# ============================================================================
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc signal_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins $iterm
    }
  }
  return $pins
}

# Clocks that the timing graph brings to a pin, as a comma list or "-".
proc pin_clocks {iterm} {
  set pin [get_pins -quiet [pin_name $iterm]]
  if {$pin eq ""} {
    return -
  }
  set names [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
  return [expr {[llength $names] ? [join $names ,] : "-"}]
}

# Driver of a net: the driving cell's master, "port NAME", or "-".
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      return "port [$bterm getName]"
    }
  }
  return -
}

proc net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {OUTPUT INOUT}} {
      incr count
    }
  }
  return $count
}

# ============================================================================
# Tables
# ============================================================================
if {[catch {
  set level [setting REPORT_LEVEL]
  source [file dirname $script_dir]/flow/$level/setup.tcl

  # Layout and timing views
  set block_lefs {}
  set block_libs {}
  if {[info exists ::env(REPORT_BLOCK_LEF)] && $::env(REPORT_BLOCK_LEF) ne ""} {
    set block_lefs [list [input_file REPORT_BLOCK_LEF]]
    set block_libs [list [input_file REPORT_BLOCK_LIB]]
  }
  read_physical $block_lefs
  read_timing [setting REPORT_CORNER] $block_libs
  read_def [input_file REPORT_DEF]
  read_sdc [input_file REPORT_SDC]
  set block [ord::get_db_block]

  set spares {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend spares $inst
    }
  }
  set spares [lsort -command compare_names $spares]

  # Spare pins and the nets on them
  set lines [list [join {instance master pin direction net net_type driver loads clocks} \t]]
  set nets  [dict create]
  foreach inst $spares {
    set master [[$inst getMaster] getName]
    foreach iterm [signal_pins $inst] {
      set direction [string tolower [[$iterm getMTerm] getIoType]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend lines [join [list [$inst getName] $master [[$iterm getMTerm] getName] $direction - - - 0 -] \t]
        continue
      }
      if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
        dict set nets [$net getName] $net
      }
      set loads [net_loads $net]
      if {[$iterm isInputSignal]} {
        incr loads -1
      }
      lappend lines [join [list [$inst getName] $master [[$iterm getMTerm] getName] $direction \
        [$net getName] [$net getSigType] [net_driver $net] $loads [pin_clocks $iterm]] \t]
    }
  }
  write_lines $output.pins.tsv $lines

  set lines [list [join {net pins} \t]]
  foreach name [lsort [dict keys $nets]] {
    set net [dict get $nets $name]
    set members [lmap iterm [$net getITerms] {pin_name $iterm}]
    foreach bterm [$net getBTerms] {
      lappend members "port [$bterm getName]"
    }
    lappend lines [join [list $name [join [lsort $members] ,]] \t]
  }
  write_lines $output.nets.tsv $lines

  # Register clocks, clock gates left out
  set lines [list [join {register master clocks} \t]]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if {[string match ICG* $cell]} {
      continue
    }
    set names [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
    lappend lines [join [list [get_full_name [$pin instance]] $cell \
      [expr {[llength $names] ? [join $names ,] : "-"}]] \t]
  }
  write_lines $output.registers.tsv $lines

  puts "[llength $spares] spares, [dict size $nets] nets on their pins"
} message]} {
  write_lines $output.error [list $message]
  puts "spare tables not written: $message"
  exit 1
}

# ============================================================================
# Pin access
# ============================================================================
# The test belongs to the layout library. Where it is missing or stops, an
# error file of its own fails the access item alone.
if {[setting REPORT_ACCESS] == 1 && [catch {
  source [file dirname $script_dir]/flow/lib/access.tcl
  if {[info commands access_shut_pins] eq ""} {
    error "flow/lib/access.tcl has no proc access_shut_pins, so pin access is not tested"
  }
  set lines [list [join {instance pin reason} \t]]
  foreach entry [access_shut_pins [lmap inst $spares {$inst getName}]] {
    if {[llength $entry] != 3} {
      error "the pin access test gave $entry, not {instance pin reason}"
    }
    lappend lines [join $entry \t]
  }
  write_lines $output.access.tsv $lines
  puts "pin access of [llength $spares] spares: [expr {[llength $lines] - 1}] shut pins"
} message]} {
  write_lines $output.access.error [list $message]
  puts "pin access not tested: $message"
}
exit 0
