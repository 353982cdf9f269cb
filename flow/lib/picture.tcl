# ----------------------------------------------------------------------------
# picture.tcl : layout picture of a saved stage, for openroad
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set def_file     $::env(PICTURE_DEF)
set image_file   $::env(PICTURE_PNG)
set image_width  [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2000}]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt_tag {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt_tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x64.lef
if {[info exists ::env(PICTURE_LEFS)]} {
  foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
  }
}
read_def $def_file

# Supply wiring hides the floorplan, so it is left out with the taps.
set options {}
foreach control {Nets/Power Nets/Ground Instances/Physical/*} {
  lappend options -display_option [list $control false]
}
# Small pictures of a placed top show only the region east of the lanes,
# since the viewer leaves out cells that would be drawn under a pixel.
if {[info exists ::env(PICTURE_EAST)] && $::env(PICTURE_EAST) ne ""} {
  set block [ord::get_db_block]
  set units [$block getDefUnits]
  set die   [$block getDieArea]
  set west  [$die xMin]
  foreach inst [$block getInsts] {
    if {[string match u_lane* [$inst getName]]} {
      set west [expr {max($west, [[$inst getBBox] xMax])}]
    }
  }
  lappend options -area [list [expr {double($west) / $units}] [expr {double([$die yMin]) / $units}] \
    [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
}
save_image -width $image_width {*}$options $image_file
