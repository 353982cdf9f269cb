# ----------------------------------------------------------------------------
# setup.tcl : platform views, design loading and stage saving
# ----------------------------------------------------------------------------

set flow_dir     [file dirname [file dirname [file normalize [info script]]]]
set repo_dir     [file dirname $flow_dir]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

foreach library {plan floorplan pins power scan reports} {
  source $flow_dir/lib/$library.tcl
}

# ============================================================================
# Run settings
# ============================================================================
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set_thread_count [env_or THREADS 4]
suppress_message PPL 70

# ============================================================================
# Platform views
# ============================================================================
set tech_lef  $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt_tag {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt_tag}_1x_220121a.lef
}
set sram_master fakeram_256x64
set sram_lef    $platform_dir/lef/$sram_master.lef
set sram_lib    $platform_dir/lib/NLDM/$sram_master.lib

set site_name   asap7sc7p5t
set tap_master  TAPCELL_ASAP7_75t_R
set dont_use    {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

proc liberty_files {corner} {
  set nldm $::platform_dir/lib/NLDM
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files \
      $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

proc read_physical {{block_lefs {}}} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::sram_lef
  foreach lef $block_lefs {
    read_lef $lef
  }
}

# The SRAM has one typical view only, which stands in at every corner.
proc read_timing {corner {block_libs {}}} {
  foreach lib [liberty_files $corner] {
    read_liberty $lib
  }
  read_liberty $::sram_lib
  foreach lib $block_libs {
    read_liberty $lib
  }
}

# ============================================================================
# Design and constraints
# ============================================================================
proc load_netlist {netlist top} {
  if {![file exists $netlist]} {
    error "netlist $netlist is missing"
  }
  read_verilog $netlist
  link_design $top
}

proc load_stage {database} {
  if {![file exists $database]} {
    error "database $database is missing"
  }
  read_db $database
}

# The derates are set here as well as in the constraints, so that placed
# timing carries the 5% on-chip variation whatever the SDC holds.
proc load_constraints {sdc} {
  if {![file exists $sdc]} {
    error "constraints $sdc are missing"
  }
  read_sdc $sdc
  set_timing_derate -early 0.95
  set_timing_derate -late  1.05
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use
}

proc save_stage {directory name} {
  file mkdir $directory
  write_db  $directory/$name.odb
  write_def $directory/$name.def
  puts "saved $directory/$name.odb and $name.def"
}
