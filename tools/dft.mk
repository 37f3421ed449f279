# Scan shift (Verilator) and reset (poppy) simulations. Included by the top-level Makefile.

DFT_DIR = build/dft
DFT_THREADS = 4
DFT_STITCH_LOG = $(FLOW_DIR)/logs/ihp-sg13g2/jxbar/base/3_3_place_gp.log
DFT_CELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
DFT_SRAM_MODELS = \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
DFT_KIT_CELLS = \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
DFT_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

DFT_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -j $(DFT_THREADS) \
	-Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY -Wno-MULTIDRIVEN \
	--x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0"
DFT_POPPY = poppy sim --timescale 1ns/1ps --threads $(DFT_THREADS) --seed 1 -nospecify

# Tallies the verdict lines (PASS or FAIL at the start) of the logs given; a log that
# was not made counts as a failure
define dft_tally
	@pass=0; fail=0; for log in $(1); do \
	  if [ ! -s $$log ]; then echo "FAIL $$log: not made"; fail=$$((fail + 1)); continue; fi; \
	  grep -e '^PASS ' -e '^FAIL ' -e '^NOTE ' $$log; \
	  pass=$$((pass + $$(grep -c '^PASS ' $$log))); fail=$$((fail + $$(grep -c '^FAIL ' $$log))); \
	done; echo "$$pass passed, $$fail failed"; [ $$fail -eq 0 ] && [ $$pass -gt 0 ]
endef

.PHONY: scan-shift scan-shift-bad scan-shift-eco reset-x reset-x-bad
.PRECIOUS: $(DFT_DIR)/%/scan_tb $(DFT_DIR)/%/chains.txt

# Cell models

# Kit cells from Liberty, without delays, as the sign-off's gate simulation takes them.
# Liberty leaves out the clock gate's function, so its model stands in tb/.
$(DFT_DIR)/cells.v: $(DFT_CELL_LIB)
	@mkdir -p $(DFT_DIR)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" > $(DFT_DIR)/cells.log 2>&1 \
	    || { cat $(DFT_DIR)/cells.log; exit 1; }

# Netlists of the layout and their chains

$(DFT_DIR)/placed/netlist.v: $(RESULTS)/3_place.odb scripts/write_netlist.tcl
$(DFT_DIR)/routed/netlist.v: $(RESULTS)/6_final.odb scripts/write_netlist.tcl
# (the ECO netlist's database is named in eco.mk, which is read after this file)
$(DFT_DIR)/placed/netlist.v $(DFT_DIR)/routed/netlist.v $(DFT_DIR)/eco/netlist.v:
	@mkdir -p $(@D)
	env NETLIST_DATABASE=$(ROOT)/$< NETLIST_FILE=$(ROOT)/$@ \
	    $(PNR_EXE) -no_init -threads $(DFT_THREADS) -exit scripts/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
	    || { tail -20 $(@D)/netlist.log; rm -f $@; exit 1; }

# A chain that can't be traced still gets a table, so that the bench shows what it does
$(DFT_DIR)/%/chains.txt: $(DFT_DIR)/%/netlist.v scripts/scan_chains.py
	python3 scripts/scan_chains.py $< --table $@ --order $(@D)/order.txt --report $(DFT_STITCH_LOG) \
	    > $(@D)/trace.log 2>&1; status=$$?; \
	grep -e FAULT -e 'chains,' $(@D)/trace.log; \
	if [ $$status -eq 0 ]; then echo "PASS trace $*: chains match the stitch" > $(@D)/trace.verdict; \
	else echo "FAIL trace $*: $$(grep -c FAULT $(@D)/trace.log) faults" > $(@D)/trace.verdict; fi

$(DFT_DIR)/%/scan_tb: $(DFT_DIR)/%/netlist.v $(DFT_DIR)/cells.v tb/jxbar_cell_models.v tb/jxbar_scan_tb.sv
	@rm -rf $(@D)/obj
	$(DFT_VERILATOR) --top-module jxbar_scan_tb --Mdir $(@D)/obj -o ../scan_tb \
	    $(DFT_DIR)/cells.v tb/jxbar_cell_models.v $(DFT_SRAM_MODELS) $< tb/jxbar_scan_tb.sv \
	    > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# One run: trace verdict, then one line for each chain
