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
save_image -width $image_width {*}$options $image_file
