# Layout hooks

# Bound the clock tree's skew and the slew at its register clock pins, both
# in ps. The tree builder's own options carry the bounds, because OpenROAD's
# clock_tree_synthesis has none.
proc clock_tree_bounds {skew slew} {
  return [list -max_skew $skew -max_slew $slew]
}

# Repair hold on the extracted wires of a routed layout, reroute the
# changed nets and extract again, keeping only rounds that gain. Every net
# is extracted exactly, because the quick extraction of most nets read the
# top's hold at FF 2.7 ps better than the final report's. Setup is
# left alone unless it fails, and slew and load are not repaired here.
proc repair_routed_hold {margin rules route_options} {
  repair_routed_timing -hold_margin $margin -skip_design -rounds 2 \
    -extract_args [list -ext_model_file $rules -exact] -route_args $route_options
}

# Even out the standing clock trees on the current wire estimates, judged
# by skew, within the same bounds as the tree stage
proc even_clock_trees {skew slew} {
  repair_clock_tree -max_skew $skew -max_slew $slew -judge_by skew
}

# Repair hold on the extracted wires of a routed layout, then slew and load
# on the nets that the new buffers changed, rerouting and extracting each
# round and keeping only rounds that gain
proc repair_routed_hold_and_slew {margin rules route_options design_options} {
  repair_routed_timing -hold_margin $margin -rounds 3 \
    -extract_args [list -ext_model_file $rules -exact] -route_args $route_options \
    -design_args $design_options
}
