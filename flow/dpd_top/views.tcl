# ----------------------------------------------------------------------------
# views.tcl : top LEF abstract and one corner's timing view
# ----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/lib/route.tcl

set view_corner [env_or CORNER $corner]
set final       [env_or VIEW_INPUT  $build_dir/final/$design]
set view        [env_or VIEW_OUTPUT $build_dir/final/$design]
set view_sdc    [env_or VIEW_SDC    $view.$view_corner.view.sdc]

# ============================================================================
# Abstract writer
# ============================================================================
# Signal pins as placed, the M9 supply pins with the M8 straps of the same
# nets, and obstructions over the die less the keep-out, which stays free on
# every layer for the monitor and its wires.
proc lef_box {channel indent box} {
  lassign $box x1 y1 x2 y2
  puts $channel [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent \
    [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
}

proc keepout_box {block} {
  set boxes [lmap blockage [$block getBlockages] {
    set box [$blockage getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  if {[llength $boxes] != 1} {
    error "expected one placement blockage for the keep-out, found [llength $boxes]"
  }
  return [lindex $boxes 0]
}

# The die less one corner box, as two rectangles: the strip beside the box
# and the full-height rest.
proc die_less_corner {die corner} {
  lassign $die x1 y1 x2 y2
  lassign $corner cx1 cy1 cx2 cy2
  if {$cx2 != $x2 || $cy1 != $y1} {
    error "the keep-out $corner is not at the die's south-east corner"
  }
  return [list [list $x1 $y1 $cx1 $y2] [list $cx1 $cy2 $x2 $y2]]
}

proc write_block_abstract {path obstruction_layers strap_layers} {
  set block  [ord::get_db_block]
  set name   [$block getName]
  set area   [$block getDieArea]
  set die    [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
  set open   [die_less_corner $die [keepout_box $block]]

  set channel [open $path w]
  puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
  puts $channel "MACRO $name"
  puts $channel "  CLASS BLOCK ;"
  puts $channel "  FOREIGN $name 0 0 ;"
  puts $channel "  ORIGIN 0 0 ;"
  puts $channel [format "  SIZE %.3f BY %.3f ;" [microns [lindex $die 2]] [microns [lindex $die 3]]]

  # pins, supplies with their straps
  set terms [dict create]
  foreach term [$block getBTerms] {
    dict set terms [$term getName] $term
  }
  foreach term_name [lsort -dictionary [dict keys $terms]] {
    set term [dict get $terms $term_name]
    set type [$term getSigType]
    set use  [expr {$type in {POWER GROUND CLOCK} ? $type : "SIGNAL"}]
    puts $channel "  PIN [$term getName]"
    puts $channel "    DIRECTION [$term getIoType] ;"
    puts $channel "    USE $use ;"
    set shapes [dict create]
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        dict lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {$type in {POWER GROUND}} {
      foreach wire [[$term getNet] getSWires] {
        foreach box [$wire getWires] {
          if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
            continue
          }
          set layer [[$box getTechLayer] getName]
          if {$layer in $strap_layers} {
            dict lappend shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    if {![dict size $shapes]} {
      error "pin [$term getName] has no shape"
    }
    puts $channel "    PORT"
    dict for {layer boxes} $shapes {
      puts $channel "      LAYER $layer ;"
      foreach box $boxes {
        lef_box $channel "        " $box
      }
    }
    puts $channel "    END"
    puts $channel "  END [$term getName]"
  }

  # obstructions
  puts $channel "  OBS"
  foreach layer $obstruction_layers {
    puts $channel "    LAYER $layer ;"
    foreach box $open {
      lef_box $channel "      " $box
    }
  }
  puts $channel "  END"
  puts $channel "END $name\n\nEND LIBRARY"
  close $channel
}

# ============================================================================
# Timing view
# ============================================================================
# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output and hide hold misses at the level above. The lanes
# are timed by their own views of the same corner.
read_timing $view_corner [list $lane_views/dpd_lane.$view_corner.lib]
load_stage $final.odb

write_view_constraints $sdc $view_sdc
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $final.$view_corner.spef

write_timing_model -library_name ${design}_$view_corner $view.$view_corner.lib

# ============================================================================
# Abstract, with the slow corner's session
# ============================================================================
#   setting              value
set obstruction_layers  {M1 M2 M3 M4 M5 M6 M7}
set supply_strap_layers {M8}
if {$view_corner eq $corner} {
  write_block_abstract $view.lef $obstruction_layers $supply_strap_layers
}
