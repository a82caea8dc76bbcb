name,figure,value
seq_slice,bench_egress_msgs,18000
seq_slice,bench_ingress_msgs,18000
seq_slice,bench_latency_cycles,10
seq_slice,bench_window_cycles,6000
seq_slice,cell_area_um2,5136.99
seq_slice,core_area_um2,20987.8
seq_slice,die_area_um2,21628.3
seq_slice,excepted_endpoints,0
seq_slice,exceptions,2
seq_slice,hold_slack_ns,0.01273
seq_slice,period_ns,1.176
seq_slice,power_mw,36.7215
seq_slice,setup_slack_ns,0.237529
seq_slice,synth_cells,25221
seq_slice,timed_endpoints,27110
seq_slice,wire_length_um,369061
seq_slice_b0,bench_egress_msgs,18000
seq_slice_b0,bench_ingress_msgs,18000
seq_slice_b0,bench_latency_cycles,10
seq_slice_b0,bench_window_cycles,6000
seq_slice_b0,cell_area_um2,5137.02
seq_slice_b0,core_area_um2,20987.8
seq_slice_b0,die_area_um2,21628.3
seq_slice_b0,eco_cells_changed,3
seq_slice_b0,excepted_endpoints,0
seq_slice_b0,exceptions,2
seq_slice_b0,hold_slack_ns,0.007363
seq_slice_b0,period_ns,1.176
seq_slice_b0,power_mw,36.7214
seq_slice_b0,setup_slack_ns,0.237636
seq_slice_b0,synth_cells,25221
seq_slice_b0,timed_endpoints,27110
seq_slice_b0,wire_length_um,369060
seq_top,bench_egress_msgs,18000
seq_top,bench_ingress_msgs,18000
seq_top,bench_latency_cycles,10
seq_top,bench_window_cycles,6000
seq_top,cell_area_um2,11450.8
seq_top,core_area_um2,178552
seq_top,die_area_um2,180474
seq_top,egress_gmsg_s,2.55102
seq_top,excepted_endpoints,4738
seq_top,exceptions,10
seq_top,hold_slack_ns,0.010699
seq_top,ingress_gmsg_s,2.55102
seq_top,max_delays_ns,1.176
seq_top,period_ns,1.176
seq_top,power_mw,256.658
seq_top,setup_slack_ns,0.069379
seq_top,synth_cells,39359
seq_top,timed_endpoints,65162
seq_top,wire_length_um,1.20875e+06
seq_top_b0,bench_egress_msgs,18000
seq_top_b0,bench_ingress_msgs,18000
seq_top_b0,bench_latency_cycles,10
seq_top_b0,bench_window_cycles,6000
seq_top_b0,cell_area_um2,11504.3
seq_top_b0,core_area_um2,178552
seq_top_b0,die_area_um2,180474
seq_top_b0,eco_cells_changed,822
seq_top_b0,egress_gmsg_s,2.55102
seq_top_b0,excepted_endpoints,4738
seq_top_b0,exceptions,10
seq_top_b0,hold_slack_ns,0.0057
seq_top_b0,ingress_gmsg_s,2.55102
seq_top_b0,max_delays_ns,1.176
seq_top_b0,period_ns,1.176
seq_top_b0,power_mw,256.866
seq_top_b0,setup_slack_ns,0.070353
seq_top_b0,synth_cells,39359
seq_top_b0,timed_endpoints,65162
seq_top_b0,wire_length_um,1.20955e+06
