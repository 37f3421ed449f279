name,figure,value
jxbar,bench_change_time_wait_max,54
jxbar,bench_cycles,3770
jxbar,bench_egress_gbps,17.922
jxbar,bench_latency_max,7
jxbar,bench_list_wait_max,2
jxbar,bench_ptp_resync_max,312
jxbar,cell_area_um2,1.22e+06
jxbar,core_area_um2,4.92501e+06
jxbar,die_area_um2,5.02368e+06
jxbar,excepted_endpoints,16
jxbar,exceptions,6
jxbar,hold_slack_ns,0.058907
jxbar,max_delays_ns,7.142
jxbar,period_ns,7.142
jxbar,power_mw,80.8914
jxbar,setup_slack_ns,0.271385
jxbar,synth_cells,60855
jxbar,timed_endpoints,41426
jxbar,wire_length_um,5.62949e+06
