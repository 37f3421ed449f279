# Margin route: the repaired placement routed again with every routing layer's capacity
# cut by a further 5%, to show how far the layout is from overflow
read_db $::env(RESULTS_DIR)/5_1_grt.odb

set ::env(CAPACITY_MARGIN) 0.95
source $::env(FLOW_ROOT)/flow/global_route.tcl

pin_access
global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $::env(MARGIN_REPORT)
