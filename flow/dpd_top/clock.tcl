# ----------------------------------------------------------------------------
# clock.tcl : top scan chains, clock trees and repair
# ----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/setup.tcl
foreach library {cts route stitch top_timing top_scan top_clock} {
  source $flow_dir/lib/$library.tcl
}

set corners {SS FF}
read_corners $corners [list $lane_views/dpd_lane.@CORNER@.lib]
load_stage $build_dir/place/$design.odb
set ::clock_tree_built 0
load_constraints $sdc
set_routing_layers -signal [join $signal_layers -]
set stage_dir $build_dir/cts
file mkdir $stage_dir
set block [ord::get_db_block]

# ============================================================================
# Scan chains
# ============================================================================
# The chains take the trees in this order, so that each passes from one
# tree to another at most a few times.
set chain_bits   {24 25 26 27 28 29 30 31}
set chain_trees  {}
foreach {inst pin} {u_clock_root.u_hclk_mux.u_mux Y u_clock_root.u_lane_mux.u_mux Y
                    u_clock_root.u_root_gate.u_cell GCLK u_clock_root.u_div2_gate.u_cell GCLK
                    u_clock_root.u_div4_gate.u_cell GCLK} {
  lappend chain_trees [[pin_net $inst $pin] getName]
}
set port_buffer  BUFx2_ASAP7_75t_R
set lockup_latch DLLx1_ASAP7_75t_R

set scan_inputs  {}
set scan_outputs {}
foreach bit $chain_bits {
  lappend scan_inputs  "scan_in\[$bit\]"
  lappend scan_outputs "scan_out\[$bit\]"
}
set chains [stitch_top_chains $scan_inputs $scan_outputs $chain_trees $port_buffer $lockup_latch]
write_scan_chains $stage_dir/$design.scan_chains.tsv $chains

# Every port that switches gets a buffer of its own. Clock ports and the
# static scan_mode are left out.
buffer_ports

# ============================================================================
# Root
# ============================================================================
# The root stands in the root channel, level with the midpoint of the lanes'
# clock pins. The scan mux, the three gates, the divider phase and the
# reset synchronisers of the clk_lane family go there. The hclk mux and its
# synchroniser stay by the hclk pin.
set root_cells {u_clock_root.u_lane_mux.* u_clock_root.u_root_gate.* u_clock_root.u_div2_gate.*
                u_clock_root.u_div4_gate.* u_clock_root.root_enable* u_clock_root.count*
                u_clock_root.started* u_clock_root.aligned* u_clock_root.sync_seen*
                u_clock_root.error_* u_clock_root.sync_error* u_clock_root.u_lane_reset.*
                u_clock_root.u_div2_reset.* u_clock_root.u_div4_reset.*}
#   setting               value
set tap_gap               2.0
set port_step             40.0
set root_master           BUFx12f_ASAP7_75t_R
set tap_master            BUFx16f_ASAP7_75t_R
set gate_master           ICGx3_ASAP7_75t_R
set sram_clock_master     BUFx8_ASAP7_75t_R
set phase_master          BUFx4_ASAP7_75t_R
set sram_clock_far_master BUFx16f_ASAP7_75t_R

set lanes [instances_of $lane_master]
set lane_east 0.0
foreach lane $lanes {
  set lane_east [expr {max($lane_east, [microns [[$lane getBBox] xMax]])}]
}
set capture_west 1e9
foreach sram [instances_of $sram_master] {
  if {[string match *u_cap_* [$sram getName]]} {
    set capture_west [expr {min($capture_west, [microns [[$sram getBBox] xMin]])}]
  }
}
set pin_y {}
foreach lane $lanes {
  lappend pin_y [lindex [iterm_centre [$lane findITerm clk_lane]] 1]
}
set taps   [list [expr {([lindex $pin_y 0] + [lindex $pin_y 1]) / 2}] \
                 [expr {([lindex $pin_y 2] + [lindex $pin_y 3]) / 2}]]
set root_x [expr {($lane_east + $capture_west) / 2}]
set root_y [expr {([lindex $taps 0] + [lindex $taps 1]) / 2}]
set tap_x  [expr {$lane_east + $tap_gap}]
puts [format "clock root at %.2f %.2f um, taps at %.2f and %.2f um" $root_x $root_y {*}$taps]

# The mux cell is weak, so a buffer takes the three gates off it, and the
# gates are one size up from the wrapper's cell.
puts "moved [move_cells_to $root_cells $root_x $root_y] root cells"
insert_delay_after [pin_net u_clock_root.u_lane_mux.u_mux Y] $root_master clk_lane_mux_drive 1
foreach gate {u_root_gate u_div2_gate u_div4_gate} {
  [find_inst u_clock_root.$gate.u_cell] swapMaster [[ord::get_db] findMaster $gate_master]
}
foreach port {clk_lane scan_clk} {
  puts "$port: [buffer_port_clock $port $root_master $port_step ${port}_feed] buffers towards the root"
}
detailed_placement

