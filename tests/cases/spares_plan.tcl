# ----------------------------------------------------------------------------
# spares_plan.tcl : plan figures of the small spare-cell case
# ----------------------------------------------------------------------------
# The small case holds few functional cells, so its spares are most of it.
set plan(spare_share)            80.0
set plan(spare_share_tolerance)  5.0
set plan(spare_reach_lane)       10.0
set plan(spare_flop_reach_lane)  12.0
