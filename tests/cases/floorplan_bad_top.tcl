# ----------------------------------------------------------------------------
# floorplan_bad_top.tcl : spoiled top layout for the floorplan check
# ----------------------------------------------------------------------------
# expect FAIL pins
# expect FAIL pin-places
# expect FAIL keep-out
# expect FAIL macros

set block [ord::get_db_block]
set die   [$block getDieArea]

# an observation bit on the north edge, a lane 3 output below the keep-out top
place_pin -pin_name {obs_iq[0]} -layer M5 -location [list 200.0 [microns [$die yMax]]] \
  -force_to_die_boundary
place_pin -pin_name {tx_out3_iq[0]} -layer M6 -location [list [microns [$die xMax]] 25.0] \
  -force_to_die_boundary
place_pin -pin_name {tx_out3_iq[1]} -layer M6 -location [list [microns [$die xMax]] 10.0] \
  -force_to_die_boundary

# a cell in the keep-out, and its M3 obstruction gone
set tap [lindex [instances_of $tap_master] 0]
$tap setPlacementStatus PLACED
$tap setLocation [expr {[$die xMax] - [dbu 10.0]}] [dbu 5.4]
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M3"} {
    odb::dbObstruction_destroy $obstruction
  }
}

# one capture SRAM turned, so its pair no longer faces
foreach inst [instances_of $sram_master] {
  if {[string match *cap_obs1* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setPlacementStatus FIRM
  }
}