$(DFT_DIR)/%/scan.log: $(DFT_DIR)/%/scan_tb $(DFT_DIR)/%/chains.txt
	@start=$$(date +%s); \
	$< +verilator+seed+1 +verilator+rand+reset+2 +chains=$(DFT_DIR)/$*/chains.txt > $(@D)/scan.run 2>&1; \
	status=$$?; end=$$(date +%s); \
	{ cat $(@D)/trace.verdict; grep -e '^PASS chain' -e '^FAIL chain' $(@D)/scan.run | sed 's/^\(PASS\|FAIL\) /\1 $* /'; \
	  if [ $$status -ne 0 ] || ! grep -q '^SCAN PASS' $(@D)/scan.run; then \
	    echo "FAIL $* bench: exit $$status, $$(grep -m 1 'SCAN FAIL' $(@D)/scan.run || tail -n 1 $(@D)/scan.run)"; fi; \
	  echo "NOTE $* bench ran $$((end - start)) s, $$(grep -m 1 '^[0-9]* shifts' $(@D)/scan.run)"; } > $@

ifneq ($(wildcard $(RESULTS)/6_final.odb),)
DFT_SCAN_LOGS = $(DFT_DIR)/placed/scan.log $(DFT_DIR)/routed/scan.log
else
DFT_SCAN_LOGS = $(DFT_DIR)/placed/scan.log
endif

scan-shift:
	@rm -f $(DFT_SCAN_LOGS)
	@$(MAKE) --no-print-directory -k $(DFT_SCAN_LOGS) || true
	@$(if $(filter %routed/scan.log,$(DFT_SCAN_LOGS)),,echo "NOTE routed: no routed layout yet, not run")
	$(call dft_tally,$(DFT_SCAN_LOGS))

# The ECO revision's netlist, whose buffers must leave every chain as stitched
scan-shift-eco: eco
	@rm -f $(DFT_DIR)/eco/scan.log
	@$(MAKE) --no-print-directory -k $(DFT_DIR)/eco/scan.log || true
	$(call dft_tally,$(DFT_DIR)/eco/scan.log)

# A placed netlist with one chain link cut. The bench keeps the intact netlist's chain
# table, and the trace of the cut netlist must fail on its own.
DFT_SCAN_CASE = tests/cases/scan_cut_link.args
DFT_CUT_CHAIN = $(firstword $(subst :, ,$(lastword $(shell cat $(DFT_SCAN_CASE)))))

$(DFT_DIR)/broken/netlist.v: $(DFT_DIR)/placed/netlist.v $(DFT_DIR)/placed/chains.txt scripts/netlist_edit.py $(DFT_SCAN_CASE)
	@mkdir -p $(@D)
	python3 scripts/netlist_edit.py $< $@ $$(cat $(DFT_SCAN_CASE)) --order $(DFT_DIR)/placed/order.txt

scan-shift-bad:
	@$(MAKE) --no-print-directory $(DFT_DIR)/broken/scan_tb $(DFT_DIR)/placed/chains.txt || true
	@rm -f $(DFT_DIR)/broken/verdict.log
	@python3 scripts/scan_chains.py $(DFT_DIR)/broken/netlist.v --table $(DFT_DIR)/broken/chains.txt \
	    --report $(DFT_STITCH_LOG) > $(DFT_DIR)/broken/trace.log 2>&1; status=$$?; \
	{ if [ $$status -ne 0 ] && grep -q "^FAULT chain $(DFT_CUT_CHAIN):" $(DFT_DIR)/broken/trace.log; then \
	    echo "PASS broken trace: $$(grep -m 1 '^FAULT' $(DFT_DIR)/broken/trace.log)"; \
	  else echo "FAIL broken trace: exit $$status without a fault on chain $(DFT_CUT_CHAIN)"; fi; \
	  $(DFT_DIR)/broken/scan_tb +verilator+seed+1 +verilator+rand+reset+2 +chains=$(DFT_DIR)/placed/chains.txt > $(DFT_DIR)/broken/scan.run 2>&1; \
	  failed=$$(grep '^FAIL chain' $(DFT_DIR)/broken/scan.run); \
	  if [ "$$(echo "$$failed" | grep -c .)" -eq 1 ] && echo "$$failed" | grep -q "^FAIL chain $(DFT_CUT_CHAIN):"; then \
	    echo "PASS broken bench: $$failed"; \
	  else echo "FAIL broken bench: chain $(DFT_CUT_CHAIN) alone must fail, got: $${failed:-$$(tail -n 1 $(DFT_DIR)/broken/scan.run)}"; fi; \
	} > $(DFT_DIR)/broken/verdict.log
	$(call dft_tally,$(DFT_DIR)/broken/verdict.log)

