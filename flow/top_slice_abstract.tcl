# Slice abstract for the top

source flow/common.tcl
read_libraries
read_db $::env(SLICE_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]

# Find the M6 bands that the slice keeps free of its own wiring
set band_layer [$tech findLayer M6]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $band_layer} {
    lappend bands [list [$box yMin] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}
if {![llength $bands]} {
  fail "the slice has no M6 bands"
}
set bands [lsort -integer -index 0 $bands]

# Find the lower end of the pin field on the north edge
set pin_floor $height
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set pin_floor [expr {min($pin_floor, [$box yMin])}]
    }
  }
}

# Block M1 to M4 whole, and M5 up to the pin field, so that the top reaches
# the pins and crosses the slice only in the M6 bands and on M7. The slice's
# own wires would leave gaps that the top's router could not use anyway.
set clearance [ord::microns_to_dbu 0.1]
foreach name {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $name] 0 0 $width $height
}
odb::dbObstruction_create $block [$tech findLayer M5] 0 0 $width [expr {$pin_floor - $clearance}]

# Block M6 outside the bands, which stay open for the top's ingress bus
set low 0
foreach band $bands {
  lassign $band band_low band_high
  if {$band_low > $low} {
    odb::dbObstruction_create $block $band_layer 0 $low $width $band_low
  }
  set low [expr {max($low, $band_high)}]
}
if {$low < $height} {
  odb::dbObstruction_create $block $band_layer 0 $low $width $height
}

set open 0
foreach band $bands {
  set open [expr {$open + [lindex $band 1] - [lindex $band 0]}]
}
puts [format "slice %.3f x %.3f um, M6 open to the top over %.2f um of its height in %d bands" \
  [ord::dbu_to_microns $width] [ord::dbu_to_microns $height] [ord::dbu_to_microns $open] [llength $bands]]

write_abstract_lef $::env(VIEW_FILE)
puts "wrote $::env(VIEW_FILE)"
