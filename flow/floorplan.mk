# Floorplan settings

# Die
# The core holds the cells and macros at 52% utilization, and the die is 1.5 times taller
# than wide. The cell area is measured on the synthesized netlist, each flop at the size of
# its scan twin, and grown by CELL_GROWTH for placement repair, the clock tree, hold
# buffers and ties. The growth was measured from that area to the routed cell area: 1.10
# after placement and 1.13 at the end.
UTILIZATION = 0.52
CELL_GROWTH = 1.13
SYNTH_NETLIST = $(FLOW_ROOT)/build/flow/synth/jxbar.v
SYNTH_CELL_AREA := $(shell awk ' \
    FNR == NR && $$1 == "MACRO" { name = $$2 } \
    FNR == NR && $$1 == "SIZE" { size[name] = $$2 * $$4 } \
    FNR != NR && $$1 ~ /^sg13g2_/ { cell = $$1; sub(/^sg13g2_dfrbp/, "sg13g2_sdfrbp", cell); total += size[cell] } \
    END { printf "%.0f", total }' $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(SYNTH_NETLIST))
CELL_AREA := $(shell awk 'BEGIN { printf "%.0f", $(SYNTH_CELL_AREA) * $(CELL_GROWTH) }')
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
