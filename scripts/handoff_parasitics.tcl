# ----------------------------------------------------------------------------
# handoff_parasitics.tcl : netlist, SPEF and resolved constraints in the timer
# ----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/handoff_timer.tcl

set design [setting HANDOFF_DESIGN]
set corner [setting HANDOFF_CORNER]

read_corner_libraries $corner
load_netlist $design
foreach port [get_ports *] {
  emit port [get_full_name $port] [get_property $port direction]
}

# The constraints come first, so that the port loads are in place when the
# parasitics are read.
emit constraints begin
read_sdc [input_file HANDOFF_SDC]
emit constraints end
read_spef [input_file HANDOFF_SPEF]

# A driver whose net has no load is left out of the SPEF, as it is of the
# sign-off's extraction, and is only counted.
sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> bare] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "unparsed parasitic annotation: $text"
}
set listed {}
foreach line [split $text \n] {
  if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
    lappend listed $name
  }
}
if {[llength $listed] != $bare + $partial} {
  error "the annotation report lists [llength $listed] drivers for $bare and $partial"
}
set loaded {}
foreach name $listed {
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    error "no pin or port $name of the annotation report"
  }
  set net [get_nets -quiet -of_objects $driver]
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {$net ne "" && [llength $loads]} {
    lappend loaded $name
  }
}
emit annotation [llength $loaded] [expr {$bare + $partial - [llength $loaded]}]
foreach name [lrange $loaded 0 9] {
  emit unannotated $name
}
emit slack {*}[worst_slacks]
emit end
