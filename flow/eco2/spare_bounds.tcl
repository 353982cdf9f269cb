# ----------------------------------------------------------------------------
# spare_bounds.tcl : spare reach bounds of both levels after ECO 2
# ----------------------------------------------------------------------------

# ============================================================================
# Reach to the nearest unused spare
# ============================================================================
# ECO 2 uses up the NAND2, NOR2, AOI22 and OAI22 of the clusters around the
# lane's output stage, so the base's bounds (plan.tcl) cannot hold for those
# kinds there. A kind that ECO 2 uses up somewhere gets a bound of its own,
# and the other kinds keep the level's gate bound. Each bound is the reach
# measured on the ECO'd final layout, rounded up to a whole micron, plus
# 1 um. The reach depends on the placement and the change list alone, and
# the ECO moves no cell, so a new routing of the same change list keeps it.
#
# At the top, ECO 2 uses one inverter and one OAI22, and the farthest cells
# and clk_div2 registers are still the correlator's basis registers at the
# south end of the root channel (64.1 um to an XOR2, 65.1 um to a clk_div2
# spare flop), as in the base.
#   setting                         um
set eco2_spares(reach_lane)         15.0
set eco2_spares(reach_lane_nand2)   36.0
set eco2_spares(reach_lane_nor2)    36.0
set eco2_spares(reach_lane_aoi22)   43.0
set eco2_spares(reach_lane_oai22)   42.0
set eco2_spares(flop_reach_lane)    26.0

set eco2_spares(reach_top)          66.0
set eco2_spares(flop_reach_top)     67.0
