# ----------------------------------------------------------------------------
# handoff_timing.tcl : port timing of the top's netlist or view
# ----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/handoff_timer.tcl

set design [setting HANDOFF_DESIGN]
set corner [setting HANDOFF_CORNER]
set side   [setting HANDOFF_SIDE]
set paths  [setting HANDOFF_PATHS]

read_corner_libraries $corner

# ============================================================================
# Design
# ============================================================================
# The view is timed as the one instance of a wrapper with the block's ports.
proc write_wrapper {cell path} {
  set declarations {}
  set connections  {}
  foreach pin [get_lib_pins -of_objects $cell] {
    if {[$pin is_bus_bit]} {
      continue
    }
    set name  [get_name $pin]
    set range ""
    if {[$pin is_bus]} {
      if {![regexp {\[(\d+):(\d+)\]$} [$pin bus_name] -> msb lsb]} {
        error "no range in bus [$pin bus_name]"
      }
      set range "\[$msb:$lsb\] "
    }
    lappend declarations "  [get_property $pin direction] $range$name;"
    lappend connections "    .$name\($name\)"
  }
  set channel [open $path w]
  puts $channel "module [get_name $cell]_view ([join [lmap pin $connections {regsub {^\s+\.(\w+).*} $pin {\1}}] {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  [get_name $cell] u_view (\n[join $connections ",\n"]\n  );"
  puts $channel "endmodule"
  close $channel
}

if {$side eq "netlist"} {
  load_netlist $design
} else {
  set cells [get_lib_cells -quiet */$design]
  if {[llength $cells] != 1} {
    error "expected one view of $design at $corner, found [llength $cells]"
  }
  set wrapper [setting HANDOFF_WRAPPER]
  write_wrapper [lindex $cells 0] $wrapper
  read_verilog $wrapper
  link_design ${design}_view
}

# ============================================================================
# Constraints
# ============================================================================
# Both sides get the same clocks at the ports, no uncertainty, no driving
# cell and zero external delays, so a slack reads as the port's own setup or
# hold time and an output's arrival as its clock to output. The divided
# clock's ports are timed against clk_lane too: an external delay on a
# propagated generated clock would start from the clock's own source latency.
# The netlist takes the function mode's derates and divided clocks, and the
# view takes the derates with "derated" only.
create_clock -name clk_lane -period 904.2  [get_ports clk_lane]
create_clock -name hclk     -period 2500.0 [get_ports hclk]
if {$side eq "netlist"} {
  create_generated_clock -name clk_div2 -master_clock clk_lane -edges {1 2 5} \
    -source [get_pins u_clock_root.u_div2_gate.u_cell/CLK] [get_pins u_clock_root.u_div2_gate.u_cell/GCLK]
  create_generated_clock -name clk_div4 -master_clock clk_lane -edges {1 2 9} \
    -source [get_pins u_clock_root.u_div4_gate.u_cell/CLK] [get_pins u_clock_root.u_div4_gate.u_cell/GCLK]
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]
}
if {$side in {netlist derated}} {
  set_timing_derate -early 0.95
  set_timing_derate -late  1.05
}
set_propagated_clock [all_clocks]
set_load 10 [all_outputs]

set inputs      [get_ports {tx_in* obs_*}]
set outputs     [get_ports {tx_out* fbsw_*}]
set bus_inputs  [get_ports ahb_* -filter {direction == input}]
set bus_outputs [get_ports ahb_* -filter {direction == output}]
foreach value {-max -min} {
  set_input_delay  0 $value -clock clk_lane $inputs
  set_output_delay 0 $value -clock clk_lane $outputs
  set_input_delay  0 $value -clock hclk $bus_inputs
  set_output_delay 0 $value -clock hclk $bus_outputs
}
if {$side eq "netlist"} {
  read_spef [input_file HANDOFF_SPEF]
}

# ============================================================================
# Port paths
# ============================================================================
# An input's figure is its setup or hold time at the port against the capture
# edge, and an output's its latest or earliest clock to output. Setup is
# captured one launch period after the launch, which holds for the divided
# clock's registers too: the closest of their edges is one clk_lane period
# after a clk_lane edge.
foreach {port check} $paths {
  set side_of [expr {$check in {setup max} ? "max" : "min"}]
  set pin [get_ports -quiet $port]
  if {$pin eq ""} {
    error "no port $port"
  }
  set input [expr {[get_property $pin direction] eq "input"}]
  if {$input} {
    set ends [find_timing_paths -from $pin -path_delay $side_of -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $pin -path_delay $side_of -group_path_count 1 -endpoint_path_count 1]
  }
  if {![llength $ends]} {
    error "no $check path at $port"
  }
  set end [lindex $ends 0]
  if {$input} {
    set launch  [get_clocks [expr {[string match ahb_* $port] ? "hclk" : "clk_lane"}]]
    set capture [expr {$side_of eq "max" ? [$launch period] : 0.0}]
    set value   [expr {$capture - [$end slack]}]
  } else {
    set value [$end data_arrival_time]
  }
  emit path $port $check [format %.1f [picoseconds $value]] [get_name [$end target_clk]]
}
emit end
