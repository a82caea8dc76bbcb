# Spare cells

source flow/spare_settings.tcl

# Count the standard cells of the rows, taps, fillers and blocks aside, with
# their area in um2
proc spare_cell_census {} {
  set count 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $::tap_master || [string match FILLER* [$master getName]]} continue
    incr count
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return [list $count $area]
}

proc spare_find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    fail "no cell $name"
  }
  return $master
}

proc spare_box {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Return the pieces of the rows that no placement blockage and no block
# with its halo covers, as {x_low x_high y orient site_width row_x} in DBU
proc spare_row_pieces {} {
  set block [ord::get_db_block]
  set blocked {}
  foreach blockage [$block getBlockages] {
    lappend blocked [spare_box [$blockage getBBox]]
  }
  set clearance [ord::microns_to_dbu $::spare_block_clearance]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [spare_box [$inst getBBox]] x0 y0 x1 y1
    lappend blocked [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] \
      [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
  }
  set pieces {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set spans [list [list [$box xMin] [$box xMax]]]
    foreach cover $blocked {
      lassign $cover bx0 by0 bx1 by1
      if {$by1 <= $y || $by0 >= [$box yMax]} continue
      set kept {}
      foreach span $spans {
        lassign $span low high
        if {$bx1 <= $low || $bx0 >= $high} {
          lappend kept $span
          continue
        }
        if {$bx0 > $low} {
          lappend kept [list $low $bx0]
        }
        if {$bx1 < $high} {
          lappend kept [list $bx1 $high]
        }
      }
      set spans $kept
    }
    set site_width [[$row getSite] getWidth]
    foreach span $spans {
      lappend pieces [list {*}$span $y [$row getOrient] $site_width [$box xMin]]
    }
  }
  if {![llength $pieces]} {
    fail "no free rows"
  }
  return $pieces
}

# Return the point of the rows nearest x y, on the site grid, with room for
# a cell of the given width: {x y orient}
proc spare_snap {pieces x y {width 0}} {
  set best ""
  set best_distance 0
  foreach piece $pieces {
    lassign $piece low high row_y orient site_width row_x
    if {$high - $low < $width} continue
    set column [expr {min(max($x, $low), $high - $width)}]
    set column [expr {$row_x + int(round(double($column - $row_x) / $site_width)) * $site_width}]
    if {$column < $low} {
      incr column $site_width
    }
    if {$column + $width > $high} {
      incr column -$site_width
    }
    set distance [expr {abs($column - $x) + abs($row_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $column $row_y $orient]
      set best_distance $distance
    }
  }
  return $best
}

proc spare_connect_inputs {inst net} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
      $iterm connect $net
    }
  }
}

proc spare_create {name master_name x y orient} {
  set inst [odb::dbInst_create [ord::get_db_block] [spare_find_master $master_name] $name]
  if {$inst eq "NULL"} {
    fail "cannot create $name"
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Split cells {x y unit} into groups, sorted along x, and return each
# group's centre with the unit that holds most of its cells
proc spare_groups {cells groups} {
  set cells [lsort -real -index 0 $cells]
  set total [llength $cells]
  set found {}
  for {set group 0} {$group < $groups} {incr group} {
    set first [expr {$group * $total / $groups}]
    set last [expr {($group + 1) * $total / $groups - 1}]
    set sum_x 0.0
    set sum_y 0.0
    set units {}
    foreach cell [lrange $cells $first $last] {
      lassign $cell x y unit
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      dict incr units $unit
    }
    set size [expr {$last - $first + 1}]
    set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $units] 0]
    lappend found [list [expr {$sum_x / $size}] [expr {$sum_y / $size}] $unit]
  }
  return $found
}

