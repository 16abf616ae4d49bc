# -----------------------------------------------------------------------------
# cts_tree.tcl : laypnr tree options beyond OpenROAD's
# -----------------------------------------------------------------------------

# The builder spends skew on late paths unless this bounds it.
lappend tree_options -max_skew $clock_max_skew