# Reset bench: RTL with the kit's SRAM and cell models, netlists with the kit's cell models
DFT_KIT_MODELS = $(DFT_SRAM_MODELS) $(DFT_KIT_CELLS)
# The pin registers reset on the clock edge and have no reset pin to untie, so the bad
# case unties the skid buffer count behind eg0_valid, which must then show as unknown
DFT_RESET_CASE = tests/cases/reset_x_untied_skid.args
DFT_RESET_PORT = eg0_valid

$(DFT_DIR)/reset_bad/netlist.v: $(SYNTH_DIR)/jxbar.v scripts/netlist_edit.py $(DFT_RESET_CASE)
	@mkdir -p $(@D)
	python3 scripts/netlist_edit.py $< $@ $$(cat $(DFT_RESET_CASE))

# $(call dft_reset_run,NAME,DESIGN FILES): four-state run, verdict in $(DFT_DIR)/reset_NAME/verdict.log
define dft_reset_run
	@mkdir -p $(DFT_DIR)/reset_$(1)
	@printf '%s\n' $(DFT_KIT_MODELS) $(2) tb/jxbar_reset_x_tb.sv > $(DFT_DIR)/reset_$(1)/files.f
	@start=$$(date +%s); \
	$(DFT_POPPY) -f $(DFT_DIR)/reset_$(1)/files.f --top jxbar_reset_x_tb +label=$(1) > $(DFT_DIR)/reset_$(1)/run.log 2>&1; \
	status=$$?; end=$$(date +%s); \
	{ if [ $$status -eq 0 ] && grep -q '^PASS $(1):' $(DFT_DIR)/reset_$(1)/run.log; then grep '^PASS $(1):' $(DFT_DIR)/reset_$(1)/run.log; \
	  else echo "FAIL $(1): exit $$status, $$(grep -m 1 '^FAIL' $(DFT_DIR)/reset_$(1)/run.log || tail -n 1 $(DFT_DIR)/reset_$(1)/run.log)"; \
	       grep '^unknown' $(DFT_DIR)/reset_$(1)/run.log | head -5 | sed 's/^/NOTE /'; fi; \
	  echo "NOTE $(1) ran $$((end - start)) s"; } > $(DFT_DIR)/reset_$(1)/verdict.log
endef

reset-x:
	@rm -f $(DFT_DIR)/reset_rtl/verdict.log $(DFT_DIR)/reset_synth/verdict.log
	@$(MAKE) --no-print-directory $(SYNTH_DIR)/jxbar.v || true
	$(call dft_reset_run,rtl,$(DFT_RTL))
	$(call dft_reset_run,synth,$(SYNTH_DIR)/jxbar.v)
	$(call dft_tally,$(DFT_DIR)/reset_rtl/verdict.log $(DFT_DIR)/reset_synth/verdict.log)

# The untied register must show as unknown, and the run must fail
reset-x-bad:
	@rm -f $(DFT_DIR)/reset_bad/verdict.log $(DFT_DIR)/reset_bad/expected.log
	@$(MAKE) --no-print-directory $(DFT_DIR)/reset_bad/netlist.v || true
	$(call dft_reset_run,bad,$(DFT_DIR)/reset_bad/netlist.v)
	@port=$(DFT_RESET_PORT); \
	if grep -q '^FAIL bad:' $(DFT_DIR)/reset_bad/verdict.log && grep -q "^NOTE unknown $$port " $(DFT_DIR)/reset_bad/verdict.log; then \
	    echo "PASS reset-x-bad: $$(grep '^FAIL bad:' $(DFT_DIR)/reset_bad/verdict.log | cut -c11-)" > $(DFT_DIR)/reset_bad/expected.log; \
	else echo "FAIL reset-x-bad: no failure on $$port" > $(DFT_DIR)/reset_bad/expected.log; fi
	$(call dft_tally,$(DFT_DIR)/reset_bad/expected.log)