# Insert the spare gates of a level after global placement: one cluster in
# every bin that holds enough registers of a target unit, at least a
# minimum for each unit, the rest of the count by the bins' registers,
# then one in every tile with rows and no cluster. Each gate has its inputs on the
# cluster's tie-low net and its output open, and gates, ties and both tie
# nets are dont_touch, so that no repair uses or removes them. The
# legalization that follows places them.
proc insert_spare_gates {level} {
  global spare_prefix spare_gates spare_tie_low spare_tie_high spare_flop spare_share spare_bin spare_tile
  set block [ord::get_db_block]
  set units [set ::spare_units_$level]
  lassign [spare_cell_census] cells_before area_before
  set cluster_size [expr {[llength $spare_gates] / 2 + 3}]
  set wanted [expr {max(1, int(round($spare_share * $cells_before / $cluster_size)))}]
  puts "spare cells: $cells_before cells, $wanted clusters for the target units"

  # Find the target units' cells, by name
  set found {}
  set bins {}
  set bin [ord::microns_to_dbu $spare_bin]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach {unit pattern} $units {
      if {![string match $pattern $name]} continue
      lassign [spare_box [$inst getBBox]] x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      dict incr found $unit
      dict lappend bins [list [expr {$x / $bin}] [expr {$y / $bin}]] [list $x $y $unit]
      break
    }
  }
  foreach {unit pattern} $units {
    if {![dict exists $found $unit]} {
      fail "no cell matches $pattern of unit $unit"
    }
    puts "  unit $unit: [dict get $found $unit] cells"
  }

  # Give one cluster to every bin that holds enough of one unit's
  # registers, at the centre of those registers
  set points {}
  set quotas {}
  dict for {key members} $bins {
    foreach {unit pattern} $units {
      set own [lsearch -all -inline -index 2 $members $unit]
      if {[llength $own] < $::spare_bin_registers} continue
      lappend points {*}[spare_groups $own 1]
      dict set quotas $key 1
      break
    }
  }
  puts "spare cells: [llength $points] clusters in bins of $::spare_bin_registers or more target registers"

  # Bring every target unit up to its minimum, with the added clusters
  # spread over that unit's own cells
  foreach {unit pattern} $units {
    set have [llength [lsearch -all -index 2 $points $unit]]
    set missing [expr {$::spare_unit_minimum - $have}]
    if {$missing <= 0} continue
    set own {}
    dict for {key members} $bins {
      lappend own {*}[lsearch -all -inline -index 2 $members $unit]
    }
    puts "  unit $unit: $have clusters in its bins, $missing more to reach $::spare_unit_minimum"
    lappend points {*}[spare_groups $own $missing]
  }

  # Give what is left of the count to the bins by their cell counts, the
  # largest remainders first
  set left [expr {$wanted - [llength $points]}]
  if {$left > 0} {
    set total [tcl::mathop::+ {*}[lmap {key members} $bins {llength $members}]]
    set extra {}
    set given 0
    set remainders {}
    dict for {key members} $bins {
      set share [expr {double($left) * [llength $members] / $total}]
      dict set extra $key [expr {int($share)}]
      incr given [expr {int($share)}]
      lappend remainders [list $key [expr {$share - int($share)}]]
    }
    foreach item [lsort -real -decreasing -index 1 $remainders] {
      if {$given >= $left} break
      dict incr extra [lindex $item 0]
      incr given
    }
    dict for {key count} $extra {
      if {$count == 0} continue
      set already [expr {[dict exists $quotas $key] ? [dict get $quotas $key] : 0}]
      set groups [spare_groups [dict get $bins $key] [expr {$already + $count}]]
      lappend points {*}[lrange $groups $already end]
    }
  }
  puts "spare cells: [llength $points] clusters for the target units"

  # Add one cluster to every tile that has room in its rows and none yet
  set members [list tie_low $spare_tie_low tie_high $spare_tie_high {*}$spare_gates]
  set width 0
  foreach {suffix master} $members {
    incr width [[spare_find_master $master] getWidth]
  }
  set pieces [spare_row_pieces]
  set core [$block getCoreArea]
  set tile_columns [expr {max(1, int(round([ord::dbu_to_microns [$core dx]] / $spare_tile)))}]
  set tile_rows [expr {max(1, int(round([ord::dbu_to_microns [$core dy]] / $spare_tile)))}]
  set tile_width [expr {double([$core dx]) / $tile_columns}]
  set tile_height [expr {double([$core dy]) / $tile_rows}]
  set floor 0
  for {set column 0} {$column < $tile_columns} {incr column} {
    for {set row 0} {$row < $tile_rows} {incr row} {
      set x0 [expr {[$core xMin] + $column * $tile_width}]
      set y0 [expr {[$core yMin] + $row * $tile_height}]
      set x1 [expr {$x0 + $tile_width}]
      set y1 [expr {$y0 + $tile_height}]
      set taken 0
      foreach point $points {
        lassign $point x y
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          set taken 1
          break
        }
      }
      if {$taken} continue
      set length 0.0
      set sum_x 0.0
      set sum_y 0.0
      foreach piece $pieces {
        lassign $piece low high y
        if {$y < $y0 || $y >= $y1} continue
        set low [expr {max($low, $x0)}]
        set high [expr {min($high, $x1)}]
        if {$high <= $low} continue
        set length [expr {$length + $high - $low}]
        set sum_x [expr {$sum_x + ($high - $low) * ($low + $high) / 2.0}]
        set sum_y [expr {$sum_y + ($high - $low) * $y}]
      }
      if {$length < $width} continue
      lappend points [list [expr {$sum_x / $length}] [expr {$sum_y / $length}] floor]
      incr floor
    }
  }
  puts "spare cells: $floor floor clusters in $tile_columns x $tile_rows tiles"

  # Create each cluster along a row from its point: ties first, then the
  # gates
  set report [open $::env(BUILD_DIR)/reports/spare_clusters.rpt w]
  set index 0
  set regions {}
  foreach point $points {
    lassign $point x y region
    set place [spare_snap $pieces [expr {round($x)}] [expr {round($y)}] $width]
    if {$place eq ""} {
      fail "no row holds a spare cluster near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
    }
    lassign $place column row_y orient
    set cluster $spare_prefix$index
    set low [odb::dbNet_create $block ${cluster}_low]
    set high [odb::dbNet_create $block ${cluster}_high]
    foreach {suffix master} $members {
      set inst [spare_create ${cluster}_$suffix $master $column $row_y $orient]
      incr column [[$inst getMaster] getWidth]
      switch $suffix {
        tie_low {[$inst findITerm L] connect $low}
        tie_high {[$inst findITerm H] connect $high}
        default {spare_connect_inputs $inst $low}
      }
      $inst setDoNotTouch 1
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    dict incr regions $region
    puts $report [format "cluster %d %s %.2f %.2f" $index $region \
      [ord::dbu_to_microns [lindex $place 0]] [ord::dbu_to_microns $row_y]]
    incr index
  }
  close $report
  global_connect

  # Report the clusters by region and the spares' share
  lassign [spare_cell_census] cells_after area_after
  set spares [expr {$cells_after - $cells_before}]
  set spare_area [expr {$area_after - $area_before}]
  puts "spare cells: $index clusters, $spares gates and ties"
  dict for {region count} $regions {
    puts "  region $region: $count clusters"
  }
  puts [format "spare cells: %.2f%% of cells, %.2f%% of cell area (%.1f um2)" \
    [expr {100.0 * $spares / $cells_after}] [expr {100.0 * $spare_area / $area_after}] $spare_area]
}

