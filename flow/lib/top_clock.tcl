# ----------------------------------------------------------------------------
# top_clock.tcl : clock root, lane branches and arrival tuning
# ----------------------------------------------------------------------------

# ============================================================================
# Cells and nets
# ============================================================================
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set net [[[find_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$inst_name/$pin has no net"
  }
  return $net
}

proc new_buffer {master name x y input output} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "no cell $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  put_cell $inst $x $y
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc net_named {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc put_cell {inst x y} {
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}

proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ============================================================================
# Root
# ============================================================================
# Moves the named cells to one point; detailed placement spreads them.
proc move_cells_to {patterns x y} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        put_cell $inst $x $y
        incr moved
        break
      }
    }
  }
  return $moved
}

# ============================================================================
# Macro clock pins
# ============================================================================
# Takes the clock pins of every instance of the master off their nets and
# returns {instance net} pairs, so that the tree builder leaves them out.
proc detach_clock_pins {master pin} {
  set detached {}
  foreach inst [instances_of $master] {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend detached [list $inst [$net getName]]
      $iterm disconnect
    }
  }
  return $detached
}

# Nets of the tree under a root net that drive register clock pins, with
# the clock upright (an even count of inverters).
proc leaf_nets {root} {
  set leaves {}
  set queue [list [list $root 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      } elseif {![is_block $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        set leaf 1
      }
    }
    if {$leaf && !$inverted} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Gives each detached pin a buffer of its own beside the nearest leaf of the
# tree that its clock had, fed from the net that feeds that leaf, so it is
# clocked like the registers around it. On the leaf itself the macro's pin
# load would slow the edge at the leaf's registers.
proc attach_clock_pins {detached pin master} {
  set block [ord::get_db_block]
  foreach entry $detached {
    lassign $entry inst net_name
    set root [$block findNet $net_name]
    set iterm [$inst findITerm $pin]
    lassign [iterm_centre $iterm] x y
    set best ""
    set nearest 1e9
    foreach leaf [leaf_nets $root] {
      set driver [$leaf getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [iterm_centre $driver] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set best $leaf
      }
    }
    if {$best eq ""} {
      error "no leaf of $net_name for [$inst getName]"
    }
    set name  [unique_name macro_clock_]
    set net   [net_named ${name}_out]
    set input [[[[$best getFirstOutput] getInst] findITerm A] getNet]
    new_buffer $master $name $x $y $input $net
    $iterm connect $net
    puts [format "%-36s on %-28s %6.1f um away" [$inst getName]/$pin [$best getName] $nearest]
  }
}

# Brings a macro's clock pin ahead of its domain's registers by the lead
# given: while it comes later than that, its buffer takes its input from
# the net one tree level up. If it is still late at the head of the tree,
# the buffer moves halfway towards its feed and takes a stronger cell, so
# that the long wire is split. The registers' mean comes from the caller's
# measure, a command that takes the clock.
proc macro_clock_arrival {pin clock} {
  detailed_placement
  estimate_parasitics -placement
  return [pin_arrival $pin $clock $::corner]
}

proc macro_clock_buffer {inst pin} {
  set buffer [[[$inst findITerm $pin] getNet] getFirstOutput]
  if {$buffer eq "NULL"} {
    error "[$inst getName]/$pin has no driver"
  }
  return [$buffer getInst]
}

proc climb_macro_clock {inst pin clock lead register_measure far_master} {
  set pin_name [$inst getName]/$pin
  set input [[macro_clock_buffer $inst $pin] findITerm A]
  set climbed 0
  while {[macro_clock_arrival $pin_name $clock] - [uplevel #0 [list {*}$register_measure $clock]] > -$lead} {
    set upper [[$input getNet] getFirstOutput]
    if {$upper eq "NULL" || ![string match clkbuf_* [[$upper getInst] getName]]} {
      set feed [[$input getNet] getFirstOutput]
      lassign [iterm_centre $feed] feed_x feed_y
      lassign [iterm_centre [$inst findITerm $pin]] pin_x pin_y
      put_cell [$input getInst] [expr {($feed_x + $pin_x) / 2}] [expr {($feed_y + $pin_y) / 2}]
      [$input getInst] swapMaster [[ord::get_db] findMaster $far_master]
      puts [format "%-36s buffer moved halfway to its feed" $pin_name]
      break
    }
    set parent [[[$upper getInst] findITerm A] getNet]
    $input disconnect
    $input connect $parent
    incr climbed
  }
  puts [format "%-36s fed %d levels further up" $pin_name $climbed]
}

# Delay stages ahead of the macro's clock buffer, up to the target.
proc tune_macro_clock {inst pin clock target delay_master} {
  set pin_name [$inst getName]/$pin
  set input [[macro_clock_buffer $inst $pin] findITerm A]
  tune_arrival $pin_name [list macro_clock_arrival $pin_name $clock] \
    [list insert_delay_before $input $delay_master macro_clock_delay] $target
}

# ============================================================================
# Lane branches
# ============================================================================
# The gate's net is split in two: a head buffer for the top's own sinks,
# whose net the tree builder takes, and an H-tree to the lanes' clock pins,
# a root buffer and two taps, each tap midway between two lane pins. Returns
# the nets of the top's sinks and of the trunk.
proc build_lane_branch {label gate_net lanes lane_pin root taps tap_x root_master tap_master} {
  lassign $root root_x root_y
  set top_net   [net_named ${label}_top]
  set trunk_net [net_named ${label}_trunk]

  set lane_pins {}
  foreach lane $lanes {
    set iterm [$lane findITerm $lane_pin]
    if {[$iterm getNet] ne $gate_net} {
      error "[$lane getName]/$lane_pin is not on [$gate_net getName]"
    }
    lappend lane_pins $iterm
    $iterm disconnect
  }
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $top_net
    }
  }
  new_buffer $root_master ${label}_top_head   $root_x $root_y $gate_net $top_net
  new_buffer $root_master ${label}_trunk_root $root_x $root_y $gate_net $trunk_net

  set index 0
  foreach iterm $lane_pins {
    set tap [expr {$index / 2}]
    set tap_net [net_named ${label}_pins$tap]
    if {$index % 2 == 0} {
      new_buffer $tap_master ${label}_tap$tap $tap_x [lindex $taps $tap] $trunk_net $tap_net
    }
    $iterm connect $tap_net
    incr index
  }
  return [list $top_net $trunk_net]
}

# ============================================================================
# Port clocks
# ============================================================================
# A clock port far from its loads gets buffers along the way, one every
# step from the pin on, so the long wire from the edge keeps its slew.
proc buffer_port_clock {port_name master step prefix} {
  set block [ord::get_db_block]
  set port  [$block findBTerm $port_name]
  set net   [$port getNet]
  set box   [$port getBBox]
  set port_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set port_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set added 0
  foreach iterm [$net getITerms] {
    lassign [iterm_centre $iterm] x y
    set length [expr {abs($x - $port_x) + abs($y - $port_y)}]
    set stages [expr {int(ceil($length / $step))}]
    if {$length < $step} {
      continue
    }
    $iterm disconnect
    set input $net
    for {set stage 0} {$stage < $stages} {incr stage} {
      set share [expr {double($stage) / $stages}]
      set name  [unique_name ${prefix}_]
      set output [net_named ${name}_out]
      new_buffer $master $name [expr {$port_x + $share * ($x - $port_x)}] \
        [expr {$port_y + $share * ($y - $port_y)}] $input $output
      set input $output
      incr added
    }
    $iterm connect $input
  }
  return $added
}

# ============================================================================
# Delay
# ============================================================================
# Puts a run of buffers right after a net's driver; every load of the net
# then hangs behind the run. Returns the net at the end of the run.
proc insert_delay_after {net master prefix count} {
  set driver [$net getFirstOutput]
  lassign [iterm_centre $driver] x y
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      $iterm disconnect
    }
  }
  set input $net
  for {set stage 0} {$stage < $count} {incr stage} {
    set name [unique_name ${prefix}_]
    set output [net_named ${name}_out]
    new_buffer $master $name $x $y $input $output
    set input $output
  }
  foreach iterm $loads {
    $iterm connect $input
  }
  return $input
}

