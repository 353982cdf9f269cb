# ----------------------------------------------------------------------------
# layout_hooks.tcl : laypnr options of the layout stages, by step
# ----------------------------------------------------------------------------

# laypnr's tree builder spends skew on setup unless -max_skew bounds it, and
# the lane's crossings between clk_lane and clk_div2 leave little to spend.
dict set ::layout_hooks clock_tree {-max_skew 15}
