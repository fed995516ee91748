# ==========================================================================
# even_tree.tcl : second pass of the tree builder over the clock trees
# ==========================================================================

# laypnr balances gated against free branches coarsely. Its own pass evens
# the standing trees out against the skew bound, by skew alone.
repair_clock_tree -max_skew 0.2 -no_timing
