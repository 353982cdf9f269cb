# ----------------------------------------------------------------------------
# layout_hooks_eco1.tcl : laypnr options and checks of ECO 1's stages
# ----------------------------------------------------------------------------

source [file dirname [file normalize [info script]]]/layout_hooks_top.tcl

# laypnr's own check of the wiring for opens, dead ends and rings. The
# routing of the ECO must pass it on the whole layout.
dict set ::layout_hooks wiring_check {check_wiring}
