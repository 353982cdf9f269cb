# ----------------------------------------------------------------------------
# abstract.tcl : lane LEF and one corner's timing view
# ----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/setup.tcl

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output and hide hold misses at the top.
set view_corner [env_or CORNER $corner]
read_timing $view_corner
load_stage $build_dir/place/$design.odb

# The driving cells name the slow library and would count into every arc of
# the view, so the view's constraints leave them out.
set view_sdc $build_dir/place/$design.$view_corner.sdc
set source_channel [open $sdc r]
set view_channel   [open $view_sdc w]
while {[gets $source_channel line] >= 0} {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $view_channel $line
  }
}
close $source_channel
close $view_channel
read_sdc $view_sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${design}_$view_corner $build_dir/place/$design.$view_corner.lib
if {$view_corner eq $corner} {
  write_abstract_lef -bloat_occupied_layers $build_dir/place/$design.lef
}
