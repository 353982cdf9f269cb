# ----------------------------------------------------------------------------
# apply.tcl : ECO 2 connections on the release 1.3 layout
# ----------------------------------------------------------------------------

source $::env(ECO_SETUP)

set start   $::env(ECO_START)
set changes $::env(ECO_CHANGES)
set output  $::env(ECO_OUTPUT)

# The start is the DEF whose checksum the stage has just compared.
if {$design eq "dpd_top"} {
  read_physical [list $lane_lef]
} else {
  read_physical
}
read_def $start.def
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

# ============================================================================
# Change list
# ============================================================================
set channel [open $changes r]
set rows {}
while {[gets $channel line] >= 0} {
  if {[string match #* $line] || [string match instance\t* $line] || $line eq ""} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 6} {
    error "change list line '$line' does not hold six fields"
  }
  lappend rows $fields
}
close $channel
if {![llength $rows]} {
  error "change list $changes holds no rows"
}

# ============================================================================
# Connections
# ============================================================================
# Each row must find its pin on the net that the list names, so that a
# start other than the one the list was made from stops here.
set changed_nets  [dict create]
set changed_cells [dict create]
foreach row $rows {
  lassign $row name master function pin old_name new_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "cell $name is not in the start"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "cell $name is [[$inst getMaster] getName], not $master"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "cell $name has no pin $pin"
  }
  set net [$iterm getNet]
  set current [expr {$net eq "NULL" ? "-" : [$net getName]}]
  if {$current ne $old_name} {
    error "pin $name/$pin is on $current, not on $old_name"
  }
  set new_net [$block findNet $new_name]
  if {$new_net eq "NULL"} {
    set new_net [odb::dbNet_create $block $new_name]
    $new_net setSigType SIGNAL
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$net ne "NULL"} {
    $iterm disconnect
    dict set changed_nets $old_name 1
  }
  $iterm connect $new_net
  $inst setDoNotTouch $kept
  dict set changed_nets $new_name 1
  dict set changed_cells $name 1
}

# ============================================================================
# Checks
# ============================================================================
# Every changed net has one driver, every new net a load, and the cells
# are those of the start. An old net may be left with its driver alone,
# such as an inverter whose output the change no longer reads.
if {[llength [$block getInsts]] != $cells_before} {
  error "the cell count changed from $cells_before to [llength [$block getInsts]]"
}
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  incr drivers [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]}}]]
  incr loads [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : [continue]}}]]
  if {$drivers != 1 || ($loads < 1 && [string match eco2_* $name])} {
    error "net $name has $drivers drivers and $loads loads after the change"
  }
  if {$loads < 1} {
    puts "net $name is left without a load"
  }
}
puts "applied [llength $rows] connections: [dict size $changed_cells] cells, [dict size $changed_nets] nets changed"

# ============================================================================
# Output
# ============================================================================
file mkdir [file dirname $output]
write_db  $output.odb
write_def $output.def
foreach {suffix names} [list nets [dict keys $changed_nets] cells [dict keys $changed_cells]] {
  set channel [open $output.$suffix w]
  puts $channel [join [lsort $names] \n]
  close $channel
}