# ============================================================================
# Lane branches
# ============================================================================
# The SRAMs' clock pins stay off the tree builder's macro tree and are hung
# on the register tree afterwards.
set detached [detach_clock_pins $sram_master clk]

set lane_gate [pin_net u_clock_root.u_root_gate.u_cell GCLK]
set div2_gate [pin_net u_clock_root.u_div2_gate.u_cell GCLK]
set div4_gate [pin_net u_clock_root.u_div4_gate.u_cell GCLK]
set hclk_root [pin_net u_clock_root.u_hclk_mux.u_mux Y]

lassign [build_lane_branch clk_lane_branch $lane_gate $lanes clk_lane [list $root_x $root_y] \
  $taps $tap_x $root_master $tap_master] lane_top lane_trunk
lassign [build_lane_branch clk_div2_branch $div2_gate $lanes clk_div2 [list $root_x $root_y] \
  $taps $tap_x $root_master $tap_master] div2_top div2_trunk
set div4_top [insert_delay_after $div4_gate $root_master clk_div4_top_head 1]

# The divider's phase registers drive only the gates beside them. A leaf of
# their own, fed ahead of the branches, brings them to the target exactly,
# where the top's tree left the counter 12 ps past the insertion limit.
set phase_net [net_named clk_lane_phase]
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_root\.(count|started|aligned)} [$inst getName]]} {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $phase_net
  }
}
new_buffer $phase_master clk_lane_phase_head $root_x $root_y $lane_gate $phase_net
detailed_placement

# ============================================================================
# Trees of the top's own sinks
# ============================================================================
estimate_parasitics -placement
clock_tree_synthesis \
  -clk_nets [list [$lane_top getName] [$div2_top getName] [$div4_top getName] [$hclk_root getName]] \
  {*}[layout_hook clock_tree]
attach_clock_pins $detached clk $sram_clock_master
detailed_placement

# ============================================================================
# Arrival target
# ============================================================================
# The lane pins aim at the plan's target less the lane's own insertion, and
# the top's registers of each clock at its lane pins plus that clock's
# insertion in the lane view, read at the slew the taps give. clk_div4 has
# no lane and follows clk_div2. The register of the root gate's enable sits
# on the ungated clock and gets a delay of its own. A view written before
# the lane's tree gives no insertion, and the plan's share stands for it.
#   setting               value
set planned_target         550.0
set planned_lane_insertion 250.0
set lane_pin_slew          40.0
set delay_master           BUFx2_ASAP7_75t_R
set sram_lead              20.0

set lane_view $lane_views/dpd_lane.$corner.lib
foreach clock {clk_lane clk_div2} {
  set insertion($clock) [view_insertion $lane_view $clock $lane_pin_slew]
  if {$insertion($clock) <= 0.0} {
    puts "the lane view has no tree at $clock, so the plan's $planned_lane_insertion ps stand for it"
    set insertion($clock) $planned_lane_insertion
  }
}
set lane_insertion [expr {($insertion(clk_lane) + $insertion(clk_div2)) / 2}]

set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Each reading legalises the new cells first, so that it counts their wires.
proc lane_pin_mean {clock} {
  detailed_placement
  estimate_parasitics -placement
  set total 0.0
  foreach lane $::lanes {
    set total [expr {$total + [pin_arrival [$lane getName]/$clock $clock $::corner]}]
  }
  return [expr {$total / [llength $::lanes]}]
}

proc register_mean {clock} {
  detailed_placement
  estimate_parasitics -placement
  return [lindex [arrival_summary [clock_arrivals $clock $::corner]] 2]
}

proc enable_register_arrival {} {
  detailed_placement
  estimate_parasitics -placement
  return [pin_arrival u_clock_root.root_enable\$_DFF_P_/CLK clk_lane $::corner]
}

# Delay goes in ahead of each head buffer, so the head still drives its tree.
proc head_input {name} {
  return [[find_inst $name] findITerm A]
}

set pin_target [expr {$planned_target - $lane_insertion}]
tune_arrival clk_lane_lane_pins [list lane_pin_mean clk_lane] \
  [list insert_delay_before [head_input clk_lane_branch_trunk_root] $delay_master clk_lane_trunk_delay] \
  $pin_target
tune_arrival clk_div2_lane_pins [list lane_pin_mean clk_div2] \
  [list insert_delay_before [head_input clk_div2_branch_trunk_root] $delay_master clk_div2_trunk_delay] \
  $pin_target
foreach clock {clk_lane clk_div2} {
  set target($clock) [expr {[lane_pin_mean $clock] + $insertion($clock)}]
  puts [format "%s: lane registers near %.1f ps, which the top's registers aim at" $clock $target($clock)]
}

# The root gate's enable register and the divider's phase registers come
# first, since they stand apart from the top's tree and would otherwise
# count early in its mean. The enable register feeds only the gate beside
# it and aims a little early, since its run of delay stages grows by about
# 3 ps a stage once routed, which took it past the insertion limit.
set enable_lead 30.0
set enable_clock [[find_inst u_clock_root.root_enable\$_DFF_P_] findITerm CLK]
tune_arrival root_enable [list enable_register_arrival] \
  [list insert_delay_before $enable_clock $delay_master root_enable_delay] \
  [expr {$target(clk_lane) - $enable_lead}]

