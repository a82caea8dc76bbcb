# Top placement with repair

source flow/common.tcl
source flow/top_settings.tcl
source flow/spare_cells.tcl
load_stage $::env(BUILD_DIR)/5_scan_stitch.odb

# Hold each chain's last flop where the first placement put it. Its scan
# output net runs to the pin group in the north-west corner, and placed
# again with that net, the last flop of chain 0 moved 181 um west of its
# gated bank, behind a 130 um clock trunk.
set block [ord::get_db_block]
set chain_ends {}
foreach port [$block getBTerms] {
  if {![string match {scan_out*} [$port getName]]} continue
  foreach iterm [[$port getNet] getITerms] {
    set flop [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match SDF* [[$flop getMaster] getName]]} {
      $flop setPlacementStatus FIRM
      lappend chain_ends $flop
    }
  }
}
if {[llength $chain_ends] != $scan_core_chains + 1} {
  fail "found [llength $chain_ends] chain ends, expected [expr {$scan_core_chains + 1}]"
}
puts "[llength $chain_ends] chain ends held in place"

# Place again around the stitched chains
global_placement -density $place_density -timing_driven -incremental
foreach flop $chain_ends {
  $flop setPlacementStatus PLACED
}
estimate_parasitics -placement

# Keep the revision code's tie cells and add the spare gates ahead of the
# repairs, which leave both alone
keep_revision_ties
insert_spare_gates top

# Repair slew, load and fanout, then setup under ideal clocks
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H
estimate_parasitics -placement
repair_timing -setup

# Repair again the slews that the timing repair's rebuilt logic left, and
# cut long wires, those of the ports under case analysis too
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin \
  -max_wire_length $max_wire_length -case_ports

# Legalize
legalize
check_spares
check_revision_ties

estimate_parasitics -placement
report_worst_slack -max
report_design_area

save_stage 6_place
