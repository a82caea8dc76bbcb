# Slice scan stitching

source flow/common.tcl
source flow/slice_settings.tcl
load_stage $::env(BUILD_DIR)/4_global_place.odb

set block [ord::get_db_block]

# Collect the scan flops at their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]

# Cut the flops into stripes of equal count from west to east. Each chain
# runs down the west half of its stripe from the north edge and back up
# the east half, so that it starts and ends near its pins.
set report [open $::env(BUILD_DIR)/reports/scan_chains.rpt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set stripe [lrange $flops $first $last]
  set half [expr {[llength $stripe] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
  set up [lsort -integer -index 2 [lrange $stripe $half end]]

  # Start at the scan input
  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $net
  }

  # Thread every flop from its scan input to the output of the one before
  foreach flop [concat $down $up] {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }

  # End at the scan output, in place of the constant that the RTL drives
  set output [$block findBTerm "scan_out\[$chain\]"]
  set old [$output getNet]
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    $output disconnect
    odb::dbNet_destroy $old
  }
  $output connect $net

  puts $report "chain $chain: [llength $stripe] flops, from [[lindex $down 0 0] getName] to [[lindex $up end 0] getName]"
  puts "chain $chain: [llength $stripe] flops"
}
close $report

# Check every constraint after stitching and hold the supplies
check_constrained
check_supplies 1

save_stage 5_scan_stitch
write_verilog -remove_cells [list $tap_master] $::env(BUILD_DIR)/5_scan_stitch.v

# Copy the netlist without the scan outputs for the equivalence check,
# which compares the functional ports alone
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  odb::dbBTerm_destroy [$block findBTerm "scan_out\[$chain\]"]
}
file mkdir $::env(BUILD_DIR)/equiv/in
write_verilog -remove_cells [list $tap_master] $::env(BUILD_DIR)/equiv/in/seq_slice.net.v
