# ----------------------------------------------------------------------------
# stitch.tcl : scan chains stitched by location, with lockup latches
# ----------------------------------------------------------------------------

# ============================================================================
# Flops and places
# ============================================================================
# Scan flops by the net on their clock pin. Before the tree is built that net
# stands for one clock tree: a clock port, or the output of a clock gate.
# Spare flops are in no chain, so they are left out by name.
proc scan_domains {{pattern SDFH*}} {
  set domains [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
      error "scan flop [$inst getName] has no clock"
    }
    dict lappend domains [$net getName] $inst
  }
  dict for {net flops} $domains {
    dict set domains $net [lsort -command compare_names $flops]
  }
  return $domains
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc sort_by_axis {insts axis {order -increasing}} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [inst_centre $inst] $axis] [$inst getName] $inst]
  }
  return [lmap item [lsort -integer $order -index 0 [lsort -index 1 $keyed]] {lindex $item 2}]
}

# Splits flops into count groups of equal length (one apart at most), by
# height, the northern group first.
proc split_by_height {insts count} {
  set sorted [sort_by_axis $insts 1 -decreasing]
  set total  [llength $sorted]
  set groups {}
  set start  0
  for {set index 0} {$index < $count} {incr index} {
    set end [expr {($index + 1) * $total / $count}]
    lappend groups [lrange $sorted $start [expr {$end - 1}]]
    set start $end
  }
  return $groups
}

# Orders flops in horizontal bands, the northern band westward and each next
# band the other way. The band count is even, so a chain that starts at the
# east edge comes back to it. Bands are about as high as the mean distance
# between the flops.
proc order_serpentine {insts} {
  set count [llength $insts]
  if {$count < 2} {
    return $insts
  }
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [inst_centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set pitch  [expr {sqrt(double($width) * $height / $count)}]
  set bands  [expr {max(2, 2 * int(round($height / $pitch / 2.0)))}]
  set bands  [expr {min($bands, 2 * ($count / 2))}]

  set ordered {}
  set westward 1
  foreach band [split_by_height $insts $bands] {
    lappend ordered {*}[sort_by_axis $band 0 [expr {$westward ? "-decreasing" : "-increasing"}]]
    set westward [expr {!$westward}]
  }
  return $ordered
}

# ============================================================================
# Chain wiring
# ============================================================================
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc port_location {port} {
  foreach bpin [$port getBPins] {
    set box [$bpin getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  error "port [$port getName] has no pin"
}

# Frees a scan output that synthesis tied low: the buffers and tie cells
# that drive the port's net, and nothing else, are removed back to their
# source.
proc free_output_port {port} {
  set net [$port getNet]
  remove_driving_tree $net
  return $net
}

proc remove_driving_tree {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|TIE)} $master]} {
      error "net [$net getName] is driven by [$inst getName] ($master)"
    }
    set input_net "NULL"
    if {[$inst findITerm A] ne "NULL"} {
      set input_net [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
    if {$input_net ne "NULL" && [llength [$input_net getBTerms]] == 0 && [load_count $input_net] == 0} {
      remove_driving_tree $input_net
      odb::dbNet_destroy $input_net
    }
  }
}

proc load_count {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getSigType] ni {POWER GROUND}} {
      incr loads
    }
  }
  return $loads
}

