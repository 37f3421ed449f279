# jxbar on OpenROAD-flow-scripts, platform ihp-sg13g2
# FLOW_ROOT is the repository's root; the make include in tools/ sets it.

export DESIGN_NAME = jxbar
export DESIGN_NICKNAME = jxbar
export PLATFORM = ihp-sg13g2

# Netlist and constraints
# The synthesized netlist is installed as 1_2_yosys.v by the project's Makefile, so the
# flow's own synthesis never runs. VERILOG_FILES only satisfies the flow's checks.
export VERILOG_FILES = $(FLOW_ROOT)/build/flow/synth/jxbar.v
export SDC_FILE = $(FLOW_ROOT)/constraints/jxbar_func.sdc

# Layer parasitics: the platform's table with the technology LEF's via resistance
export LAYER_PARASITICS_FILE = $(FLOW_ROOT)/flow/layer_rc.tcl
# scan_en stays free in the flow, so that repair sees the shift paths too
export JXBAR_SCAN_FREE = 1

# Macros
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
export ADDITIONAL_GDS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)

# Corners
export CORNERS = slow fast

# Stages
include $(FLOW_ROOT)/flow/floorplan.mk
include $(FLOW_ROOT)/flow/place.mk
include $(FLOW_ROOT)/flow/cts.mk
include $(FLOW_ROOT)/flow/global_route.mk
include $(FLOW_ROOT)/flow/detail_route.mk
include $(FLOW_ROOT)/flow/fill.mk
