# ----------------------------------------------------------------------------
# finish.tcl : ECO 2 final layout, netlist, chains and parasitics
# ----------------------------------------------------------------------------

if {![info exists ::env(ECO_SETUP)] || ![file exists $::env(ECO_SETUP)]} {
  error "ECO_SETUP names no level's ECO settings"
}
source $::env(ECO_SETUP)
foreach library $eco_libraries {
  source $flow_dir/lib/$library.tcl
}

set finish_input [env_or FINISH_INPUT $build_dir/route/$design]
set base_final   $base_dir/final/$design
read_corners $eco_corners $eco_block_libs
load_stage $finish_input.odb
load_tree_constraints $sdc scan_en {*}$eco_scan_clock
set stage_dir $build_dir/finish
set final_dir $build_dir/final
file mkdir $stage_dir $final_dir
set block [ord::get_db_block]

# ============================================================================
# Blockages over the unused spares
# ============================================================================
# The route stage lists its boxes in a property of the block. Exactly these
# go, and the compare with the base then finds the base's blockages alone.
set listed [odb::dbStringProperty_find $block eco_spare_blockages]
if {$listed eq "NULL"} {
  error "$finish_input.odb holds no list of the route stage's blockages"
}
set boxes [dict create]
foreach box [$listed getValue] {
  dict set boxes $box 1
}
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[[$box getTechLayer] getName] eq "M2" && [dict exists $boxes $key]} {
    odb::dbObstruction_destroy $obstruction
    dict unset boxes $key
    incr removed
  }
}
odb::dbProperty_destroy $listed
puts "removed $removed M2 blockages over unused spares"
if {[dict size $boxes]} {
  error "[dict size $boxes] listed blockages are not in the layout"
}

# ============================================================================
# Cells and spares
# ============================================================================
# The ECO changes wires alone: every spare stands as placed, and the cells
# are compared with the base's outside this script.
set moved [spares_moved $base_dir/place/$design.spares.tsv]
if {[llength $moved]} {
  error "spares changed since placement: $moved"
}
check_placement
report_design_area

# ============================================================================
# Hand-off
# ============================================================================
# Written before extraction, which drops the router's patches. Taps, fillers
# and decaps have no function and stay out of the netlist.
save_stage $stage_dir $design
set physical_cells [list $tap_master {*}$filler_cells]
write_db      $final_dir/$design.odb
write_def     $final_dir/$design.def
write_verilog -remove_cells $physical_cells $final_dir/$design.v

# The chains must trace as the base's, whose table is handed on.
write_scan_chains $stage_dir/$design.scan_chains.tsv [eco_scan_chains]
set channel [open $stage_dir/$design.scan_chains.tsv r]
set traced [read $channel]
close $channel
set channel [open $base_final.scan_chains.tsv r]
set table [read $channel]
close $channel
if {$traced ne $table} {
  error "the scan chains of the ECO trace otherwise than the base's table $base_final.scan_chains.tsv"
}
set channel [open $final_dir/$design.scan_chains.tsv w]
puts -nonewline $channel $table
close $channel
puts "scan chains: traced as in the base's table"

# ============================================================================
# Parasitics and timing
# ============================================================================
extract_for_corners $extraction_rules $stage_dir/$design.spef $eco_corners
foreach view_corner $view_corners {
  file copy -force $stage_dir/$design.spef $final_dir/$design.$view_corner.spef
}
eco_clock_report $stage_dir/$design.clocks.rpt $eco_corners
report_corner_slack $stage_dir $design $eco_corners
