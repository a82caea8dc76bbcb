# Top layout hooks

# Options that let extraction keep its result on a layout with opens or
# shorts, so that a routed top with router violations can still be timed
proc extraction_despite_faults {} {
  return -allow_connection_faults
}