# Return the spare instances, or fail when none is found
proc spare_instances {} {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $::spare_prefix [$inst getName]] == 0} {
      lappend spares $inst
    }
  }
  if {![llength $spares]} {
    fail "no spare cells in the database"
  }
  return $spares
}

# Insert each cluster's flop after the tree is built, beside its tie-low
# cell, with clock and data on the tie-low net, outside the chains
proc insert_spare_flops {} {
  global spare_prefix spare_flop
  set block [ord::get_db_block]
  set added 0
  foreach net [$block getNets] {
    if {![regexp "^${spare_prefix}(\\d+)_low\$" [$net getName] -> index]} continue
    set tie [$block findInst ${spare_prefix}${index}_tie_low]
    if {$tie eq "NULL"} {
      fail "spare cluster $index has no tie-low cell"
    }
    lassign [$tie getLocation] x y
    set flop [spare_create ${spare_prefix}${index}_flop $spare_flop $x $y [$tie getOrient]]
    $net setDoNotTouch 0
    spare_connect_inputs $flop $net
    $net setDoNotTouch 1
    $flop setDoNotTouch 1
    incr added
  }
  if {!$added} {
    fail "no spare cluster takes a flop"
  }
  global_connect
  puts "spare cells: $added flops added"
}

# Fail unless every spare, its tie nets and the revision ties are still
# dont_touch, and report the spares by type
proc check_spares {} {
  set types {}
  foreach inst [spare_instances] {
    if {![$inst isDoNotTouch]} {
      fail "spare [$inst getName] is not dont_touch"
    }
    dict incr types [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isDoNotTouch]} {
        fail "net [$net getName] of spare [$inst getName] is not dont_touch"
      }
    }
  }
  dict for {type count} $types {
    puts [format "  %-24s %4d" $type $count]
  }
  puts "spare cells: [tcl::mathop::+ {*}[dict values $types]] spares, all dont_touch"
}

