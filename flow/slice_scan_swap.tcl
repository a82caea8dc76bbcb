# Slice scan flop swap

source flow/common.tcl
source flow/slice_settings.tcl
load_stage $::env(BUILD_DIR)/2_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace every flop by its scan twin of the same drive and threshold.
# The twin has two more pins, which the database cannot swap in place, so
# each flop is rebuilt under its own name with D, CLK and QN on their nets.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_pairs $master]} continue
  set name [$inst getName]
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

# Fail on any flop left without a scan twin
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]] &&
      ![string match ICG* [$master getName]]} {
    fail "[$inst getName] ([$master getName]) has no scan twin"
  }
}

save_stage 3_scan_swap
