# Final global route
# The repairs route again only the nets that they touched, in a few passes, and with the
# look-ahead's logic that left a track over at times (run g35). The repaired placement is
# routed again in full with the effort of the first route, and its guides replace those of
# the incremental routes.
global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide
