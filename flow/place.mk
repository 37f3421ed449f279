# Placement settings

export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Scan chains are stitched by location once the cells have places
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/scan_stitch.tcl
