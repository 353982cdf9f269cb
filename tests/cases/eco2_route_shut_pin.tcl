# ----------------------------------------------------------------------------
# eco2_route_shut_pin.tcl : M2 over an unused spare output, route check
# ----------------------------------------------------------------------------
# Sourced after the routed wiring: a net of its own lays M2 across every
# track over the Y bar of the first unused spare inverter, which the route
# stage's pin access check must count as shut.

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set m1     [$tech findLayer M1]
set m2     [$tech findLayer M2]
set tracks [lsort -integer -unique [[$block findTrackGrid $m2] getGridY]]

set victim ""
foreach inst [spare_instances] {
  if {[string match *_inv_* [$inst getName]] && [[$inst findITerm Y] getNet] eq "NULL"} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  error "no unused spare inverter to shut"
}

set net     [odb::dbNet_create $block eco2_test_shut_pin]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
set transform [$victim getTransform]
foreach mpin [[[$victim findITerm Y] getMTerm] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[$box getTechLayer] ne $m1} {
      continue
    }
    set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $transform apply $rect
    set x [expr {([$rect xMin] + [$rect xMax]) / 2}]
    foreach y $tracks {
      if {$y >= [$rect yMin] && $y <= [$rect yMax]} {
        $encoder newPath $m2 ROUTED
        $encoder addPoint [expr {$x - 100}] $y
        $encoder addPoint [expr {$x + 100}] $y
      }
    }
  }
}
$encoder end
puts "test case: M2 of eco2_test_shut_pin across [$victim getName]/Y"
