# Slice global route

source flow/common.tcl
source flow/slice_settings.tcl
source flow/slice_route_settings.tcl
source flow/slice_corners.tcl
load_corners $::env(BUILD_DIR)/8_repair.odb

# Read the congestion report: gcell edges whose use passes the capacity
# that the adjustment leaves, while the router found free tracks there
proc read_congestion {report} {
  set edges 0
  set worst 0
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] "\n"] {
      if {[regexp {congestion:(\d+)} $line -> over]} {
        incr edges
        set worst [expr {max($worst, $over)}]
      }
    }
    close $file
  }
  puts "congestion: $edges gcell edges over the adjusted capacity, by at most $worst tracks"
}

# Route on the grid. The router stops on any overflow of the real tracks,
# so that detailed routing never starts on one.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
set congestion $::env(BUILD_DIR)/reports/congestion.rpt
file delete $congestion
global_route -congestion_iterations $congestion_iterations -congestion_report_file $congestion
read_congestion $congestion

# Repair slew and setup on the routed estimates, with scan_en free while
# slew is repaired. Hold is left out of this session, as at the repair stage.
estimate_parasitics -global_routing
upsize_clock_buffers $clock_upsize_aim $clock_buffers
print_slack "before repair"
repair_slew scan_en
set_false_path -hold -from [all_clocks]
repair_timing -setup -setup_margin $setup_margin

# Legalize and route the moved nets again
global_route -start_incremental
detailed_placement
check_placement -verbose
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
read_congestion $congestion
check_supplies 1

estimate_parasitics -global_routing
print_slack "after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

save_stage 9_global_route
write_guides $::env(BUILD_DIR)/9_global_route.guide
