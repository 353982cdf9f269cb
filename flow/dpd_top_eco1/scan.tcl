# ----------------------------------------------------------------------------
# scan.tcl : new flops stitched into the top's chains
# ----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/lib/top_scan.tcl

set stage_dir $eco_dir/scan
file mkdir $stage_dir
load_stage $eco_dir/clock/$design.odb
set block [ord::get_db_block]

set chain_bits {24 25 26 27 28 29 30 31}
set chains {}
set outputs {}
set index 0
foreach bit $chain_bits {
  lappend chains $index "scan_in\[$bit\]" "scan_out\[$bit\]"
  lappend outputs "scan_out\[$bit\]"
  incr index
}

# ============================================================================
# Chains as released
# ============================================================================
proc chain_cells {} {
  set cells [dict create]
  foreach {index input output} $::chains {
    dict set cells $index [lindex [trace_scan_chain $input $output $::outputs] 0]
  }
  return $cells
}

proc tree_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set released [chain_cells]

# ============================================================================
# Insertion
# ============================================================================
# A chain pin: a scan flop's scan input or a lockup latch's data input.
proc is_chain_pin {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  set pin    [[$iterm getMTerm] getName]
  return [expr {([string match SDF* $master] && $pin eq "SI") || ([regexp {^(DLL|DHL)} $master] && $pin eq "D")}]
}

# Whether every load behind a net, through buffers and inverters, is a chain
# pin or a chain output port.
proc only_chain_loads {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_chain_pin $iterm]} {
      continue
    }
    set load [$iterm getInst]
    if {![regexp {^(BUF|HB|INV)} [[$load getMaster] getName]] || ![only_chain_loads [[$load findITerm Y] getNet]]} {
      return 0
    }
  }
  return 1
}

