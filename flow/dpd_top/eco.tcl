# ----------------------------------------------------------------------------
# eco.tcl : top changes after routing, not yet written
# ----------------------------------------------------------------------------

# This stage will take a routed top with the sign-off parasitics and apply
# repairs or netlist patches by incremental routing. Until it is written it
# stops here.
error "the top's ECO stage is not written yet"
