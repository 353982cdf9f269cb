# ----------------------------------------------------------------------------
# layout_hooks_eco2.tcl : laypnr options and checks of ECO 2's stages
# ----------------------------------------------------------------------------

# laypnr's own check of the wiring for opens, dead ends and rings. The
# routing of the ECO must pass it on the whole layout.
dict set ::layout_hooks wiring_check {check_wiring}

# laypnr's detailed_route cures antenna faults at the end of the route, with
# repeaters where timing is loaded. A metal-only ECO adds no cell, so the
# cure is left out and the route stage's antenna check decides.
dict set ::layout_hooks eco_detailed_route {-skip_antennas}
