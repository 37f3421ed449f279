# Floorplan settings

# Die
# Release 1.0 sized the core for the cells and macros at 52% utilization, with the die 1.5
# times taller than wide, the cell area measured on its synthesized netlist (each flop at
# the size of its scan twin) and grown by 1.13 for repair, the clock tree, hold buffers and
# ties. The chip's floorplan holds that outline, so it is fixed here, and a functional
# change shows as utilization above 52% instead of a larger die.
CORE_MARGIN_UM = 10.08
DIE_SIZE = 1829.76 2745.54 1819.68 2735.46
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