# Tie cells whose net has no load left, and their nets.
proc remove_idle_ties {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set loads 0
    set nets  {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      lappend nets $net
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      foreach net $nets {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
  return $removed
}

# Links one chain from input port to output port. Each segment is a list of
# a clock net and its flops in shift order. Between two segments a lockup
# latch is clocked by the launching segment's clock and is transparent while
# that clock is low, so the next tree captures the bit half a cycle later.
# The ports get a buffer each. Returns the chain as a list of instances.
proc link_chain {name input output segments buffer_master latch_master} {
  set block  [ord::get_db_block]
  set db     [ord::get_db]
  set buffer [$db findMaster $buffer_master]
  set latch  [$db findMaster $latch_master]

  set input_port [$block findBTerm $input]
  set input_net  [$input_port getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block $input]
    $input_port connect $input_net
  }
  set input_buffer [odb::dbInst_create $block $buffer ${name}_input]
  place_near $input_buffer {*}[port_location $input_port]
  [$input_buffer findITerm A] connect $input_net
  set previous [output_net $input_buffer Y]

  set chain {}
  set count 0
  foreach segment $segments {
    lassign $segment clock_net flops
    if {$count > 0} {
      set lockup [odb::dbInst_create $block $latch ${name}_lockup_$count]
      place_near $lockup {*}[[lindex $chain end] getLocation]
      [$lockup findITerm D]   connect $previous
      [$lockup findITerm CLK] connect [$block findNet $last_clock]
      set previous [output_net $lockup Q]
      lappend chain $lockup
    }
    foreach flop $flops {
      set scan_input [$flop findITerm SI]
      set old_net    [$scan_input getNet]
      if {$old_net ne "NULL" && [$old_net isDoNotTouch]} {
        $old_net setDoNotTouch 0
      }
      $scan_input disconnect
      $scan_input connect $previous
      set previous [output_net $flop QN]
      lappend chain $flop
    }
    set last_clock $clock_net
    incr count
  }

  set output_port   [$block findBTerm $output]
  set output_net    [free_output_port $output_port]
  set output_buffer [odb::dbInst_create $block $buffer ${name}_output]
  place_near $output_buffer {*}[port_location $output_port]
  [$output_buffer findITerm A] connect $previous
  [$output_buffer findITerm Y] connect $output_net
  return $chain
}

# ============================================================================
# Chain trace
# ============================================================================
# The chain pins that a net reaches through buffers and inverters: scan
# inputs, latch inputs and the chains' output ports, each with its
# polarity. Other loads of the net are functional and end the search.
proc chain_pins_from {net outputs} {
  set found {}
  set queue [list [list $net 0]]
  set seen  [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net invert
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $outputs} {
        lappend found [list port [$bterm getName] $invert]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $invert]
      } elseif {([string match DLL* $master] || [string match DHL* $master]) && $pin eq "D"} {
        lappend found [list latch $inst $invert]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next $invert]
        }
      } elseif {[string match INV* $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {!$invert}]]
        }
      }
    }
  }
  return $found
}

# Follows a chain from its input port to its output port. Stops with an
# error where a chain branches, ends elsewhere or loops.
proc trace_scan_chain {input output outputs} {
  set block  [ord::get_db_block]
  set net    [[$block findBTerm $input] getNet]
  set chain  {}
  set invert 0
  set seen   [dict create]
  while {1} {
    if {$net eq "NULL"} {
      error "scan chain from $input ends on an open pin"
    }
    set next [chain_pins_from $net $outputs]
    if {[llength $next] != 1} {
      error "scan chain from $input reaches [llength $next] chain pins from net [$net getName]: [lmap item $next {list [lindex $item 0] [expr {[lindex $item 0] eq "port" ? [lindex $item 1] : [[lindex $item 1] getName]}]}]"
    }
    lassign [lindex $next 0] kind target polarity
    set invert [expr {$invert ^ $polarity}]
    if {$kind eq "port"} {
      if {$target ne $output} {
        error "scan chain from $input ends at $target, not $output"
      }
      return [list $chain $invert]
    }
    set name [$target getName]
    if {[dict exists $seen $name]} {
      error "scan chain from $input loops at $name"
    }
    dict set seen $name 1
    set master [[$target getMaster] getName]
    if {$kind eq "flop"} {
      lappend chain [list $name $master SI $invert]
      set invert [expr {!$invert}]
      set net [[$target findITerm QN] getNet]
    } else {
      lappend chain [list $name $master D $invert]
      set net [[$target findITerm Q] getNet]
    }
  }
}

# Writes every chain in shift order, one cell a line: the chain, its place
# (0 next to the input port), the instance, its cell, the pin that the chain
# enters, and the polarity there against scan_in (1 where inverted). Lockup
# latches are listed in place but hold no bit of their own.
proc write_scan_chains {file chains} {
  set channel [open $file w]
  puts $channel "# scan chains in shift order, from scan_in to scan_out"
  puts $channel [format "# %-6s %-6s %-60s %-24s %-4s %s" chain place instance cell pin inverted]
  set summary {}
  set outputs {}
  foreach {index input output} $chains {
    lappend outputs $output
  }
  foreach {index input output} $chains {
    lassign [trace_scan_chain $input $output $outputs] chain invert
    set place 0
    set bits  0
    foreach cell $chain {
      lassign $cell inst master role polarity
      puts $channel [format "%-8s %-6d %-60s %-24s %-4s %d" $index $place $inst $master $role $polarity]
      incr place
      if {$role eq "SI"} {
        incr bits
      }
    }
    puts $channel [format "%-8s %-6s %-60s %-24s %-4s %d" $index end $output port - $invert]
    lappend summary [list $index $input $output $bits]
  }
  close $channel
  foreach line $summary {
    lassign $line index input output bits
    puts [format "scan chain %s: %s to %s, %d bits" $index $input $output $bits]
  }
  return $summary
}

# Chain index, input port and output port of chains 0 to count - 1.
proc scan_chain_ports {count {input scan_in} {output scan_out}} {
  set ports {}
  for {set index 0} {$index < $count} {incr index} {
    lappend ports $index $input\[$index\] $output\[$index\]
  }
  return $ports
}
