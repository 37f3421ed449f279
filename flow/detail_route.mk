# Detailed routing settings

# Antenna repair after detailed routing, each round followed by another routing pass
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Setup and hold repaired again on the extracted routed layout, before antenna checks and fill
export POST_DETAIL_ROUTE_TCL = $(FLOW_ROOT)/flow/route_repair.tcl
