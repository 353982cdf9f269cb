# ----------------------------------------------------------------------------
# import.tcl : ECO 1 logic brought into the released top
# ----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/setup.tcl

set cones     [env_or ECO_CONES $eco_dir/cones/cones.tsv]
set stage_dir $eco_dir/import
file mkdir $stage_dir
load_stage $released_dir/$design.odb
set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Fillers
# ============================================================================
set before [llength [$block getInsts]]
remove_fillers
puts "removed [expr {$before - [llength [$block getInsts]]}] fillers and decaps"

# ============================================================================
# Cones of the patched netlist
# ============================================================================
set flops   {}
set changed {}
set gates   {}
set leaves  [dict create]
set channel [open $cones r]
while {[gets $channel line] >= 0} {
  if {[string match #* $line]} {
    continue
  }
  set fields [split $line \t]
  switch [lindex $fields 0] {
    flop    { lappend flops [lrange $fields 1 end] }
    changed { lappend changed [lrange $fields 1 end] }
    gate    { lappend gates [lrange $fields 1 end] }
    leaf    { dict set leaves [lindex $fields 1] [lrange $fields 2 end] }
  }
}
close $channel
puts "cones: [llength $flops] new flops, [llength $changed] changed registers, [llength $gates] gates, [dict size $leaves] leaves"

# ============================================================================
# New flops
# ============================================================================
# The patched netlist's DFFHQN flops become scan flops, whose QN has the
# same polarity. Each one keeps the name that synthesis gave it.
set scan_flop  SDFHx1_ASAP7_75t_R
set net_of     [dict create]
set new_cells  {}
foreach flop $flops {
  lassign $flop name master d_net qn_net peer
  set inst [odb::dbInst_create $block [$db findMaster $scan_flop] [database_name $name]]
  if {$inst eq "NULL"} {
    error "flop $name could not be made"
  }
  set output [odb::dbNet_create $block [new_name $qn_net]]
  [$inst findITerm QN] connect $output
  dict set net_of $qn_net $output
  lappend new_cells $inst
}

# ============================================================================
# Leaves
# ============================================================================
# A port input takes the output of its port buffer. A lane output is tapped
# on its buffer chain to the port, at the first net of the lane's polarity
# that lies wholly east of the root channel, so that the new wires keep
# clear of the clock root and trunks there.
proc load_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_west {net} {
  set west 1e12
  foreach iterm [$net getITerms] {
    set west [expr {min($west, [[$iterm getBBox] xMin])}]
  }
  return $west
}

proc lane_output_tap {iterm channel_east} {
  set net    [$iterm getNet]
  set invert 0
  set chain  {}
  while {[llength [$net getBTerms]] == 0} {
    lappend chain [list $net $invert]
    set loads [load_iterms $net]
    if {[llength $loads] != 1} {
      error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]: net [$net getName] has [llength $loads] loads on its way to the port"
    }
    set inst   [[lindex $loads 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      set invert [expr {!$invert}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      error "[$inst getName] ($master) stands between a lane output and its port"
    }
    set net [[$inst findITerm Y] getNet]
  }
  foreach entry $chain {
    lassign $entry candidate inverted
    if {!$inverted && [net_west $candidate] > $channel_east} {
      return $candidate
    }
  }
  error "no net of the chain from [[$iterm getInst] getName]/[[$iterm getMTerm] getName] lies east of the root channel"
}

proc port_signal {port_name} {
  set port [[ord::get_db_block] findBTerm $port_name]
  if {$port eq "NULL"} {
    error "no port $port_name"
  }
  set net [$port getNet]
  set loads [load_iterms $net]
  if {[$port getIoType] eq "INPUT" && [llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

set lane_east 0
foreach lane [instances_of $lane_master] {
  set lane_east [expr {max($lane_east, [[$lane getBBox] xMax])}]
}
set channel_east [expr {$lane_east + [dbu $plan(root_channel)]}]

set taps {}
dict for {net leaf} $leaves {
  lassign $leaf kind owner pin
  switch $kind {
    register {
      if {[dict exists $net_of $net]} {
        continue
      }
      set iterm [[find_register $owner] findITerm $pin]
      set target [$iterm getNet]
      if {$target eq "NULL"} {
        set target [odb::dbNet_create $block [new_name $net]]
        $iterm connect $target
      }
    }
    port {
      set target [port_signal $owner]
    }
    macro {
      set inst [$block findInst $owner]
      set iterm [$inst findITerm $pin]
      if {[is_block $inst] && [[$inst getMaster] getName] eq $lane_master} {
        set target [lane_output_tap $iterm $channel_east]
        lappend taps [list $owner/$pin [$target getName]]
      } else {
        set target [$iterm getNet]
      }
    }
  }
  dict set net_of $net $target
  touch_net $target
}
set tap_channel [open $stage_dir/lane_taps.txt w]
puts $tap_channel "# lane output\ttapped net"
foreach tap [lsort -index 0 -dictionary $taps] {
  puts $tap_channel [join $tap \t]
}
close $tap_channel
puts "[llength $taps] lane outputs tapped east of x = [microns $channel_east] um"

# ============================================================================
# Gates
# ============================================================================
proc cone_net {name} {
  if {![dict exists $::net_of $name]} {
    dict set ::net_of $name [odb::dbNet_create [ord::get_db_block] [new_name $name]]
  }
  return [dict get $::net_of $name]
}

foreach gate $gates {
  set connections [lassign $gate name master]
  set inst [odb::dbInst_create $block [$db findMaster $master] [new_name $name]]
  if {$inst eq "NULL"} {
    error "gate $name ($master) could not be made"
  }
  foreach connection $connections {
    lassign [split $connection =] pin net
    [$inst findITerm $pin] connect [cone_net $net]
  }
  lappend new_cells $inst
}

foreach flop $flops {
  lassign $flop name master d_net
  [[find_register $name] findITerm D] connect [cone_net $d_net]
}

# ============================================================================
# Changed registers
# ============================================================================
# Each changed register takes its new cone, and the old cone is swept back
# from its D net as far as its gates drive nothing else.
proc has_loads {net} {
  return [expr {[llength [load_iterms $net]] > 0 || [llength [$net getBTerms]] > 0}]
}

proc sweep_from {nets} {
  set block   [ord::get_db_block]
  set removed {}
  set nets    [lmap net $nets {$net getName}]
  while {[llength $nets]} {
    set nets [lassign $nets name]
    set net  [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[has_loads $net]} {
      touch_net $net
      continue
    }
    set inputs {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_block $inst] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} {
        error "sweep reached [$inst getName], which is no logic gate"
      }
      set dead 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [has_loads [$output getNet]]} {
          set dead 0
        }
      }
      if {!$dead} {
        touch_net $net
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs [[$input getNet] getName]
        }
      }
      lappend removed [list [$inst getName] [[$inst getMaster] getName]]
      odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    lappend nets {*}[lsort -unique $inputs]
  }
  return $removed
}

set old_nets {}
foreach register $changed {
  lassign $register name d_net
  set d_pin [[find_register $name] findITerm D]
  lappend old_nets [$d_pin getNet]
  $d_pin disconnect
  $d_pin connect [cone_net $d_net]
}
set swept [sweep_from $old_nets]
puts "[llength $changed] registers take their new cones, [llength $swept] gates of the old cones swept"

# Every new net is touched too, so its parasitics come from the estimate.
dict for {name net} $net_of {
  touch_net $net
}

# ============================================================================
# First positions
# ============================================================================
# Each flag flop stands beside the reset stage of its lane, which shares its
# tree and its chain. The other cells start at the mean of their placed
# neighbours, the register file's middle where they have none, and are then
# spread by the force model. Legal places come in the next stage.
set anchors {
  u_clip_flag0.* u_reset_lane0.reset_out_n*
  u_clip_flag1.* u_reset_lane1.reset_out_n*
  u_clip_flag2.* u_reset_lane2.reset_out_n*
  u_clip_flag3.* u_reset_lane3.reset_out_n*
}

proc register_file_centre {} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_ahb_regs.u_regs.* [$inst getName]]} {
      lassign [inst_centre $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
}

set positions [dict create]
set movable   {}
set centre    [register_file_centre]
foreach inst $new_cells {
  set anchor ""
  foreach {pattern base} $anchors {
    if {[string match $pattern [$inst getName]]} {
      foreach candidate [$block getInsts] {
        if {[string match $base [$candidate getName]]} {
          set anchor $candidate
        }
      }
    }
  }
  if {$anchor ne ""} {
    dict set positions [$inst getName] [inst_centre $anchor]
  } else {
    dict set positions [$inst getName] $centre
    lappend movable $inst
  }
}
set positions [spread_cells $movable $positions]
put_cells $positions

# ============================================================================
# Scan enable
# ============================================================================
# Each new flop takes the leaf of the scan_en tree whose buffer stands
# nearest, up to the largest count of scan enables that a leaf of the
# release drives. Its scan input is stitched later.
proc enable_loads {net} {
  set count 0
  foreach iterm [load_iterms $net] {
    if {[[$iterm getMTerm] getName] eq "SE"} {
      incr count
    }
  }
  return $count
}

proc scan_enable_leaves {port} {
  set leaves {}
  set queue [list [list [[[ord::get_db_block] findBTerm $port] getNet] 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    set drives_enable 0
    foreach iterm [load_iterms $net] {
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[string match INV* $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
      } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SE"} {
        set drives_enable 1
      }
    }
    if {$drives_enable && !$inverted && [$net getFirstOutput] ne "NULL"} {
      lappend leaves $net
    }
  }
  return $leaves
}

set enable_leaves [scan_enable_leaves scan_en]
set enable_count  [dict create]
set enable_limit  0
foreach net $enable_leaves {
  dict set enable_count [$net getName] [enable_loads $net]
  set enable_limit [expr {max($enable_limit, [enable_loads $net])}]
}
puts "scan_en tree: [llength $enable_leaves] leaf nets, at most $enable_limit scan enables a leaf"
foreach inst $new_cells {
  if {[[$inst getMaster] getName] ne $scan_flop} {
    continue
  }
  lassign [inst_centre $inst] x y
  set best ""
  set nearest 1e12
  foreach net $enable_leaves {
    if {[dict get $enable_count [$net getName]] >= $enable_limit} {
      continue
    }
    lassign [iterm_centre [$net getFirstOutput]] leaf_x leaf_y
    set distance [expr {abs([dbu $leaf_x] - $x) + abs([dbu $leaf_y] - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best $net
    }
  }
  if {$best eq ""} {
    error "no leaf of the scan_en tree has room for [$inst getName]"
  }
  [$inst findITerm SE] connect $best
  dict incr enable_count [$best getName]
  touch_net $best
}

# ============================================================================
# Supplies, wiring and hand-off
# ============================================================================
global_connect
clear_touched_wiring

set channel [open $stage_dir/swept_cells.txt w]
puts $channel "# instance\tcell"
foreach cell $swept {
  puts $channel [join $cell \t]
}
close $channel
save_stage $stage_dir $design
