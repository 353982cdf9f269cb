# ----------------------------------------------------------------------------
# layout_hooks_top.tcl : laypnr options of the top's layout stages
# ----------------------------------------------------------------------------

# laypnr's tree builder spends skew on setup unless -max_skew bounds it. The
# top's trees stand beside the lanes' and must stay within the window that
# the two levels share.
dict set ::layout_hooks clock_tree {-max_skew 25}

# Timing-driven placement in laypnr also buffers and sizes the netlist
# unless -keep_resize_below_overflow is 0. At the top that took 11,700
# buffers that no limit asked for.
dict set ::layout_hooks global_placement {-keep_resize_below_overflow 0}
