# Top floorplan

source flow/common.tcl
source flow/top_settings.tcl

# Netlist
read_libraries
read_verilog $::env(NETLIST)
link_design seq_top
read_constraints

# Outline from the slice's size
set db [ord::get_db]
set master [$db findMaster $slice_master]
if {$master eq "NULL"} {
  fail "no LEF for $slice_master"
}
set slice_width [ord::dbu_to_microns [$master getWidth]]
set slice_height [ord::dbu_to_microns [$master getHeight]]
set site [find_site $site_name]
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-6) * $grid}
}
set west_x [snap_up $west_region $slice_grid]
set slice_pitch [snap_up [expr {$slice_width + $channel}] $slice_grid]
set die_width [snap_up [expr {$west_x + 2 * $slice_pitch + $slice_width + $east_region}] $site_width]
set south_y [snap_up $margin $row_height]
set spine_height [snap_up $spine $row_height]
set spine_low [expr {$south_y + $slice_height}]
set north_y [expr {$spine_low + $spine_height}]
set die_height [expr {$north_y + $slice_height + $south_y}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_layers
puts [format "die %.3f x %.3f um, slices %.3f x %.3f um" $die_width $die_height $slice_width $slice_height]
puts [format "channels %.3f um, spine %.3f um, west region %.3f um, east region %.3f um" \
  [expr {$slice_pitch - $slice_width}] $spine_height $west_x \
  [expr {$die_width - $west_x - 2 * $slice_pitch - $slice_width}]]

set block [ord::get_db_block]

# Find the slices
set slices [instances_of $slice_master 6]

# Place slices 0 to 2 as the north row, mirrored about the x axis so that
# their pins face the spine, and slices 3 to 5 as the south row as drawn
foreach name $slices {
  if {![regexp {\[(\d+)\\?\]} $name -> index]} {
    fail "cannot tell the index of slice $name"
  }
  set column [expr {$index % 3}]
  set x [expr {$west_x + $column * $slice_pitch}]
  if {$index < 3} {
    set y $north_y
    set orientation MX
  } else {
    set y $south_y
    set orientation R0
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "slice %s at (%.3f, %.3f) %s" $name $x $y $orientation]
}

# Check that every slice pin lies on a top M5 track
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_tracks [$m5_grid getGridX]
set m5_origin [lindex $m5_tracks 0]
set m5_pitch [expr {[lindex $m5_tracks 1] - $m5_origin}]
foreach name $slices {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {($centre - $m5_origin) % $m5_pitch} {
      fail "$name/[[$iterm getMTerm] getName] lies off the M5 tracks"
    }
  }
}
puts "every slice pin lies on an M5 track"

# Cut rows around the slices and drop the pieces left in the channels,
# which stay plain
cut_rows -halo_width_x $slice_halo -halo_width_y $slice_halo
set slice_west [tcl::mathfunc::min {*}[lmap name $slices {[[$block findInst $name] getBBox] xMin}]]
set slice_east [tcl::mathfunc::max {*}[lmap name $slices {[[$block findInst $name] getBBox] xMax}]]
set dropped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > $slice_west && [$box xMax] < $slice_east} {
    odb::dbRow_destroy $row
    incr dropped
  }
}
puts "$dropped row pieces dropped from the channels"

# Place taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $slice_halo -halo_width_y $slice_halo

# Block placement over each row of slices, its channels and the margin
# behind it, so that the top's cells stay in the spine and the port
# regions. With rows in the channels, repeaters placed there away from the
# spine left their wires to cross a whole slice with no room for another,
# and 90 nets broke the 120 ps slew limit.
set halo [ord::microns_to_dbu $slice_halo]
set die [$block getDieArea]
foreach row {north south} {
  set boxes {}
  foreach name $slices {
    set box [[$block findInst $name] getBBox]
    if {([$box yMin] > [$die yMin] + [$die dy] / 2) == ($row eq "north")} {
      lappend boxes $box
    }
  }
  set west [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - $halo}]
  set east [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] + $halo}]
  if {$row eq "north"} {
    set low [expr {[[lindex $boxes 0] yMin] - $halo}]
    set high [$die yMax]
  } else {
    set low [$die yMin]
    set high [expr {[[lindex $boxes 0] yMax] + $halo}]
  }
  odb::dbBlockage_create $block $west $low $east $high
}

