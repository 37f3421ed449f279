# Tools for each step: synthesis by gatesyn, place and route by laypnr in
# OpenROAD-flow-scripts. Included by the top-level Makefile.

# The flow repeats exactly only at a fixed thread count, and release 1.1's layout was judged
# at seven (run g35), so that count is kept here.
THREADS = 7
SYNTH_EXE = gatesyn
PNR_EXE = $(shell command -v laypnr)
# The sign-off command's install, whose SDC helper the constraints source
SIGNOFF_SDC_DIR = $(abspath $(dir $(realpath $(shell command -v signoff)))/..)

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Synthesis at the slow corner
$(SYNTH_DIR)/jxbar.v: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl
	@mkdir -p $(SYNTH_DIR)
	env PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	    SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) SYNTH_QUEUES=$(QUEUES) SYNTH_THREADS=$(THREADS) \
	    $(SYNTH_EXE) tools/synth.tcl $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/unit_cells.rpt

# The flow, with the installed netlist standing in for its own synthesis. Both files are
# named with -o, so the flow never remakes them or anything because of their dates; the
# stage checks in the Makefile remove what a changed input makes stale.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(ROOT)/$(FLOW_DIR) FLOW_ROOT=$(ROOT) \
    OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
    -o $(ROOT)/$(RESULTS)/1_2_yosys.v -o $(ROOT)/$(RESULTS)/1_2_yosys.sdc

# A layout step in a session of its own: $(call pnr_script,SCRIPT,LOG)
pnr_script = env FLOW_ROOT=$(ROOT) RESULTS_DIR=$(ROOT)/$(RESULTS) $(PNR_EXE) -no_init -threads $(THREADS) -exit $(1) > $(2) 2>&1

# The open timer in a session of its own, for the views read back: $(call sta_script,SCRIPT,LOG)
sta_script = env FLOW_ROOT=$(ROOT) sta -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1

# Layout picture: openroad draws the routed DEF off screen, and ImageMagick cuts the
# palette to keep the file small
doc/layout.png: $(RESULTS)/6_final.def flow/layout_picture.tcl
	env QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ROOT)/$< LAYOUT_PNG=$(ROOT)/$(FLOW_DIR)/layout_full.png \
	    openroad -no_init -exit flow/layout_picture.tcl > $(FLOW_DIR)/layout_picture.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/layout_picture.log; exit 1; }
	convert $(FLOW_DIR)/layout_full.png -colors 32 $@