# Puts a run of buffers right before one load pin.
proc insert_delay_before {iterm master prefix count} {
  lassign [iterm_centre $iterm] x y
  set input [$iterm getNet]
  $iterm disconnect
  for {set stage 0} {$stage < $count} {incr stage} {
    set name [unique_name ${prefix}_]
    set output [net_named ${name}_out]
    new_buffer $master $name $x $y $input $output
    set input $output
  }
  $iterm connect $input
}

proc unique_name {stem} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst ${stem}$index] ne "NULL"} {
    incr index
  }
  return ${stem}$index
}

# Adds delay stages through the command given (which takes a count) until
# the measure (a command giving ps) is within one stage below the target.
# One stage first tells what a stage gives, and each round after it counts
# from the stages it has just added. A round adds at most three quarters of
# what the gap seems to need, since a stage in a long run gives more than
# the first one did. Returns the stages added.
#
# No round passes the target, and the first stage needs a gap of a whole
# stage (the delay master gives 20 to 29 ps), because rounding to the
# nearest stage left the top's registers 10 ps past the lanes' and the top's
# clk_lane insertion 3.4 ps short of its limit.
set tune_first_gap 25.0

proc tune_arrival {what measure insert target {most 60}} {
  set before [uplevel #0 $measure]
  set now    $before
  set added  0
  set stage  0.0
  if {$target - $before >= $::tune_first_gap} {
    uplevel #0 [list {*}$insert 1]
    set added 1
    set now   [uplevel #0 $measure]
    set stage [expr {max(5.0, $now - $before)}]
    for {set round 0} {$round < 8} {incr round} {
      set count [expr {min($most - $added, int(floor(($target - $now) / $stage)))}]
      if {$count > 2} {
        set count [expr {int(0.75 * $count)}]
      }
      if {$count <= 0} {
        break
      }
      uplevel #0 [list {*}$insert $count]
      incr added $count
      set next  [uplevel #0 $measure]
      set stage [expr {max(5.0, ($next - $now) / $count)}]
      set now   $next
    }
  }
  puts [format "tune %-20s %7.1f -> %7.1f ps (target %5.1f), %2d stages of %5.1f ps" \
    $what $before $now $target $added $stage]
  return $added
}
