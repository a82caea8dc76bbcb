# Layout hooks

# Bound the clock tree's skew and the slew at its register clock pins, both
# in ps. The tree builder's own options carry the bounds, because OpenROAD's
# clock_tree_synthesis has none.
proc clock_tree_bounds {skew slew} {
  return [list -max_skew $skew -max_slew $slew]
}
