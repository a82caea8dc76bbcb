# Slice floorplan

source flow/common.tcl
source flow/slice_settings.tcl

# Read the netlist
read_libraries
read_verilog $::env(NETLIST)
link_design seq_slice
read_constraints

# Size the die and the core
set site [find_site $site_name]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_layers
puts [format "core %.3f x %.3f um" $core_width $core_height]

set block [ord::get_db_block]
set mid_y [expr {$die_height / 2.0}]

# Find the banks
set banks [instances_of $bank_master 4]
set bank_width [ord::dbu_to_microns [[[$block findInst [lindex $banks 0]] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[$block findInst [lindex $banks 0]] getMaster] getHeight]]

# Snap a bank's lower edge to a row and to the M4 pitch of its pins.
# Unmirrored banks need a multiple of 2.16 um, mirrored ones a multiple
# plus 1.08 um, or their pins fall between M4 tracks.
proc bank_y {y mirrored} {
  set offset [expr {$mirrored ? 1.08 : 0.0}]
  return [expr {round(($y - $offset) / 2.16) * 2.16 + $offset}]
}

# Place the stacks flush with the west and east edges. Every bank has its
# pins on its left edge, so the west stack is mirrored about the y axis to
# face the datapath column, and each lower bank is mirrored about the x
# axis to bring its read pins to the gap.
set west_x $core_margin
set east_x [expr {$core_margin + floor(($core_width - $bank_width) / $site_width) * $site_width}]
set upper_y [bank_y [expr {$mid_y + $bank_gap / 2.0}] 0]
set lower_y [bank_y [expr {$die_height - $upper_y - $bank_height}] 1]
set places [list \
  [list $west_x $lower_y R180] \
  [list $west_x $upper_y MY] \
  [list $east_x $lower_y MX] \
  [list $east_x $upper_y R0]]
foreach bank $banks place $places {
  lassign $place x y orientation
  place_macro -macro_name $bank -location [list $x $y] -orientation $orientation -exact
  [$block findInst $bank] setPlacementStatus FIRM
  puts [format "bank %s at (%.3f, %.3f) %s" $bank $x $y $orientation]
}

# Check that the banks lie inside the core, apart and on the grid
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach bank $banks {
  set box [[$block findInst $bank] getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "bank $bank lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "bank $bank is off the manufacturing grid"
  }
  foreach other $banks {
    if {$other eq $bank} continue
    set second [[$block findInst $other] getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
        [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      fail "banks $bank and $other overlap"
    }
  }
}
puts "banks placed legally"

# Cut rows around the banks and place taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $bank_halo -halo_width_y $bank_halo

# Keep cells out of the halos, in global placement too
set halo [ord::microns_to_dbu $bank_halo]
foreach bank $banks {
  set box [[$block findInst $bank] getBBox]
  set region [list [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
  create_blockage -region [lmap value $region {ord::dbu_to_microns $value}]
}

# Place the pins on the north edge in interface order, every fourth M5 track
set pins [port_bits $pin_order]
if {[llength $pins] != [llength [get_ports *]]} {
  fail "[llength [get_ports *]] ports, of which [llength $pins] are in the pin order"
}
set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]] getGridX]
set step [expr {$pin_track_step * ([lindex $m5_tracks 1] - [lindex $m5_tracks 0])}]
set first_track [expr {([llength $m5_tracks] - $pin_track_step * ([llength $pins] - 1)) / 2}]
set first [lindex $m5_tracks $first_track]
set pin_y [expr {$die_height - $pin_length / 2.0}]
set index 0
foreach pin $pins {
  set x [ord::dbu_to_microns [expr {$first + $index * $step}]]
  place_pin -pin_name $pin -layer $pin_layer -location [list $x $pin_y] -pin_size [list 0.024 $pin_length]
  incr index
}
puts [format "%d pins on %s, %.3f um apart, %.1f um to %.1f um" [llength $pins] $pin_layer \
  [ord::dbu_to_microns $step] [ord::dbu_to_microns $first] $x]

# Find the outer edge of the upper banks' write fields
set field_top 0
foreach bank $banks {
  foreach iterm [[$block findInst $bank] getITerms] {
    set bus [lindex [split [[$iterm getMTerm] getName] "\["] 0]
    if {$bus ni $band_avoids} continue
    set field_top [expr {max($field_top, [[$iterm getBBox] yMax])}]
  }
}

# Block a third of the M6 tracks in two bands, each reaching outwards from
# the write fields of its half, mirrored about mid-height
set layer [[ord::get_db_tech] findLayer $band_layer]
set tracks [[$block findTrackGrid $layer] getGridY]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set needed [expr {int(ceil([llength $tracks] * $band_share / 2.0))}]
set low [expr {$field_top + [ord::microns_to_dbu $band_pin_clearance]}]
set high [expr {$low + $needed * $pitch}]
if {$high > [$core yMax]} {
  fail "the upper band ends [ord::dbu_to_microns [expr {$high - [$core yMax]}]] um above the core"
}
set die [$block getDieArea]
set mid [expr {([$die yMin] + [$die yMax]) / 2}]
set blocked 0
foreach {y1 y2} [list $low $high [expr {2 * $mid - $high}] [expr {2 * $mid - $low}]] {
  odb::dbObstruction_create $block $layer [$die xMin] $y1 [$die xMax] $y2
  foreach y $tracks {
    if {$y >= $y1 && $y <= $y2} {
      incr blocked
    }
  }
  puts [format "M6 band %.3f to %.3f um" [ord::dbu_to_microns $y1] [ord::dbu_to_microns $y2]]
}
puts [format "M6 tracks blocked: %d of %d (%.1f%%)" $blocked [llength $tracks] \
  [expr {100.0 * $blocked / [llength $tracks]}]]

save_stage 1_floorplan
