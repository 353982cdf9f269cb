# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level
# ----------------------------------------------------------------------------
# Settings come from the environment, as tools.mk exports them.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set top     [setting SYNTH_TOP]
set out     [setting SYNTH_OUT]
set threads [setting SYNTH_THREADS 8]

set_thread_count $threads

# ============================================================================
# Libraries
# ============================================================================
foreach lib [setting SYNTH_LIBS] {
  read_liberty $lib
}
foreach lib [setting SYNTH_MACRO_LIBS] {
  read_liberty $lib
}
foreach lef [setting SYNTH_LEFS] {
  read_lef $lef
}

set_dont_use [setting SYNTH_DONT_USE]

# ============================================================================
# Sources
# ============================================================================
set options {}
foreach box [setting SYNTH_BLACKBOXES] {
  lappend options -blackbox $box
}
foreach parameter [setting SYNTH_PARAMETERS] {
  lappend options -parameter $parameter
}
read_rtl -top $top {*}$options [setting SYNTH_FILES]

# ============================================================================
# Register and polarity rules
# ============================================================================
# Registers keep their names, their polarity and their equal twins until the
# outline is frozen, so that the later checks can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ============================================================================
# Constraints
# ============================================================================
foreach sdc [setting SYNTH_SDC] {
  read_sdc -read_dir /opt/signoff $sdc
}

# The port budgets count from the mean clock arrival at the registers, as
# sign-off times them, so no clock tree is taken out of them here.
set_clock_latency 0 [all_clocks]

# Clock gates and clock muxes that the RTL places stay as written, also
# where an enable is constant after reset.
set clock_cells [get_cells -hierarchical -filter {ref_name =~ ICG*}]
foreach pattern [setting SYNTH_KEEP_CELLS] {
  foreach cell [get_cells -hierarchical -quiet $pattern] {
    lappend clock_cells $cell
  }
}
if {[llength $clock_cells]} {
  set_dont_touch $clock_cells
}

# ============================================================================
# Synthesis
# ============================================================================
synthesize -stages $out/stages

# ============================================================================
# Results
# ============================================================================
report_results                > $out/results.txt
report_cell_usage -flat       > $out/usage.txt
report_checks -path_count 20  > $out/paths.txt
report_estimate               > $out/estimate.txt
write_register_record -flat     $out/registers.tsv
write_netlist                   $out/$top.v
