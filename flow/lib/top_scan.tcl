# ----------------------------------------------------------------------------
# top_scan.tcl : the top's own chains, in order of place
# ----------------------------------------------------------------------------

# ============================================================================
# Order
# ============================================================================
# A synchroniser's first stage is its register meta, and the register q
# beside it is its second stage.
proc second_stage_of {name insts} {
  if {![regexp {^(.*)\.meta(\$.*)?$} $name -> stem]} {
    return ""
  }
  foreach inst $insts {
    if {[regexp "^[string map {. \\. $ \\$} $stem]\\.q(\\$|\$)" [$inst getName]]} {
      return $inst
    }
  }
  error "no second stage beside $name"
}

# Flops of one clock tree in serpentine order, where a synchroniser's first
# stage is followed at once by its second, so that its output reaches the
# second stage only. Returns units of one or two flops.
proc order_units {insts} {
  set pairs {}
  set seconds {}
  foreach inst $insts {
    set second [second_stage_of [$inst getName] $insts]
    if {$second ne ""} {
      dict set pairs [$inst getName] $second
      lappend seconds [$second getName]
    }
  }
  set units {}
  foreach inst [order_serpentine $insts] {
    if {[$inst getName] in $seconds} {
      continue
    }
    set unit [list $inst]
    if {[dict exists $pairs [$inst getName]]} {
      lappend unit [dict get $pairs [$inst getName]]
    }
    lappend units $unit
  }
  return $units
}

# Cuts units into count chains whose lengths differ by as little as the
# units allow. A chain never ends inside a unit, so never on a first stage.
proc cut_chains {units count} {
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set chains {}
  set chain  {}
  set done   0
  foreach unit $units {
    set goal [expr {round(double($total) * ([llength $chains] + 1) / $count)}]
    if {[llength $chain] && $done + [llength $unit] > $goal && [llength $chains] < $count - 1} {
      lappend chains $chain
      set chain {}
    }
    lappend chain {*}$unit
    incr done [llength $unit]
  }
  lappend chains $chain
  return $chains
}

# A chain runs the other way when its far end lies nearer its scan input,
# so that the port's wire to the first flop stays short. Units keep their
# order inside, so a synchroniser's second stage still follows its first.
proc head_near_port {chain input} {
  lassign [port_location [[ord::get_db_block] findBTerm $input]] port_x port_y
  set units {}
  for {set index 0} {$index < [llength $chain]} {incr index} {
    set inst [lindex $chain $index]
    set next [lindex $chain [expr {$index + 1}]]
    if {$next ne "" && ![catch {second_stage_of [$inst getName] [list $next]} partner] &&
        $partner eq $next} {
      lappend units [list $inst $next]
      incr index
    } else {
      lappend units [list $inst]
    }
  }
  set distance {}
  foreach end [list [lindex $chain 0] [lindex $chain end]] {
    lassign [inst_centre $end] x y
    lappend distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
  }
  if {[lindex $distance 1] >= [lindex $distance 0]} {
    return $chain
  }
  set reversed {}
  foreach unit [lreverse $units] {
    lappend reversed {*}$unit
  }
  return $reversed
}

# ============================================================================
# Chains
# ============================================================================
# The trees (clock nets before the tree is built) are taken in the order
# given, so that a chain passes from one tree to the next at most a few
# times, each time through a lockup latch. Returns the chains as a list of
# index, input port and output port, as the chain file takes them.
proc stitch_top_chains {inputs outputs tree_order buffer_master latch_master} {
  set domains [scan_domains]
  set nets {}
  foreach net $tree_order {
    if {[dict exists $domains $net]} {
      lappend nets $net
    }
  }
  foreach net [lsort [dict keys $domains]] {
    if {$net ni $nets} {
      lappend nets $net
    }
  }

  set units {}
  foreach net $nets {
    set flops [dict get $domains $net]
    if {![llength $flops]} {
      continue
    }
    puts [format "scan tree %-36s %6d flops" $net [llength $flops]]
    lappend units {*}[order_units $flops]
  }

  set listed {}
  set index 0
  foreach chain [cut_chains $units [llength $inputs]] input $inputs output $outputs {
    set flops [head_near_port $chain $input]
    set segments {}
    set segment  {}
    set clock    ""
    foreach flop $flops {
      set net [[[$flop findITerm CLK] getNet] getName]
      if {$net ne $clock && [llength $segment]} {
        lappend segments [list $clock $segment]
        set segment {}
      }
      set clock $net
      lappend segment $flop
    }
    lappend segments [list $clock $segment]
    set name scan_top[lindex [regexp -inline {\d+} $input] 0]
    link_chain $name $input $output $segments $buffer_master $latch_master
    puts [format "%s: %s to %s, %d flops, %d lockup latches" $name $input $output \
      [llength $flops] [expr {[llength $segments] - 1}]]
    lappend listed $index $input $output
    incr index
  }
  puts "removed [remove_idle_ties] idle tie cells"
  return $listed
}

# ============================================================================
# Lockup latch clocks
# ============================================================================
# A lockup latch was stitched onto its launching tree's root net, which
# opens it a whole tree ahead of the register that feeds it, so that the
# shift path borrows time. Once the trees stand, each latch takes the clock
# net of the register on its D input. Returns the count moved.
proc clock_lockups_from_launch {pattern} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set driver [[[$inst findITerm D] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "lockup latch [$inst getName] has no driver"
    }
    set launch_clock [[$driver getInst] findITerm CLK]
    if {$launch_clock eq "NULL"} {
      error "lockup latch [$inst getName] is driven by [[$driver getInst] getName], no register"
    }
    set latch_clock [$inst findITerm CLK]
    if {[$latch_clock getNet] ne [$launch_clock getNet]} {
      $latch_clock disconnect
      $latch_clock connect [$launch_clock getNet]
      incr moved
    }
  }
  return $moved
}
