name,figure,value
jxbar,bench_change_time_wait_max,54
jxbar,bench_cycles,3770
jxbar,bench_egress_gbps,17.922
jxbar,bench_latency_max,7
jxbar,bench_list_wait_max,2
jxbar,bench_ptp_resync_max,296
jxbar,cell_area_um2,1.19366e+06
jxbar,core_area_um2,4.9009e+06
jxbar,die_area_um2,4.99933e+06
jxbar,hold_slack_ns,0.01585
jxbar,period_ns,7.142
jxbar,power_mw,79.7848
jxbar,setup_slack_ns,0.237535
jxbar,synth_cells,59643