# Reset edge bench: with one reset asserted alone between edges, every port and every
# crossing of the register unit changes only on a rising edge of its own clock.
# The netlist has no inner names, so its run watches the ports alone.
RESET_EDGE_DIR = build/reset_edge
RESET_EDGE_CASE = tests/cases/reset_edge_async_egress.patch

.PHONY: reset-edge reset-edge-bad

# $(call reset_edge_run,NAME,DESIGN FILES,OPTIONS): verdict in $(RESET_EDGE_DIR)/NAME/verdict.log
define reset_edge_run
	@mkdir -p $(RESET_EDGE_DIR)/$(1)
	@printf '%s\n' +incdir+tb $(3) $(DFT_KIT_MODELS) $(2) tb/jxbar_reset_edge_tb.sv > $(RESET_EDGE_DIR)/$(1)/files.f
	@start=$$(date +%s); \
	$(DFT_POPPY) -f $(RESET_EDGE_DIR)/$(1)/files.f --top jxbar_reset_edge_tb +label=$(1) > $(RESET_EDGE_DIR)/$(1)/run.log 2>&1; \
	status=$$?; end=$$(date +%s); \
	{ if [ $$status -eq 0 ] && grep -q '^PASS $(1):' $(RESET_EDGE_DIR)/$(1)/run.log; then grep '^PASS $(1):' $(RESET_EDGE_DIR)/$(1)/run.log; \
	  else echo "FAIL $(1): exit $$status, $$(grep -m 1 '^FAIL $(1):' $(RESET_EDGE_DIR)/$(1)/run.log || tail -n 1 $(RESET_EDGE_DIR)/$(1)/run.log)"; \
	       grep -e ' between edges$$' -e '^ERROR ' $(RESET_EDGE_DIR)/$(1)/run.log | head -8 | sed 's/^/NOTE /'; fi; \
	  grep '^NOTE $(1):' $(RESET_EDGE_DIR)/$(1)/run.log; \
	  echo "NOTE $(1) ran $$((end - start)) s"; } > $(RESET_EDGE_DIR)/$(1)/verdict.log
endef

reset-edge:
	@rm -f $(RESET_EDGE_DIR)/rtl/verdict.log $(RESET_EDGE_DIR)/synth/verdict.log
	@$(MAKE) --no-print-directory $(SYNTH_DIR)/jxbar.v || true
	$(call reset_edge_run,rtl,$(DFT_RTL))
	$(call reset_edge_run,synth,$(SYNTH_DIR)/jxbar.v,+define+PORTS_ONLY)
	$(call dft_tally,$(RESET_EDGE_DIR)/rtl/verdict.log $(RESET_EDGE_DIR)/synth/verdict.log)

# A copy of the RTL whose egress register is reset asynchronously again. The run must
# fail, and name an egress port.
reset-edge-bad:
	@rm -rf $(RESET_EDGE_DIR)/bad
	@mkdir -p $(RESET_EDGE_DIR)/bad
	@cp -r rtl $(RESET_EDGE_DIR)/bad/
	@patch -s -p1 -d $(RESET_EDGE_DIR)/bad < $(RESET_EDGE_CASE) > $(RESET_EDGE_DIR)/bad/patch.log 2>&1 \
	    || echo "FAIL bad: $(RESET_EDGE_CASE) does not apply" > $(RESET_EDGE_DIR)/bad/patch.verdict
	$(call reset_edge_run,bad,$(addprefix $(RESET_EDGE_DIR)/bad/,$(DFT_RTL)))
	@if [ ! -e $(RESET_EDGE_DIR)/bad/patch.verdict ] && grep -q '^FAIL bad:' $(RESET_EDGE_DIR)/bad/verdict.log \
	    && grep -q '^FAIL eg[0-3]_[a-z]* changed at ' $(RESET_EDGE_DIR)/bad/run.log; then \
	    echo "PASS reset-edge-bad: $$(grep -m 1 '^FAIL eg[0-3]_' $(RESET_EDGE_DIR)/bad/run.log)" > $(RESET_EDGE_DIR)/bad/expected.log; \
	else echo "FAIL reset-edge-bad: $$(cat $(RESET_EDGE_DIR)/bad/patch.verdict 2>/dev/null || echo no egress port changed between edges)" \
	    > $(RESET_EDGE_DIR)/bad/expected.log; fi
	$(call dft_tally,$(RESET_EDGE_DIR)/bad/expected.log)
