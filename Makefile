# jxbar: synthesis and layout
ROOT := $(abspath .)
FLOW_DIR = build/flow
SYNTH_DIR = $(FLOW_DIR)/synth
RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/jxbar/base
STAMPS = $(FLOW_DIR)/stamps
QUEUES = 4

RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FUNC_SDC = constraints/jxbar_func.sdc

include $(wildcard tools/*.mk)
include model/model.mk
.DEFAULT_GOAL := place

.PHONY: check-layout check-layout-bad margin
.PHONY: synth stages floorplan place cts global_route route finish gds signoff check-clocks check-clocks-bad picture views views-base views-eco views-readback eco-signoff eco-checks placed_def timing check-placed check-floorplan check-floorplan-bad early signoff-function ci clean-flow

synth: $(SYNTH_DIR)/jxbar.v

# Netlist and constraints go into the flow only when their content changes
$(RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/jxbar.v
	@mkdir -p $(RESULTS)
	cmp -s $< $@ || cp $< $@
$(RESULTS)/1_2_yosys.sdc: $(FUNC_SDC)
	@mkdir -p $(RESULTS)
	cmp -s $< $@ || cp $< $@

# Stage checks: a stage whose inputs changed in content loses its database, so the flow
# redoes it and what follows, and nothing before it.
# $(call stage,NAME,DATABASE,INPUTS)
define stage
	@mkdir -p $(STAMPS); \
	new=$$(cat $(3) | sha256sum | cut -c1-16); \
	old=$$(cat $(STAMPS)/$(1) 2>/dev/null || true); \
	if [ "$$new" != "$$old" ]; then \
	    rm -f $(RESULTS)/$(2); echo $$new > $(STAMPS)/$(1); echo "stage $(1): inputs changed, redo from $(2)"; \
	fi
endef

stages: $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
	$(call stage,synth,1_synth.odb,$(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc)
	$(call stage,floorplan,2_1_floorplan.odb,flow/config.mk flow/layer_rc.tcl flow/floorplan.mk flow/floorplan.tcl flow/geometry.tcl flow/pins.tcl flow/scan_insert.tcl flow/tracks.tcl)
	$(call stage,macro_place,2_2_floorplan_macro.odb,flow/macro_place.tcl)
	$(call stage,tapcell,2_3_floorplan_tapcell.odb,flow/tapcell.tcl)
	$(call stage,pdn,2_4_floorplan_pdn.odb,flow/pdn.tcl)
	$(call stage,place,3_1_place_gp_skip_io.odb,flow/place.mk flow/global_place_post.tcl flow/scan_stitch.tcl flow/port_buffers.tcl)
	$(call stage,cts,4_1_cts.odb,flow/cts.mk flow/cts_prepare.tcl flow/clock_schedule.tcl flow/clock_arrival.tcl)
	$(call stage,global_route,5_1_grt.odb,flow/global_route.mk flow/global_route.tcl flow/global_route_final.tcl)
	$(call stage,detail_route,5_2_route.odb,flow/detail_route.mk flow/route_repair.tcl)
	$(call stage,fill,5_3_fillcell.odb,flow/fill.mk)

floorplan: stages
	$(ORFS) floorplan

place: stages
	$(ORFS) place

cts: stages
	$(ORFS) cts

global_route: stages
	$(ORFS) grt

route: stages
	$(ORFS) route

finish: stages
	$(ORFS) finish

# The routed GDS, merged with the cells' and SRAMs' layouts
gds: finish
	@ls -l $(RESULTS)/6_final.gds

# A target that reads the flow's results builds them when they are missing, as in a clean
# checkout; 'make finish' or 'make place' brings existing ones up to date
$(addprefix $(RESULTS)/6_final.,odb def v spef gds sdc):
	@[ -f $@ ] || $(MAKE) --no-print-directory finish
$(RESULTS)/3_place.odb:
	@[ -f $@ ] || $(MAKE) --no-print-directory place

# The placed design as DEF, for the floorplan check and the early sign-off
placed_def: $(RESULTS)/3_place.def
$(RESULTS)/3_place.def: $(RESULTS)/3_place.odb flow/write_def.tcl
	$(call pnr_script,flow/write_def.tcl,$(FLOW_DIR)/write_def.log)

# Floorplan and scan targets on the placed design
LEF_FILES = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
FLOW_SETTINGS = flow/config.mk flow/floorplan.mk flow/place.mk
check_floorplan = python3 scripts/check_floorplan.py --lef $(LEF_FILES) --settings $(FLOW_SETTINGS)

# On the gate engines of release 1.1 the placed design misses its utilization window, as
# signoff/pending lists (utilization-over-52); the check still prints it as a miss
check-floorplan: $(RESULTS)/3_place.def
	$(check_floorplan) --def $< --listed utilization

# The routed layout: the floorplan targets again, and hold buffers under 10% of cell area
check-layout: $(RESULTS)/6_final.def
	$(check_floorplan) --stage routed --def $<

# The check must fail on a routed layout whose gate engine cells are named as hold buffers
check-layout-bad: $(RESULTS)/6_final.def
	@mkdir -p $(FLOW_DIR)/checks
	sed 's/^\( *- \)u_gate_/\1hold0u_gate_/' $< > $(FLOW_DIR)/checks/hold_heavy.def
	@if $(check_floorplan) --stage routed --def $(FLOW_DIR)/checks/hold_heavy.def > $(FLOW_DIR)/checks/layout_bad.log 2>&1; then \
	    cat $(FLOW_DIR)/checks/layout_bad.log; echo "the layout check passed a hold-heavy layout"; exit 1; fi
	@grep "FAIL hold buffers take" $(FLOW_DIR)/checks/layout_bad.log
	@echo "the layout check fails on the hold-heavy layout, as it must"

# The check must fail on a floorplan whose lowest crosspoint SRAM is turned the wrong way
check-floorplan-bad:
	@if $(check_floorplan) --stage floorplan --def tests/cases/floorplan_flipped_sram.def > $(FLOW_DIR)/check_bad.log 2>&1; then \
	    cat $(FLOW_DIR)/check_bad.log; echo "the floorplan check passed a flipped SRAM"; exit 1; fi
	@grep "FAIL crosspoint SRAM u_xpoint_1_0.u_sram.u_macro in slot 0 is R0" $(FLOW_DIR)/check_bad.log
	@echo "the floorplan check fails on the flipped SRAM, as it must"

# Placed timing in the functional mode, with scan_en held low as in use
timing: $(RESULTS)/3_place.odb
	@mkdir -p $(FLOW_DIR)/timing
	REPORT_MODE_SDC=$(ROOT)/$(FUNC_SDC) REPORT_DIR=$(ROOT)/$(FLOW_DIR)/timing/func \
	    $(call pnr_script,flow/report_timing.tcl,$(FLOW_DIR)/timing/func.log)
	@cat $(FLOW_DIR)/timing/func/summary.rpt

# Placed design against both modes' constraints, macro legality and supplies; then DEF
check-placed: $(RESULTS)/3_place.odb
	@mkdir -p $(FLOW_DIR)/checks
	CHECK_SDC=$(ROOT)/constraints/jxbar_shift.sdc $(call pnr_script,flow/check_placed.tcl,$(FLOW_DIR)/checks/shift.log) \
	    || { grep FAULT $(FLOW_DIR)/checks/shift.log; exit 1; }
	CHECK_SDC=$(ROOT)/$(FUNC_SDC) $(call pnr_script,flow/check_placed.tcl,$(FLOW_DIR)/checks/func.log) \
	    || { grep FAULT $(FLOW_DIR)/checks/func.log; exit 1; }

# Constraints and taps of the placed design against the locked limits
early: check-placed
	signoff run signoff/jxbar.toml --early $(RESULTS)/3_place.def

# Sign-off's checks of the RTL and testbench, with mutants and coverage (the RTL is frozen)
FUNCTION_CORES = 8

signoff-function:
	signoff run signoff/jxbar.toml -j $(FUNCTION_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/function

# The whole flow to GDS, then the whole sign-off and the clock targets (outside CI)
# Cores for a whole sign-off, pinned since runs repeat at a fixed count. Sign-off runs at
# most four of the DRC deck's nine parts at once whatever the count (run s25), so DRC
# takes about two hours; more cores only shorten the checks before it.
SIGNOFF_CORES = 8

signoff: finish
	signoff run signoff/jxbar.toml -j $(SIGNOFF_CORES) --out build/signoff/full; status=$$?; \
	for check in check-clocks check-clocks-bad check-layout check-layout-bad scan-shift scan-shift-bad reset-x reset-x-bad reset-edge reset-edge-bad eco-checks eco-signoff; do \
	    $(MAKE) --no-print-directory $$check || status=1; \
	done; exit $$status

# Margin route: the repaired placement routed again with every routing layer's capacity
# cut by a further 5%. The layout is accepted only when that route ends with no overflow.
margin: $(RESULTS)/5_1_grt.odb
	@mkdir -p $(FLOW_DIR)/checks
	MARGIN_REPORT=$(ROOT)/$(FLOW_DIR)/checks/margin_congestion.rpt \
	    $(call pnr_script,$(ROOT)/flow/margin_route.tcl,$(FLOW_DIR)/checks/margin.log) \
	    || { echo "margin: the route did not finish"; exit 1; }
	@over=$$(awk '$$1 == "Total" && NF >= 8 { total = $$NF } END { print total }' $(FLOW_DIR)/checks/margin.log); \
	case "$$over" in \
	    ''|*[!0-9]*) echo "margin: no congestion total in $(FLOW_DIR)/checks/margin.log"; exit 1 ;; \
	    0) echo "margin: no overflow with every layer's capacity cut by a further 5%" ;; \
	    *) echo "margin: $$over tracks over with every layer's capacity cut by a further 5%"; exit 1 ;; \
	esac

# Clock targets on the routed layout: axi_aclk balanced to clk, SRAM clocks ahead
check-clocks: $(RESULTS)/6_final.odb
	@mkdir -p $(FLOW_DIR)/checks
	CHECK_DATABASE=$(ROOT)/$< CHECK_SPEF=$(ROOT)/$(RESULTS)/6_final.spef \
	    $(call pnr_script,flow/check_clocks.tcl,$(FLOW_DIR)/checks/clocks.log) \
	    || { grep FAULT $(FLOW_DIR)/checks/clocks.log; exit 1; }
	@grep -E "^(slow|fast): clk|clock targets" $(FLOW_DIR)/checks/clocks.log

# The check must fail on the placed layout, which has no clock tree yet
check-clocks-bad: $(RESULTS)/3_place.odb
	@mkdir -p $(FLOW_DIR)/checks
	@if CHECK_DATABASE=$(ROOT)/$< CHECK_SPEF= \
	    $(call pnr_script,flow/check_clocks.tcl,$(FLOW_DIR)/checks/clocks_bad.log); then \
	    echo "the clock check passed a layout without a tree"; exit 1; fi
	@grep -q "FAULT u_xpoint_1_0.u_sram.u_macro is" $(FLOW_DIR)/checks/clocks_bad.log
	@echo "the clock check fails on the layout without a tree, as it must"

picture: doc/layout.png

# The ECO revision from the routed base, and its sign-off at its own targets (outside CI)
eco-signoff: eco
	signoff run signoff/jxbar_eco.toml -j $(SIGNOFF_CORES) --out build/signoff/eco

# Own checks on the ECO revision: the layout targets with hold-buffer area, the clock
# targets on its extraction, and the scan shift through every chain of its netlist
eco-checks: eco
	$(check_floorplan) --stage routed --def $(ECO_DIR)/jxbar_eco.def
	@mkdir -p $(ECO_DIR)/checks
	CHECK_DATABASE=$(ROOT)/$(ECO_DIR)/jxbar_eco.odb CHECK_SPEF=$(ROOT)/$(ECO_DIR)/jxbar_eco.spef \
	    $(call pnr_script,flow/check_clocks.tcl,$(ECO_DIR)/checks/clocks.log) \
	    || { grep FAULT $(ECO_DIR)/checks/clocks.log; exit 1; }
	@grep -E "^(slow|fast): clk|clock targets" $(ECO_DIR)/checks/clocks.log
	$(MAKE) --no-print-directory scan-shift-eco

# Hand-off views of both revisions, a folder each: GDS, LEF abstract, netlist, the written
# SDC, and for each corner sign-off's own extraction and a Liberty model timed with it
VIEW_DIR = build/views
SIGNOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_CORNERS = slow typ fast

# Sign-off's extraction of the ECO at every corner. The base's is the one that the ECO
# times against (ECO_PARASITICS).
VIEW_ECO_SIGNOFF = $(ECO_DIR)/signoff
VIEW_ECO_SPEF = $(foreach corner,$(SIGNOFF_CORNERS),$(VIEW_ECO_SIGNOFF)/parasitics/$(corner).spef)

$(VIEW_ECO_SPEF) &: $(ECO_DIR)/jxbar_eco.def signoff/jxbar_eco.toml
	signoff run signoff/jxbar_eco.toml -j $(THREADS) --only parasitics --out $(VIEW_ECO_SIGNOFF) \
	    > $(ECO_DIR)/parasitics.log 2>&1 || { tail -20 $(ECO_DIR)/parasitics.log; exit 1; }
	grep -q $$(sha256sum $< | cut -c1-64) $(VIEW_ECO_SIGNOFF)/report.json \
	    || { echo "the ECO's DEF changed while it was extracted"; rm -f $(VIEW_ECO_SPEF); exit 1; }

# $(call write_views,REVISION,DATABASE,PARASITICS,GDS,SDC)
define write_views
	@mkdir -p $(VIEW_DIR)/$(1)
	rm -f $(VIEW_DIR)/$(1)/jxbar.spef
	cp $(4) $(VIEW_DIR)/$(1)/jxbar.gds
	for corner in $(SIGNOFF_CORNERS); do cp $(3)/$$corner.spef $(VIEW_DIR)/$(1)/jxbar_$${corner%%_*}.spef; done
	@for corner in layout $(VIEW_CORNERS); do \
	    VIEW_CORNER=$$corner VIEW_DIR=$(ROOT)/$(VIEW_DIR)/$(1) VIEW_DATABASE=$(ROOT)/$(2) VIEW_SDC=$(ROOT)/$(5) \
	        $(call pnr_script,flow/write_views.tcl,$(VIEW_DIR)/$(1)/$$corner.log) || { tail -20 $(VIEW_DIR)/$(1)/$$corner.log; exit 1; }; \
	done
endef

views: views-base views-eco
	@ls -l $(VIEW_DIR)/base $(VIEW_DIR)/eco

views-base: $(addprefix $(RESULTS)/6_final.,odb gds) $(ECO_BASE_SPEF)
	$(call write_views,base,$(RESULTS)/6_final.odb,$(ECO_PARASITICS),$(RESULTS)/6_final.gds,$(FUNC_SDC))

views-eco: $(ECO_DIR)/jxbar_eco.gds $(VIEW_ECO_SPEF)
	$(call write_views,eco,$(ECO_DIR)/jxbar_eco.odb,$(VIEW_ECO_SIGNOFF)/parasitics,$<,constraints/jxbar_func_eco.sdc)

# The base views read back in fresh timer sessions, at the slow and the fast corner: the
# block as its Liberty model in a wrapper, and flat from the view netlist and the corner's SPEF
READBACK_DIR = $(VIEW_DIR)/readback

views-readback: views-base
	@mkdir -p $(READBACK_DIR)
	@for model in block flat; do for corner in slow fast; do \
	    READBACK_MODEL=$$model READBACK_CORNER=$$corner VIEW_DIR=$(ROOT)/$(VIEW_DIR)/base READBACK_DIR=$(ROOT)/$(READBACK_DIR) \
	        $(call sta_script,flow/views_readback.tcl,$(READBACK_DIR)/$${model}_$$corner.log) \
	        || { tail -20 $(READBACK_DIR)/$${model}_$$corner.log; exit 1; }; \
	done; done
	@cat $(READBACK_DIR)/*_paths.txt

# Landing checks of the layout: flow through placement, its checks, early sign-off and the
# equivalence of the placed netlist with the RTL (and its check seen to fail on a bad copy)
ci: signoff-function bench-q8 place check-placed early check-floorplan check-floorplan-bad equiv equiv-bad reset-x reset-x-bad reset-edge reset-edge-bad

clean-flow:
	rm -rf $(FLOW_DIR)/results $(FLOW_DIR)/logs $(FLOW_DIR)/objects $(FLOW_DIR)/reports $(STAMPS)
