# ----------------------------------------------------------------------------
# layout.mk : place-and-route program for the layout stages
# ----------------------------------------------------------------------------

# The program takes OpenROAD's command line and Tcl. Its databases are its
# own, so every stage also writes a DEF for the open tools.
LAYOUT_TOOL    := laypnr
LAYOUT_VERSION := $(shell laypnr --version 2>&1 | head -1)

# Options that only this program takes, sourced by the layout stages.
LAYOUT_HOOKS   := tools/layout_hooks.tcl
