# ----------------------------------------------------------------------------
# scan.tcl : swap of plain flops for scan flops
# ----------------------------------------------------------------------------

# Every DFFHQN flop becomes SDFHx1 of the same threshold flavour. SE goes to
# the scan enable port and SI to one tie-low net until the chains are
# stitched after global placement. Both flops give only QN, so no logic
# changes polarity. Flops with a reset pin have no scan twin and are left.
proc swap_scan_flops {scan_enable_port} {
  set block [ord::get_db_block]
  set db    [ord::get_db]

  set enable_port [$block findBTerm $scan_enable_port]
  if {$enable_port eq "NULL"} {
    error "no port $scan_enable_port"
  }
  set enable_net [$enable_port getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    $enable_port connect $enable_net
  }

  # tie-low cell for SI
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
  set tie_net    [odb::dbNet_create $block scan_si_low]
  set tie_cell   [odb::dbInst_create $block $tie_master scan_si_tie]
  [$tie_cell findITerm L] connect $tie_net

  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx\d+_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
      continue
    }
    set scan_master [$db findMaster SDFHx1_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      error "no scan twin for [$inst getName] ($name)"
    }
    set scan_flop [replace_flop $inst $scan_master]
    [$scan_flop findITerm SE] connect $enable_net
    [$scan_flop findITerm SI] connect $tie_net
    incr swapped
  }

  # The tie net is replaced by the chains, so repair must not buffer it.
  set_dont_touch [get_nets scan_si_low]
  puts "scan swap: $swapped flops now SDFHx1, SE on $scan_enable_port, SI tied low"
  return $swapped
}

# The scan flop has more pins, so the cell is made anew under the same
# name and takes over the nets of CLK, D and QN.
proc replace_flop {inst scan_master} {
  set block [ord::get_db_block]
  set name  [$inst getName]
  set nets  {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  return $scan_flop
}

proc count_plain_flops {} {
  set plain 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]]} {
      incr plain
    }
  }
  return $plain
}
