# B0 fill and final database

source flow/common.tcl
set level $::env(ECO_LEVEL)
source flow/${level}_settings.tcl
source flow/${level}_route_settings.tcl
source flow/${level}_corners.tcl
set round $::env(ECO_ROUND)
set final $::env(ECO_FINAL)
load_corners $::env(BUILD_DIR)/13_eco_route_$round.odb
set block [ord::get_db_block]

# Put back each A0 filler that no new, resized or moved cell overlaps
proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}
}
set restored 0
set dropped 0
set records [open $::env(BUILD_DIR)/12_eco_${round}_fillers.txt]
set changes [open $::env(BUILD_DIR)/reports/12_eco_${round}_changes.rpt]
set changed {}
foreach line [split [read $changes] "\n"] {
  if {[lindex $line 0] in {added resized moved}} {
    lappend changed [[$block findInst [lindex $line 1]] getBBox]
  }
}
close $changes
foreach line [split [read $records] "\n"] {
  if {$line eq ""} continue
  lassign $line name master x y orient
  set cell [[ord::get_db] findMaster $master]
  set x1 [expr {$x + [$cell getWidth]}]
  set y1 [expr {$y + [$cell getHeight]}]
  set clear 1
  foreach box $changed {
    if {[overlaps $box $x $y $x1 $y1]} {
      set clear 0
      break
    }
  }
  if {!$clear} {
    incr dropped
    continue
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
close $records
puts "$restored A0 fillers put back, $dropped gave way to changed cells"

# Fill what is left with new fillers
filler_placement -prefix FILLER_B0_${round}_ $filler_cells
check_placement -verbose

# Join every new supply pin, and check the grid
global_connect
check_supplies 1

save_stage $final
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $::env(BUILD_DIR)/$final.v
