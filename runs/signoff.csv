name,figure,value
seq_slice,bench_egress_msgs,18000
seq_slice,bench_ingress_msgs,18000
seq_slice,bench_latency_cycles,10
seq_slice,bench_window_cycles,6000
seq_slice,cell_area_um2,5286.08
seq_slice,core_area_um2,20987.8
seq_slice,die_area_um2,21628.3
seq_slice,excepted_endpoints,0
seq_slice,exceptions,2
seq_slice,hold_slack_ns,0.00918
seq_slice,period_ns,1.176
seq_slice,power_mw,36.8641
seq_slice,setup_slack_ns,0.152331
seq_slice,synth_cells,25310
seq_slice,timed_endpoints,27110
seq_slice,wire_length_um,366103
seq_slice_b0,bench_egress_msgs,18000
seq_slice_b0,bench_ingress_msgs,18000
seq_slice_b0,bench_latency_cycles,10
seq_slice_b0,bench_window_cycles,6000
seq_slice_b0,cell_area_um2,5292.73
seq_slice_b0,core_area_um2,20987.8
seq_slice_b0,die_area_um2,21628.3
seq_slice_b0,eco_cells_changed,110
seq_slice_b0,excepted_endpoints,0
seq_slice_b0,exceptions,2
seq_slice_b0,hold_slack_ns,0.007398
seq_slice_b0,period_ns,1.176
seq_slice_b0,power_mw,36.8782
seq_slice_b0,setup_slack_ns,0.152568
seq_slice_b0,synth_cells,25310
seq_slice_b0,timed_endpoints,27110
seq_slice_b0,wire_length_um,366324
seq_top,bench_egress_msgs,18000
seq_top,bench_ingress_msgs,18000
seq_top,bench_latency_cycles,10
seq_top,bench_window_cycles,6000
seq_top,cell_area_um2,11238.7
seq_top,core_area_um2,178552
seq_top,die_area_um2,180474
seq_top,egress_gmsg_s,2.55102
seq_top,excepted_endpoints,4754
seq_top,exceptions,10
seq_top,hold_slack_ns,0.010187
seq_top,ingress_gmsg_s,2.55102
seq_top,max_delays_ns,1.176
seq_top,period_ns,1.176
seq_top,power_mw,257.056
seq_top,setup_slack_ns,0.057875
seq_top,synth_cells,39677
seq_top,timed_endpoints,65172
seq_top,wire_length_um,1.2242e+06
seq_top_a1,a1_cells_changed,0
seq_top_a1,bench_egress_msgs,18000
seq_top_a1,bench_ingress_msgs,18000
seq_top_a1,bench_latency_cycles,10
seq_top_a1,bench_window_cycles,6000
seq_top_a1,cell_area_um2,11238.7
seq_top_a1,core_area_um2,178552
seq_top_a1,die_area_um2,180474
seq_top_a1,egress_gmsg_s,2.55102
seq_top_a1,excepted_endpoints,4754
seq_top_a1,exceptions,10
seq_top_a1,hold_slack_ns,0.010187
seq_top_a1,ingress_gmsg_s,2.55102
seq_top_a1,max_delays_ns,1.176
seq_top_a1,period_ns,1.176
seq_top_a1,power_mw,257.057
seq_top_a1,setup_slack_ns,0.057769
seq_top_a1,synth_cells,40510
seq_top_a1,timed_endpoints,65172
seq_top_a1,wire_length_um,1.22449e+06
seq_top_b0,bench_egress_msgs,18000
seq_top_b0,bench_ingress_msgs,18000
seq_top_b0,bench_latency_cycles,10
seq_top_b0,bench_window_cycles,6000
seq_top_b0,cell_area_um2,11246.2
seq_top_b0,core_area_um2,178552
seq_top_b0,die_area_um2,180474
seq_top_b0,eco_cells_changed,229
seq_top_b0,egress_gmsg_s,2.55102
seq_top_b0,excepted_endpoints,4754
seq_top_b0,exceptions,10
seq_top_b0,hold_slack_ns,0.005121
seq_top_b0,ingress_gmsg_s,2.55102
seq_top_b0,max_delays_ns,1.176
seq_top_b0,period_ns,1.176
seq_top_b0,power_mw,257.17
seq_top_b0,setup_slack_ns,0.057727
seq_top_b0,synth_cells,39677
seq_top_b0,timed_endpoints,65172
seq_top_b0,wire_length_um,1.22445e+06