# The chain pin reached from a net through buffers and inverters.
proc chain_pin_behind {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_chain_pin $iterm]} {
      return $iterm
    }
    set load [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$load getMaster] getName]]} {
      set found [chain_pin_behind [[$load findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# The load on a flop's QN net that carries the chain on: its successor's
# scan input, a lockup latch, or a buffer on the way to either. A buffer
# that also drives function logic stays on its net, and the chain is cut
# at the chain pin behind it instead, so that the function loads keep
# their driver.
proc chain_link {inst} {
  set net [[$inst findITerm QN] getNet]
  set links {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load   [$iterm getInst]
    set master [[$load getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {([string match SDF* $master] && $pin eq "SI") || ([regexp {^(DLL|DHL)} $master] && $pin eq "D")} {
      lappend links $iterm
    } elseif {[regexp {^(BUF|HB|INV)} $master] && [llength [chain_pins_from [[$load findITerm Y] getNet] $::outputs]]} {
      set behind [[$load findITerm Y] getNet]
      if {[only_chain_loads $behind]} {
        lappend links $iterm
      } else {
        set pin [chain_pin_behind $behind]
        if {$pin eq ""} {
          error "[$inst getName] carries its chain through [$load getName] to no chain pin"
        }
        lappend links $pin
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $::outputs} {
      error "[$inst getName] drives a chain output port directly"
    }
  }
  if {[llength $links] != 1} {
    error "[$inst getName] carries its chain on [llength $links] loads"
  }
  return [lindex $links 0]
}

# Puts the flops, in order, between a chain cell and the load that carried
# its chain on.
proc insert_after {previous flops} {
  set link [chain_link $previous]
  set source [[$previous findITerm QN] getNet]
  touch_net $source
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      error "[$flop getName] is stitched already"
    }
    $scan_input connect $source
    set source [[$flop findITerm QN] getNet]
    touch_net $source
  }
  touch_net [$link getNet]
  $link disconnect
  $link connect $source
}

# Scan flops whose name starts with the given register name and whose scan
# input is still open.
proc new_flops {prefix} {
  set prefix [database_name $prefix]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [string first $prefix [$inst getName]] == 0
        && [[$inst findITerm SI] getNet] eq "NULL"} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

# Each flag flop follows its lane's reset stage, on the same leaf of clk_lane.
set placed_after {}
foreach lane {0 1 2 3} {
  set reset [find_register u_reset_lane$lane.reset_out_n\$_DFF_P_]
  set flag  [new_flops u_clip_flag$lane.full_held]
  if {[llength $flag] != 1 || [tree_of $reset] ne [tree_of [lindex $flag 0]]} {
    error "flag flop of lane $lane is missing or not on the tree of [$reset getName]"
  }
  insert_after $reset $flag
  lappend placed_after [list [$flag getName] [$reset getName]]
}

# Each lane's counter goes whole into a clk_div2 segment, between two
# neighbouring flops of that tree, in the order that the stitcher gives by
# place. Only the register file's neighbourhood counts: a segment is near
# when the counter costs at most the detour below. Of the near segments the
# one in the chain with the fewest bits wins, then the shortest detour.
#   setting    um
set near_detour 40.0

proc distance {a b} {
  lassign [inst_centre $a] ax ay
  lassign [inst_centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set bits [dict create]
dict for {index cells} $released {
  dict set bits $index [llength [lsearch -all -index 2 $cells SI]]
}
dict incr bits 0 4

foreach lane {0 1 2 3} {
  set counter [order_serpentine [new_flops "u_ahb_regs.u_regs.g_clip\[$lane\].u_count.count"]]
  set tree [tree_of [lindex $counter 0]]
  set best {}
  dict for {index cells} $released {
    for {set at 0} {$at < [llength $cells] - 1} {incr at} {
      lassign [lindex $cells $at] first_name first_master
      lassign [lindex $cells [expr {$at + 1}]] second_name second_master
      if {![string match SDF* $first_master] || ![string match SDF* $second_master]} {
        continue
      }
      if {[regexp {\.meta(\$.*)?$} $first_name]} {
        continue
      }
      set first  [$block findInst $first_name]
      set second [$block findInst $second_name]
      if {[tree_of $first] ne $tree || [tree_of $second] ne $tree} {
        continue
      }
      foreach order [list $counter [lreverse $counter]] {
        set detour [microns [expr {[distance $first [lindex $order 0]] + [distance [lindex $order end] $second] \
          - [distance $first $second]}]]
        if {$detour > $near_detour} {
          continue
        }
        set key [list [dict get $bits $index] $detour]
        if {$best eq "" || [lindex $key 0] < [lindex $best 0] ||
            ([lindex $key 0] == [lindex $best 0] && $detour < [lindex $best 1])} {
          set best [list {*}$key $index $first $order]
        }
      }
    }
  }
  if {$best eq ""} {
    error "no segment of $tree lies within $near_detour um of the counter of lane $lane"
  }
  lassign $best length detour index first order
  insert_after $first $order
  dict incr bits $index [llength $order]
  lappend placed_after [list "g_clip\[$lane\] counter, [llength $order] flops" [$first getName]]
  puts [format "counter of lane %d in chain %d after %s, detour %.1f um" $lane $index [$first getName] $detour]
}

# ============================================================================
# Checks
# ============================================================================
# Every new flop is stitched, no two neighbours in a chain sit on different
# trees without a lockup latch between them, every lockup latch takes the
# clock of the register before it, and no chain ends on a synchroniser's
# first stage.
set loose [new_flops ""]
if {[llength $loose]} {
  error "[llength $loose] scan flops are not stitched, such as [[lindex $loose 0] getName]"
}

set summary [write_scan_chains $stage_dir/$design.scan_chains.tsv $chains]
set stitched [chain_cells]
set faults {}
dict for {index cells} $stitched {
  set previous ""
  foreach cell $cells {
    lassign $cell name master
    set inst [$block findInst $name]
    if {[regexp {^(DLL|DHL)} $master]} {
      if {$previous ne "" && [[$inst findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
        lappend faults "lockup $name is not clocked like [$previous getName]"
      }
      set previous ""
      continue
    }
    if {$previous ne "" && [tree_of $previous] ne [tree_of $inst]} {
      lappend faults "chain $index passes from [$previous getName] to $name without a lockup latch"
    }
    set previous $inst
  }
  set last [lindex $cells end 0]
  if {[regexp {\.meta(\$.*)?$} $last]} {
    lappend faults "chain $index ends on the synchroniser stage $last"
  }
  set before [llength [lsearch -all -index 2 [dict get $released $index] SI]]
  set after  [llength [lsearch -all -index 2 $cells SI]]
  puts [format "chain %d: %d bits as released, %d now" $index $before $after]
}

set channel [open $stage_dir/scan_insertions.txt w]
puts $channel "# inserted\tafter"
foreach entry $placed_after {
  puts $channel [join $entry \t]
}
puts $channel "faults: [expr {[llength $faults] ? [join $faults {; }] : {none}}]"
close $channel
if {[llength $faults]} {
  error "scan chains: [join $faults {; }]"
}

clear_touched_wiring
save_stage $stage_dir $design