# Keep the revision code's tie cells: dont_touch on both cells of each bit
# and their nets, before the tie repair would replace them, and each
# high cell placed on the site beside its low cell, held firm so that
# legalization places the other cells around the pair
proc keep_revision_ties {} {
  global revision_tie_pattern revision_bits
  set block [ord::get_db_block]
  set pairs {}
  foreach inst [$block getInsts] {
    if {[regexp $revision_tie_pattern [$inst getName] -> bit side]} {
      dict set pairs $bit $side $inst
    }
  }
  if {[dict size $pairs] != $revision_bits} {
    fail "found revision ties for [dict size $pairs] bits, expected $revision_bits"
  }

  # Keep the cells of fixed placement, taps among them, out of the pairs'
  # sites
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
      lappend fixed [spare_box [$inst getBBox]]
    }
  }
  set pieces [spare_row_pieces]
  dict for {bit sides} $pairs {
    if {![dict exists $sides low] || ![dict exists $sides high]} {
      fail "revision bit $bit lacks a tie cell"
    }
    set low [dict get $sides low]
    set high [dict get $sides high]
    foreach inst [list $low $high] {
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
    }

    # Slide along the row from the low cell's place to the first pair of
    # sites that no fixed cell covers
    set width [expr {[[$low getMaster] getWidth] + [[$high getMaster] getWidth]}]
    lassign [$low getLocation] x y
    set site_width [lindex $pieces 0 4]
    set place ""
    for {set step 0} {$step < 200 && $place eq ""} {incr step} {
      foreach direction {1 -1} {
        set try [spare_snap $pieces [expr {$x + $direction * $step * $site_width}] $y $width]
        lassign $try column row_y
        set height [[$low getMaster] getHeight]
        set clear 1
        foreach box $fixed {
          lassign $box bx0 by0 bx1 by1
          if {$bx0 < $column + $width && $column < $bx1 && $by0 < $row_y + $height && $row_y < $by1} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set place $try
          break
        }
      }
    }
    if {$place eq ""} {
      fail "no free sites for the tie cells of revision bit $bit"
    }
    lassign $place column row_y orient
    foreach inst [list $low $high] {
      $inst setOrient $orient
      $inst setLocation $column $row_y
      $inst setPlacementStatus FIRM
      lappend fixed [spare_box [$inst getBBox]]
      incr column [[$inst getMaster] getWidth]
    }
    puts [format "revision bit %d: tie cells at %.3f %.3f um" $bit [ord::dbu_to_microns [lindex $place 0]] \
      [ord::dbu_to_microns $row_y]]
  }
}

# Fail unless both tie cells of each revision bit are dont_touch and stand
# side by side in one row
proc check_revision_ties {} {
  global revision_tie_pattern revision_bits revision_gap_sites
  set pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $revision_tie_pattern [$inst getName] -> bit side]} {
      dict set pairs $bit $side $inst
    }
  }
  if {[dict size $pairs] != $revision_bits} {
    fail "found revision ties for [dict size $pairs] bits, expected $revision_bits"
  }
  set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
  dict for {bit sides} $pairs {
    set low [dict get $sides low]
    set high [dict get $sides high]
    lassign [spare_box [$low getBBox]] low_x0 low_y0 low_x1
    lassign [spare_box [$high getBBox]] high_x0 high_y0 high_x1
    set gap [expr {max($high_x0 - $low_x1, $low_x0 - $high_x1)}]
    if {![$low isDoNotTouch] || ![$high isDoNotTouch] || $low_y0 != $high_y0 || $gap < 0 ||
        $gap > $revision_gap_sites * $site_width} {
      fail "revision bit $bit: tie cells not side by side, or not dont_touch"
    }
  }
  puts "revision ties: $revision_bits bits, each pair side by side and dont_touch"
}
