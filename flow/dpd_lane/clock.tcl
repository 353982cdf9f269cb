# ----------------------------------------------------------------------------
# clock.tcl : lane clock tree, not yet written
# ----------------------------------------------------------------------------

# This stage follows the placement. It will stitch the six scan chains by
# location, build the clk_lane and clk_div2 trees to the common arrival
# target, read the constraints again with the tree built, and repair setup
# and hold. Until it is written it stops here.
error "the lane's clock stage is not written yet"
