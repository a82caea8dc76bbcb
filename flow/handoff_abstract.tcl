# Top abstract for integration

source flow/common.tcl
read_libraries
read_db $::env(DATABASE)

set block [ord::get_db_block]
set die [$block getDieArea]
puts [format "%s %.3f x %.3f um, %d pins" [$block getName] \
  [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] [llength [$block getBTerms]]]

# Block every layer that the top or its slices use over the whole die, so
# that integration routes only to the pins on the edges
write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
puts "wrote $::env(VIEW_FILE)"
