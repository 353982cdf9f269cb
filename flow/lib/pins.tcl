# ----------------------------------------------------------------------------
# pins.tcl : port lists and pin rows along the die edges
# ----------------------------------------------------------------------------

# Bits of a bus, most significant first, or the port itself when scalar.
proc port_bits {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    set bterm_name [$bterm getName]
    if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]\$" $bterm_name -> index]} {
      lappend bits [list $index $bterm_name]
    }
  }
  if {$bits eq ""} {
    error "no port $name"
  }
  set ordered {}
  foreach bit [lsort -integer -decreasing -index 0 $bits] {
    lappend ordered [lindex $bit 1]
  }
  return $ordered
}

proc expand_ports {names} {
  set bits {}
  foreach name $names {
    set bits [concat $bits [port_bits $name]]
  }
  return $bits
}

# Places pins one pitch apart along an edge, from start towards the given
# direction (+1 up or east, -1 down or west). Returns the next free place.
proc place_pin_run {ports edge layer start pitch {direction 1}} {
  set die    [[ord::get_db_block] getDieArea]
  set width  [microns [$die dx]]
  set height [microns [$die dy]]
  set place  $start
  foreach port $ports {
    switch $edge {
      west  { set location [list 0.0 $place] }
      east  { set location [list $width $place] }
      south { set location [list $place 0.0] }
      north { set location [list $place $height] }
      default { error "unknown edge $edge" }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set place [expr {$place + $direction * $pitch}]
  }
  return $place
}

# Centres a run of pins on a point of an edge.
proc place_pin_group {ports edge layer centre pitch} {
  set start [expr {$centre - ([llength $ports] - 1) * $pitch / 2.0}]
  return [place_pin_run $ports $edge $layer $start $pitch]
}

# Every port must have a pin before the grid and placement see the design.
proc check_pins_placed {} {
  set loose {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set placed 0
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ne "NONE"} {
        set placed 1
      }
    }
    if {!$placed} {
      lappend loose [$bterm getName]
    }
  }
  if {$loose ne ""} {
    error "ports without a pin: [lrange $loose 0 9] ([llength $loose] in all)"
  }
}
