# Floorplan settings

# Die
# The core holds the cells and macros at 52% utilization, and the die is 1.5 times taller
# than wide. CELL_AREA is the standard cell area expected at the end of the flow: the
# placed area at QUEUES 8 with scan flops and placement repair (1.42 to 1.50 mm2 over the
# first placements) and about 7% for the clock tree and hold buffers.
UTILIZATION = 0.52
CELL_AREA = 1600000
MACRO_AREA = 1353154
CORE_MARGIN_UM = 10.08
DIE_SIZE := $(shell awk 'BEGIN { \
    m = $(CORE_MARGIN_UM); a = ($(CELL_AREA) + $(MACRO_AREA)) / $(UTILIZATION); \
    w = (5 * m + sqrt(25 * m * m - 6 * (4 * m * m - a))) / 3; \
    cw = int((w - 2 * m) / 0.48 + 0.5) * 0.48; ch = int((1.5 * w - 2 * m) / 3.78 + 0.5) * 3.78; \
    printf "%.2f %.2f %.2f %.2f", cw + 2 * m, ch + 2 * m, cw + m, ch + m }')
export DIE_AREA = 0 0 $(word 1,$(DIE_SIZE)) $(word 2,$(DIE_SIZE))
export CORE_AREA = $(CORE_MARGIN_UM) $(CORE_MARGIN_UM) $(word 3,$(DIE_SIZE)) $(word 4,$(DIE_SIZE))

# Tracks and routing layers
export MAKE_TRACKS = $(FLOW_ROOT)/flow/tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Pins and scan flops, after the rows exist
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/floorplan.tcl

# Macros
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/macro_place.tcl
export MACRO_PLACE_HALO = 4 4
export TAPCELL_TCL = $(FLOW_ROOT)/flow/tapcell.tcl

# Power grid
export PDN_TCL = $(FLOW_ROOT)/flow/pdn.tcl
