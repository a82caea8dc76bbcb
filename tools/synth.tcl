# Synthesis script for gatesyn

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Libraries
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# Keep flops mappable to scan twins and leave clock gates to the RTL.
# DFFHQx4 has no scan twin, SDF* and ICG* come from the layout and the
# wrappers, the RVT library only serves the wrapper's clock gate, and the
# x1p and xp cells are barred as the platform bars them for routing.
set_dont_use {
  *_ASAP7_75t_R DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHL* DLL* SDF* ICG*
  *x1p*_ASAP7* *xp*_ASAP7*
}
unset_dont_use ICGx1_ASAP7_75t_R

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Design
set_reset_inputs $::env(SYNTH_RESETS)
read_rtl -top $top -language 1800-2017 {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
synthesize -stages $out/stages
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 -format end > $out/endpoints.rpt
report_checks -path_count 5 > $out/paths.rpt
report_wns > $out/wns.rpt

# Netlist and register record
write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv
