# Top scan flop swap

source flow/common.tcl
source flow/top_settings.tcl
load_stage $::env(BUILD_DIR)/2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace every flop but the synchronizers by its scan twin of the same
# drive and threshold, rebuilt under its own name with D, CLK and QN on
# their nets
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_pairs $master]} continue
  set name [$inst getName]
  if {[regexp $sync_pattern $name]} {
    lappend kept $name
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_pairs $master]] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "$swapped flops swapped for scan flops"
puts "[llength $kept] synchronizer flops kept out of the chains: [lsort $kept]"

# Fail on any other flop left without a scan twin
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]] &&
      ![string match ICG* [$master getName]] && ![regexp $sync_pattern [$inst getName]]} {
    fail "[$inst getName] ([$master getName]) has no scan twin"
  }
}

save_stage 3_scan_swap
