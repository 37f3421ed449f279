# Global routing settings

# Layer capacities are set in a hook ahead of global routing, where the placer does not
# read them
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/global_route.tcl

# Antenna repair on the global routes, then repair of slew, setup and hold with their
# parasitics (HOLD_SLACK_MARGIN as for the tree)
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export SKIP_INCREMENTAL_REPAIR = 0

# Congestion effort, and a full route of the repaired placement at the end (the margin
# route uses the same effort)
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
export POST_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/global_route_final.tcl
