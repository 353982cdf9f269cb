# ----------------------------------------------------------------------------
# layout_hooks_top.tcl : laypnr options of the top's layout stages
# ----------------------------------------------------------------------------

# laypnr's tree builder spends skew on setup unless -max_skew bounds it. The
# top's trees stand beside the lanes' and must stay within the window that
# the two levels share.
dict set ::layout_hooks clock_tree {-max_skew 25}
