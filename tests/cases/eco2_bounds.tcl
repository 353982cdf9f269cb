# ----------------------------------------------------------------------------
# eco2_bounds.tcl : reach bounds of the small lane after its fix
# ----------------------------------------------------------------------------
#   setting                         um
set eco2_spares(reach_lane)         16.0
set eco2_spares(flop_reach_lane)    12.0
