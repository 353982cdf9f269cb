# ----------------------------------------------------------------------------
# views.tcl : routed lane LEF and one corner's timing view
# ----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/setup.tcl
source $flow_dir/lib/route.tcl

# One corner a session: with several loaded, every view would take the slow
# corner's clock-to-output and hide hold misses at the top.
set view_corner [env_or CORNER $corner]
set final_dir   $build_dir/final
read_timing $view_corner
load_stage $final_dir/$design.odb

# The driving cells name the slow library and would count into every arc of
# the view, so the view's constraints leave them out.
set view_sdc $final_dir/$design.$view_corner.view.sdc
write_view_constraints $sdc $view_sdc
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $final_dir/$design.$view_corner.spef

write_timing_model -library_name ${design}_$view_corner $final_dir/$design.$view_corner.lib
if {$view_corner eq $corner} {
  write_abstract_lef -bloat_occupied_layers $final_dir/$design.lef
}
