# Placement settings

# Release 1.1 fills the core to about 56%. At a target density of 0.60 the placer packed the
# gate engines' logic against their SRAMs' pin sides, and global routing ended up to 42
# tracks over there after the repairs; at 0.50 it ended with none, and at 0.45 the longer
# wires overflowed again (run g35).
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Scan chains are stitched by location once the cells have places, and inputs that lost
# their port buffer get one again
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/global_place_post.tcl
