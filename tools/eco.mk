# Extended-temperature ECO on the routed base: the layout step by laypnr and the GDS
# merge by KLayout. Included by the top-level Makefile.

ECO_DIR = build/eco
ECO_BASE = $(ECO_DIR)/base
ECO_RESULTS = $(addprefix $(ECO_DIR)/jxbar_eco.,odb def v sdc spef)
ECO_INPUTS = eco/jxbar_eco.tcl flow/corners.tcl constraints/jxbar_func_eco.sdc constraints/jxbar_func.sdc flow/global_route.tcl

.PHONY: eco

# The ECO's netlist for the scan shift of dft.mk
$(DFT_DIR)/eco/netlist.v: $(ECO_DIR)/jxbar_eco.odb scripts/write_netlist.tcl

eco: $(ECO_DIR)/jxbar_eco.gds
	@grep "^eco:" $(ECO_DIR)/eco.log

# The ECO starts from its own copy of the routed base, taken when the base's content
# changes, so that a later flow run never moves the start under the ECO or its sign-off
$(ECO_BASE)/6_final.%: $(RESULTS)/6_final.%
	@mkdir -p $(ECO_BASE)
	cmp -s $< $@ || cp $< $@

# Sign-off's extraction of the base at every corner. The repairs time against the slow and
# fast ones, and the base's views carry all three. It reads the flow's DEF, so the copy
# must still match that afterwards.
ECO_PARASITICS = $(ECO_BASE)/signoff/parasitics
ECO_BASE_SPEF = $(addprefix $(ECO_PARASITICS)/,slow_1p08V_125C.spef typ_1p20V_25C.spef fast_1p32V_m40C.spef)

$(ECO_BASE_SPEF) &: $(ECO_BASE)/6_final.def signoff/jxbar.toml
	signoff run signoff/jxbar.toml -j $(THREADS) --only parasitics --out $(ECO_BASE)/signoff \
	    > $(ECO_DIR)/base_parasitics.log 2>&1 || { tail -20 $(ECO_DIR)/base_parasitics.log; exit 1; }
	cmp -s $(RESULTS)/6_final.def $(ECO_BASE)/6_final.def \
	    || { echo "the routed base changed while it was extracted"; rm -f $(ECO_BASE_SPEF); exit 1; }

# A failed ECO leaves no result behind, or make would take it as done
$(ECO_RESULTS) &: $(ECO_BASE)/6_final.odb $(ECO_BASE_SPEF) $(ECO_INPUTS)
	@mkdir -p $(ECO_DIR)
	rm -f $(ECO_RESULTS)
	ECO_BASE=$(ROOT)/$(ECO_BASE) ECO_PARASITICS=$(ROOT)/$(ECO_PARASITICS) ECO_DIR=$(ROOT)/$(ECO_DIR) JXBAR_SCAN_FREE=1 \
	    $(call pnr_script,eco/jxbar_eco.tcl,$(ECO_DIR)/eco.log) \
	    || { grep -E "^eco:|Error" $(ECO_DIR)/eco.log; rm -f $(ECO_RESULTS); exit 1; }

# GDS of the ECO, merged with the cells' and SRAMs' layouts as the flow merges the base
ECO_SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
ECO_GDS_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(ECO_DIR)/klayout.lyt:
	@mkdir -p $(ECO_DIR)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt --output $@ \
	    --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	        $(foreach name,$(ECO_SRAMS),$(SRAM_DIR)/lef/$(name).lef) \
	    --reference-dir $(ECO_DIR) --map-files $(PLATFORM_DIR)/sg13g2.map

$(ECO_DIR)/jxbar_eco.gds: $(ECO_DIR)/jxbar_eco.def $(ECO_DIR)/klayout.lyt
	env GDS_ALLOW_EMPTY='$(ECO_GDS_EMPTY)' klayout -zz -rd design_name=jxbar -rd in_def=$< \
	    -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach name,$(ECO_SRAMS),$(SRAM_DIR)/gds/$(name).gds)" \
	    -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO_DIR)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py > $(ECO_DIR)/gds.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/gds.log; rm -f $@; exit 1; }
