# ----------------------------------------------------------------------------
# handoff_liberty.tcl : a block's Liberty as the timer reads it
# ----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/handoff_timer.tcl

set design  [setting HANDOFF_DESIGN]
set corners [setting HANDOFF_CORNERS]

define_corners {*}$corners
foreach corner $corners {
  set library [lindex [corner_files HANDOFF_LIB $corner] 0]
  set known   [lmap cell [get_lib_cells -quiet */$design] {get_full_name $cell}]
  read_liberty -corner $corner $library
  set cells   [lmap cell [get_lib_cells -quiet */$design] {
    expr {[get_full_name $cell] in $known ? [continue] : $cell}
  }]
  if {[llength $cells] != 1} {
    error "$library defines [llength $cells] new cells named $design"
  }
  set cell [lindex $cells 0]
  emit library $corner [get_full_name $cell]
  foreach pin [get_lib_pins -of_objects $cell] {
    if {![$pin is_bus]} {
      emit port $corner [get_name $pin] [get_property $pin direction]
    }
  }
  # A clock tree arc has no related pin.
  foreach arc [$cell timing_arc_sets] {
    set source [$arc from]
    set source [expr {$source eq "NULL" ? "-" : [get_name $source]}]
    emit arc $corner $source [get_name [$arc to]] [string map {" " _} [$arc role]]
  }
}
emit end
