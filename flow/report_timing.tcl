# Placed timing in one mode at both corners, with estimated wires and ideal clocks
# RESULTS_DIR, REPORT_MODE_SDC and REPORT_DIR come from the Makefile.

source $::env(FLOW_ROOT)/flow/corners.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(REPORT_MODE_SDC)
source $::env(FLOW_ROOT)/flow/layer_rc.tcl
estimate_parasitics -placement

set report $::env(REPORT_DIR)
file mkdir $report
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 > $report/setup_slow.rpt
report_checks -path_delay max -corner slow -path_group clk -group_path_count 30 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 > $report/setup_slow_clk.rpt
report_checks -path_delay max -corner slow -format end -group_path_count 200 > $report/setup_slow_ends.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $report/hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report/drv.rpt
check_setup -verbose > $report/check_setup.rpt
with_output_to_variable summary {
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
}
puts $summary
set out [open $report/summary.rpt w]
puts $out $summary
close $out
