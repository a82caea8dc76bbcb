# Top power grid

source flow/common.tcl
source flow/top_settings.tcl
load_stage $::env(BUILD_DIR)/1_floorplan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 pitch and offset from the slice columns
# The drop analysis takes each slice's current at the middle of its M6
# straps, so a VDD and VSS pair of M7 straps crosses the middle of every
# column. The pitch is the nearest to the setting that divides the column
# pitch.
set block [ord::get_db_block]
set centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    set box [$inst getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set centres [lsort -integer -unique $centres]
set column_pitch [ord::dbu_to_microns [expr {[lindex $centres 1] - [lindex $centres 0]}]]
set m7_pitch [expr {round(1000.0 * $column_pitch / round($column_pitch / $m7_strap_pitch)) / 1000.0}]
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set pair_start [expr {[ord::dbu_to_microns [lindex $centres 0]] - $m7_strap_width - $m7_strap_spacing / 2.0}]
set m7_offset [expr {round(1000.0 * fmod($pair_start - $core_x, $m7_pitch)) / 1000.0}]
puts [format "M7 straps every %.3f um from %.3f um, columns %.3f um apart" $m7_pitch $m7_offset $column_pitch]

# M9 pitch and offset from the slice columns too, with a whole number of
# bump columns in each, so that a VDD and a VSS bump column stand within
# 3 um of the middle of every slice. With bumps 50 um apart on a fixed
# grid, the slices of the two eastern columns dropped 13 to 17 mV and the
# western ones, near a bump column, 9 to 11 mV.
set strap_step [expr {round($bump_pitch / $m9_strap_pitch)}]
set m9_count [expr {$strap_step * round($column_pitch / $m9_strap_pitch / $strap_step)}]
set m9_pitch [expr {round(1000.0 * $column_pitch / $m9_count) / 1000.0}]
set m9_spacing [expr {floor(1000.0 * ($m9_pitch / 2.0 - $m9_strap_width)) / 1000.0 - 0.002}]
set pair_start [expr {[ord::dbu_to_microns [lindex $centres 0]] - $m9_strap_width - $m9_spacing / 2.0}]
set m9_offset [expr {round(1000.0 * fmod($pair_start - $core_x, $m9_pitch)) / 1000.0}]
puts [format "M9 straps every %.3f um from %.3f um, bumps on every %d of a rail" $m9_pitch $m9_offset $strap_step]

# Rails on M1 and M2, straps on M7, M8 and M9
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing \
  -pitch $m8_strap_pitch -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing $m9_spacing \
  -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Join the slices' M6 supply pins to the M7 straps above them
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

# Bumps
# Each bump is a supply pin of the top, a pad on one M9 strap of its rail.
# The bumps of one rail stand on every fourth of its straps, 50 um apart
# along each, and the two rails are offset by half that pitch in y.
set tech [ord::get_db_tech]
set m9 [$tech findLayer M9]
set core [$block getCoreArea]
set pad [ord::microns_to_dbu $bump_pad]
set pitch [ord::microns_to_dbu $bump_pitch]
set points [open $::env(BUILD_DIR)/reports/bump_points.txt w]
foreach net_name {VDD VSS} shift {0 1} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq $m9 && ![$wire isVia]} {
        lappend straps [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
      }
    }
  }
  set straps [lsort -unique -integer -index 0 $straps]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set count 0

  # Count the bump straps from the one nearest the first slice's middle
  set nearest 0
  foreach strap $straps index [lsearch -all $straps *] {
    set distance [expr {abs(([lindex $strap 0] + [lindex $strap 1]) / 2 - [lindex $centres 0])}]
    if {$index == 0 || $distance < $best} {
      set best $distance
      set nearest $index
    }
  }
  foreach strap $straps index [lsearch -all $straps *] {
    if {($index - $nearest) % $strap_step} continue
    lassign $strap x_low x_high y_low y_high
    set x [expr {($x_low + $x_high) / 2}]

    # Start the column higher where the strap ends inside the first pad,
    # because a pad must lie on its strap
    set first [expr {[$core yMin] + $pitch / 4 + $shift * $pitch / 2}]
    set first [expr {max($first, $y_low + $pad / 2)}]
    for {set y $first} {$y + $pad / 2 <= $y_high} {incr y $pitch} {
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m9 $x_low [expr {$y - $pad / 2}] $x_high [expr {$y + $pad / 2}]
      $pin setPlacementStatus FIRM
      foreach offset {-6 0 6} {
        puts $points [format "%s M9 %.3f %.3f" $net_name [ord::dbu_to_microns $x] \
          [expr {[ord::dbu_to_microns $y] + $offset}]]
      }
      incr count
    }
  }
  puts "$count bumps on $net_name"
}
close $points

check_supplies

save_stage 2_pdn
