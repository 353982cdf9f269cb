# ----------------------------------------------------------------------------
# clock.tcl : top clock tree, not yet written
# ----------------------------------------------------------------------------

# This stage follows the placement. It will stitch the top's eight scan
# chains by location, build the trees from the root at the middle of the
# column's east side with matched branches to the lanes' clock pins, take
# the SRAM clock pins off the macro tree, read the constraints again with the
# tree built, and repair setup and hold. Until it is written it stops here.
error "the top's clock stage is not written yet"
