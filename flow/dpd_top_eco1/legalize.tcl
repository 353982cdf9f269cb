# ----------------------------------------------------------------------------
# legalize.tcl : legal places for the ECO's cells, released cells held
# ----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/setup.tcl

set stage_dir $eco_dir/legalize
file mkdir $stage_dir
load_stage $eco_dir/import/$design.odb
set block [ord::get_db_block]
set added [read_added_cells $eco_dir/import/$design.cells_added.txt]
if {[dict size $added] == 0} {
  error "no added cells are listed beside the imported layout"
}

# ============================================================================
# Released cells locked
# ============================================================================
set held [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $added [$inst getName]]} {
    continue
  }
  dict set held [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation] [$inst getOrient]]
  $inst setPlacementStatus LOCKED
}
puts "[dict size $held] released cells locked, [dict size $added] cells to place"

# ============================================================================
# Legalization
# ============================================================================
detailed_placement

# ============================================================================
# Pin access
# ============================================================================
source $eco_scripts/access.tcl
access_prepare
seat_cells [dict keys $added] $stage_dir/pin_access.rpt

set moved {}
dict for {name state} $held {
  lassign $state status x y orient
  set inst [$block findInst $name]
  $inst setPlacementStatus $status
  lassign [$inst getLocation] now_x now_y
  if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
    lappend moved [list $name $x $y $now_x $now_y]
  }
}
check_placement

# ============================================================================
# Checks
# ============================================================================
set intruders [keepout_intruders [dict keys $added]]

set channel [open $stage_dir/cells_moved.rpt w]
puts $channel "released cells moved by legalization: [llength $moved]"
foreach entry $moved {
  puts $channel [join $entry \t]
}
puts $channel "new cells in the south-east keep-out: [llength $intruders]"
foreach name $intruders {
  puts $channel $name
}
close $channel
puts [exec cat $stage_dir/cells_moved.rpt]
if {[llength $moved] || [llength $intruders]} {
  error "legalization moved [llength $moved] released cells and left [llength $intruders] cells in the keep-out"
}
save_stage $stage_dir $design