# Pins
# Each edge's pins are placed on its layer's tracks at an even step,
# centred on the given point
proc place_edge_pins {pins layer edge centre step} {
  global block die_width die_height pin_length pin_width
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {west east}} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set origin [ord::dbu_to_microns [lindex $tracks 0]]
  set pitch [ord::dbu_to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
  set step [expr {max(1, round($step / $pitch)) * $pitch}]
  set first [expr {$centre - $step * ([llength $pins] - 1) / 2.0}]
  set first [expr {$origin + round(($first - $origin) / $pitch) * $pitch}]
  set index 0
  foreach pin $pins {
    set along [expr {$first + $index * $step}]
    switch $edge {
      west {set location [list [expr {$pin_length / 2.0}] $along]; set size [list $pin_length $pin_width]}
      east {set location [list [expr {$die_width - $pin_length / 2.0}] $along]; set size [list $pin_length $pin_width]}
      north {set location [list $along [expr {$die_height - $pin_length / 2.0}]]; set size [list $pin_width $pin_length]}
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
    incr index
  }
  puts [format "%d pins on the %s edge, %s, %.3f um apart from %.3f to %.3f um" \
    [llength $pins] $edge $layer $step $first [expr {$first + $step * ([llength $pins] - 1)}]]
}

# Interleave the data bits of the three links. The valid and flow control
# bits, and the given data bits, stand in the middle, at the spine.
proc link_pins {prefix valid control middle} {
  set centre {}
  foreach signal [list $valid $control] {
    foreach link {0 1 2} {
      lappend centre "$prefix${link}_$signal"
    }
  }
  set outer {}
  for {set bit 0} {$bit < 256} {incr bit} {
    foreach link {0 1 2} {
      if {$bit in $middle} {
        lappend centre "$prefix${link}_data\[$bit\]"
      } else {
        lappend outer "$prefix${link}_data\[$bit\]"
      }
    }
  }
  set half [expr {[llength $outer] / 2}]
  return [concat [lrange $outer 0 [expr {$half - 1}]] $centre [lrange $outer $half end]]
}

# Ingress over most of the west edge, beside their buffers. The stream
# number (bits 39:32) feeds the dispatcher's slice decode in the first
# cycle, so it joins the valid bits at the spine.
set west_pins [link_pins ing valid credit $stream_bits]
set west_step [expr {$west_pin_span * $die_height / ([llength $west_pins] - 1)}]
place_edge_pins $west_pins $edge_pin_layer west [expr {$die_height / 2.0}] $west_step

# Egress centred on the spine
set spine_mid [expr {$spine_low + $spine_height / 2.0}]
set east_pins [link_pins egr valid ready {}]
place_edge_pins $east_pins $edge_pin_layer east $spine_mid $east_pin_step

# Retransmit and test over the west port region, clocks, resets and APB
# over the east one. Chain 8 threads the APB flops, so its pins join the
# APB group.
set west_group [port_bits $north_west_pins]
set east_group [port_bits $north_east_pins]
set west_group [lmap pin $west_group {expr {$pin in $apb_chain_pins ? [continue] : $pin}}]
lappend east_group {*}$apb_chain_pins
set east_x [expr {$west_x + 2 * $slice_pitch + $slice_width}]
place_edge_pins $west_group $north_pin_layer north [expr {$west_x / 2.0}] $north_pin_step
place_edge_pins $east_group $north_pin_layer north [expr {($east_x + $die_width) / 2.0}] $north_pin_step
set placed [concat $west_pins $east_pins $west_group $east_group]
if {[llength $placed] != [llength [get_ports *]]} {
  fail "[llength [get_ports *]] ports, of which [llength $placed] are placed"
}

save_stage 1_floorplan
