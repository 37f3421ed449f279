name,figure,value
jxbar,bench_change_time_wait_max,54
jxbar,bench_copy_pending_cycles,268
jxbar,bench_cycles,3770
jxbar,bench_egress_gbps,17.922
jxbar,bench_latency_max,7
jxbar,bench_list_wait_max,2
jxbar,bench_piece_latency_max,8
jxbar,bench_piece_wait_max_ns,329
jxbar,bench_ptp_resync_max,312
jxbar,bench_stub_frames,281
jxbar,bench_swap_pending_max_ext0,266
jxbar,bench_swap_pending_max_ext100,266
jxbar,cell_area_um2,1.62882e+06
jxbar,core_area_um2,4.92501e+06
jxbar,die_area_um2,5.02368e+06
jxbar,excepted_endpoints,16
jxbar,exceptions,6
jxbar,hold_slack_ns,0.099853
jxbar,max_delays_ns,7.142
jxbar,period_ns,7.142
jxbar,power_mw,94.5076
jxbar,setup_slack_ns,0.131966
jxbar,synth_cells,85314
jxbar,timed_endpoints,47956
jxbar,wire_length_um,8.00957e+06
jxbar_eco,bench_change_time_wait_max,54
jxbar_eco,bench_copy_pending_cycles,268
jxbar_eco,bench_cycles,3770
jxbar_eco,bench_egress_gbps,17.922
jxbar_eco,bench_latency_max,7
jxbar_eco,bench_list_wait_max,2
jxbar_eco,bench_piece_latency_max,8
jxbar_eco,bench_piece_wait_max_ns,329
jxbar_eco,bench_ptp_resync_max,312
jxbar_eco,bench_stub_frames,281
jxbar_eco,bench_swap_pending_max_ext0,266
jxbar_eco,bench_swap_pending_max_ext100,266
jxbar_eco,cell_area_um2,1.63137e+06
jxbar_eco,core_area_um2,4.92501e+06
jxbar_eco,die_area_um2,5.02368e+06
jxbar_eco,excepted_endpoints,16
jxbar_eco,exceptions,6
jxbar_eco,hold_slack_ns,0.079853
jxbar_eco,max_delays_ns,7.142
jxbar_eco,period_ns,7.142
jxbar_eco,power_mw,94.5634
jxbar_eco,setup_slack_ns,0.125707
jxbar_eco,synth_cells,85314
jxbar_eco,timed_endpoints,47956
jxbar_eco,wire_length_um,8.01607e+06
