# Corners after placement

# Load a stage at the slow and fast corners. Once the clock tree stands the
# constraints are read behind it, so that the port budgets count from the
# registers' mean clock arrival.
proc load_corners {odb {tree_built 1}} {
  define_corners ss ff
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner ss $lib
  }
  foreach lib $::env(FF_LIB_FILES) {
    read_liberty -corner ff $lib
  }
  read_db $odb
  set ::clock_tree_built $tree_built
  read_constraints
  set_wire_rc -clock -layer $::clock_wire_layer
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_layers
}
