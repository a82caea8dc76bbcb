# Top parasitics for flat timing

set_thread_count $::env(CHECK_THREADS)

# Read the views and the final database
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_db $::env(TOP_DB)

# Extract the routed wires. The kit has one set of extraction rules, so
# the one file serves both corners. EXTRACT_OPTIONS may keep a layout with
# shorts, whose timing is then only an estimate.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules {*}$::env(EXTRACT_OPTIONS)
write_spef $::env(SPEF_FILE)
puts "wrote $::env(SPEF_FILE)"
