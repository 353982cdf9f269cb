# ----------------------------------------------------------------------------
# handoff_physical.tcl : a block's LEF and Liberty as place-and-route reads them
# ----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/handoff_timer.tcl

set design [setting HANDOFF_DESIGN]

read_lef [input_file HANDOFF_TECH_LEF]
read_lef [input_file HANDOFF_LEF]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "the LEF defines no macro $design"
}

proc microns {value} {
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [format %.3f [expr {double($value) / $units}]]
}

proc box_words {box} {
  return [list [[$box getTechLayer] getName] [[$box getTechLayer] getType] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# ============================================================================
# Abstract
# ============================================================================
emit macro $design [$master getType] [microns [$master getWidth]] [microns [$master getHeight]]
foreach term [$master getMTerms] {
  set name [$term getName]
  emit term $name [$term getIoType] [$term getSigType]
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      emit pin $name {*}[box_words $box]
    }
  }
}
foreach box [$master getObstructions] {
  emit obstruction {*}[box_words $box]
}

# ============================================================================
# Timing view
# ============================================================================
read_liberty [input_file HANDOFF_LIB]
set cells [get_lib_cells -quiet */$design]
if {[llength $cells] != 1} {
  error "the Liberty defines [llength $cells] cells named $design"
}
foreach pin [get_lib_pins -of_objects $cells] {
  if {![$pin is_bus]} {
    emit port [get_name $pin] [get_property $pin direction]
  }
}
emit end
