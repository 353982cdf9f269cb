# ----------------------------------------------------------------------------
# clock.tcl : lane scan chains, clock trees and repair
# ----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/setup.tcl
foreach library {cts stitch route} {
  source $flow_dir/lib/$library.tcl
}

read_corners $repair_corners
load_stage $build_dir/place/$design.odb
load_constraints $sdc
set_routing_layers -signal [join $signal_layers -]
set stage_dir $build_dir/cts

# ============================================================================
# Port buffers
# ============================================================================
# Every port that switches meets a buffer first. The scan enable is under
# case analysis here, which port buffering passes by, so it is freed for
# the call. The scan ports get theirs as the chains are linked, and all are
# kept from repair.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
puts "buffered [buffer_loose_inputs $port_buffer] inputs that port buffering left"
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Scan chains
# ============================================================================
# Five chains take the gated datapath flops in bands from north to south.
# The sixth takes the ungated clk_lane flops, then a lockup latch, then the
# clk_div2 flops. The latch adds no bit, so all six are of equal length.
set domains [scan_domains]
set gated   {}
foreach net [dict keys $domains] {
  if {$net ni {clk_lane clk_div2}} {
    lappend gated $net
  }
}
if {[llength $gated] != 1} {
  error "expected one gated clock net among the scan flops, found: $gated"
}
set gated [lindex $gated 0]

set index 0
foreach group [split_by_height [dict get $domains $gated] [expr {$scan_chains - 1}]] {
  link_chain scan_chain_$index scan_in\[$index\] scan_out\[$index\] \
    [list [list $gated [order_serpentine $group]]] $scan_port_buffer $lockup_latch
  incr index
}
link_chain scan_chain_$index scan_in\[$index\] scan_out\[$index\] \
  [list [list clk_lane [order_serpentine [dict get $domains clk_lane]]] \
        [list clk_div2 [order_serpentine [dict get $domains clk_div2]]]] \
  $scan_port_buffer $lockup_latch
puts "removed [remove_idle_ties] tie cells left without load"

file mkdir $stage_dir
write_scan_chains $stage_dir/$design.scan_chains.tsv [scan_chain_ports $scan_chains]
puts "kept [keep_port_buffers] port buffers from repair"
detailed_placement

# ============================================================================
# Clock trees
# ============================================================================
set_wire_rc -clock -layers $clock_layers
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  {*}[layout_hook clock_tree]
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
set tree_arrivals [report_clock_arrivals {clk_lane clk_div2} $repair_corners $stage_dir/tree.arrivals.rpt]

# ============================================================================
# Insertion delay
# ============================================================================
# Buffers at the root of clk_lane bring its mean arrival at the slow corner
# to the lane's share of the arrival target, and clk_div2 then gets buffers
# until it matches clk_lane. The trees and these buffers are of one flavour,
# so the match holds at the fast corner too, and the last buffer of clk_div2
# is sized for the best match at both corners.
set lane_mean [lindex [arrival_summary [clock_arrivals clk_lane SS]] 2]
set step      $clock_delay_step
while {$lane_mean + $step / 2.0 < $lane_insertion} {
  pad_clock_root clk_lane $clock_delay_buffer 1
  detailed_placement
  estimate_parasitics -placement
  set mean      [lindex [arrival_summary [clock_arrivals clk_lane SS]] 2]
  set step      [expr {$mean - $lane_mean}]
  set lane_mean $mean
  puts [format "clk_lane: root buffer added, mean arrival %.1f ps at SS" $mean]
}

set div2_mean [lindex [arrival_summary [clock_arrivals clk_div2 SS]] 2]
set step      $clock_delay_step
set last      {}
while {$div2_mean + $step / 2.0 < $lane_mean} {
  set last      [pad_clock_root clk_div2 $clock_delay_buffer 1]
  detailed_placement
  estimate_parasitics -placement
  set mean      [lindex [arrival_summary [clock_arrivals clk_div2 SS]] 2]
  set step      [expr {$mean - $div2_mean}]
  set div2_mean $mean
  puts [format "clk_div2: root buffer added, mean arrival %.1f ps at SS" $mean]
}
if {$last ne ""} {
  match_clock_root clk_div2 clk_lane [get_name $last] $clock_trim_buffers $repair_corners
}
detailed_placement
estimate_parasitics -placement
set padded_arrivals [report_clock_arrivals {clk_lane clk_div2} $repair_corners $stage_dir/padded.arrivals.rpt]

# ============================================================================
# Repair at both corners
# ============================================================================
load_tree_constraints $sdc scan_en clk_lane
estimate_parasitics -placement
report_corner_slack $stage_dir $design.tree $repair_corners

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_arrivals {clk_lane clk_div2} $repair_corners $stage_dir/repaired.arrivals.rpt
report_corner_slack $stage_dir $design $repair_corners
report_design_area

save_stage $stage_dir $design
write_verilog -remove_cells [list $tap_master] $stage_dir/$design.v