proc phase_register_arrival {} {
  detailed_placement
  estimate_parasitics -placement
  return [pin_arrival u_clock_root.started\$_DFFE_PP_/CLK clk_lane $::corner]
}

tune_arrival divider_phase [list phase_register_arrival] \
  [list insert_delay_before [head_input clk_lane_phase_head] $delay_master clk_lane_phase_delay] \
  $target(clk_lane)

# Each SRAM's clock pin comes a little ahead of its domain's registers. Its
# inputs need 50 ps of hold, which the lead spares hold buffers for, and
# its read data gain the same. The feeds are settled before the registers
# are tuned, since a feed taken higher up loads the upper tree.
set sram_clocks {}
foreach entry $detached {
  set sram  [lindex $entry 0]
  set clock [expr {[string match *history* [$sram getName]] ? "clk_div4" : "clk_div2"}]
  lappend sram_clocks [list $sram $clock]
  climb_macro_clock $sram clk $clock $sram_lead register_mean $sram_clock_far_master
}

tune_arrival clk_lane_registers [list register_mean clk_lane] \
  [list insert_delay_before [head_input clk_lane_branch_top_head] $delay_master clk_lane_top_delay] \
  $target(clk_lane)
tune_arrival clk_div2_registers [list register_mean clk_div2] \
  [list insert_delay_before [head_input clk_div2_branch_top_head] $delay_master clk_div2_top_delay] \
  $target(clk_div2)
tune_arrival clk_div4_registers [list register_mean clk_div4] \
  [list insert_delay_before [head_input clk_div4_top_head_0] $delay_master clk_div4_top_delay] \
  $target(clk_div2)

foreach entry $sram_clocks {
  lassign $entry sram clock
  tune_macro_clock $sram clk $clock [expr {$target(clk_div2) - $sram_lead}] $delay_master
}

# In scan shift every tree carries scan_clk, and the paths from the hclk
# registers into the engine, which function mode leaves without a hold
# check, are timed as one clock. hclk keeps its own short tree in function,
# and the delay that brings its registers level with clk_div2 in shift goes
# on the scan_clk input of the hclk mux alone. A probe clock on scan_clk
# measures that input while function mode holds the muxes. hclk comes a
# little after clk_div2 there, since the fast corner brings the run of
# buffers in sooner than the tree, and most shift paths between the two run
# from hclk into the engine.
set shift_lead 25.0
create_clock -name scan_probe -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_probe]
set hclk_mux  u_clock_root.u_hclk_mux.u_mux
set lane_mux  u_clock_root.u_lane_mux.u_mux
set hclk_tree [expr {[register_mean hclk] - [pin_arrival $hclk_mux/A1 hclk $corner]}]
set shift_target [expr {[pin_arrival $lane_mux/B1 scan_probe $corner] + $target(clk_div2) \
  - [pin_arrival $lane_mux/A1 clk_lane $corner] + $shift_lead}]

proc shift_hclk_arrival {} {
  detailed_placement
  estimate_parasitics -placement
  return [expr {[pin_arrival $::hclk_mux/B1 scan_probe $::corner] + $::hclk_tree}]
}

tune_arrival hclk_in_shift [list shift_hclk_arrival] \
  [list insert_delay_before [[find_inst $hclk_mux] findITerm B1] $delay_master scan_clk_hclk_delay] \
  $shift_target
delete_clock [get_clocks scan_probe]
detailed_placement
global_connect

puts "[clock_lockups_from_launch scan_top*_lockup_*] lockup latches take their launching register's clock"

# The hand-built parts of the trees keep their cells and nets through
# repair, which would otherwise buffer the branches to the lanes as signals.
foreach inst [$block getInsts] {
  if {[regexp {^(clk_lane_|clk_div2_|clk_div4_|scan_clk_|root_enable_delay|macro_clock_)} [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        $net setSigType CLOCK
        $net setDoNotTouch 1
      }
    }
  }
}

# ============================================================================
# Repair with the tree built
# ============================================================================
set hold_margin 10.0
load_tree_constraints $sdc scan_en
estimate_parasitics -placement
report_lane_clocks $stage_dir/$design.tree.clocks.rpt {clk_lane clk_div2 clk_div4 hclk} \
  $lanes {clk_lane clk_div2} $corners $lane_insertion
report_corner_slack $stage_dir $design.tree $corners

repair_design
repair_timing -setup {*}[layout_hook repair_setup]
repair_timing -hold -hold_margin $hold_margin {*}[layout_hook repair_hold]
detailed_placement
check_placement

# ============================================================================
# Reports
# ============================================================================
estimate_parasitics -placement
report_lane_clocks $stage_dir/$design.clocks.rpt {clk_lane clk_div2 clk_div4 hclk} \
  $lanes {clk_lane clk_div2} $corners $lane_insertion
report_corner_slack $stage_dir $design $corners
report_stage $stage_dir $design $utilization $keepout_area

save_stage $stage_dir $design
