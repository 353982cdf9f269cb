# ----------------------------------------------------------------------------
# power.tcl : supply connections and power grids of both levels
# ----------------------------------------------------------------------------

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
}

# ============================================================================
# Lane grid
# ============================================================================
# M1 and M2 rails under the cells and M5 straps over them. The straps are
# the lane's supply pins, which the top reaches from above.
proc build_lane_grid {} {
  connect_supplies
  define_pdn_grid -name lane -voltage_domains CORE -pins {M5}
  add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.08 \
    -extend_to_boundary
  add_pdn_connect -grid lane -layers {M1 M2}
  add_pdn_connect -grid lane -layers {M2 M5}
  pdngen
}

# ============================================================================
# Top grid
# ============================================================================
# Rails, M5 and M6 straps for the top's own cells, and an M7 to M9 mesh over
# the whole die whose supply pins are on M9. M6 runs over the lanes too, and
# joins their M5 pins to the mesh.
#   layer  width   spacing  pitch   offset
#   M5     0.120   0.072     2.16    1.08
#   M6     0.288   0.096     4.32    1.08
#   M7     0.544   0.352    10.80    2.16
#   M8     1.600   1.200    10.80    2.16
#   M9     1.600   1.200    10.80    2.16
# The via cuts from M6 to M7 and from M8 to M9 are spread wider than the
# generator's default, whose closer cuts break the via spacing rules of the
# kit's deck.
proc build_top_grid {lane_master} {
  connect_supplies
  define_pdn_grid -name top -voltage_domains CORE -pins {M9}
  add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid top -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16  -offset 1.08
  add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32  -offset 1.08
  add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.352 -pitch 10.80 -offset 2.16
  add_pdn_stripe -grid top -layer M8 -width 1.600 -spacing 1.200 -pitch 10.80 -offset 2.16
  add_pdn_stripe -grid top -layer M9 -width 1.600 -spacing 1.200 -pitch 10.80 -offset 2.16
  add_pdn_connect -grid top -layers {M1 M2}
  add_pdn_connect -grid top -layers {M2 M5}
  add_pdn_connect -grid top -layers {M5 M6}
  add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid top -layers {M7 M8}
  add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

  # SRAMs: M5 straps across their M4 bars, tied up to the M6 straps
  define_pdn_grid -name srams -voltage_domains CORE -macro -cells $::sram_master \
    -halo {1.0 1.0 1.0 1.0}
  add_pdn_stripe -grid srams -layer M5 -width 0.120 -spacing 0.072 -pitch 2.16 -offset 1.08
  add_pdn_connect -grid srams -layers {M4 M5}
  add_pdn_connect -grid srams -layers {M5 M6}

  # Lanes: their M5 pins up to the M6 straps that cross them
  define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $lane_master \
    -halo {0.5 0.5 0.5 0.5}
  add_pdn_connect -grid lanes -layers {M5 M6}

  pdngen
}
