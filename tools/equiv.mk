# Equivalence of the placed netlist with the RTL: eqcheck against a reference that gatesyn
# writes from the RTL, guided by the stages of synthesis. Included by the top-level Makefile.

EQUIV_EXE = eqcheck
EQUIV_DIR = $(FLOW_DIR)/equiv
EQUIV_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
    $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
EQUIV_BUDGET_S = 1800

# Reference without the scan outputs, which the RTL ties low
$(EQUIV_DIR)/ref.v: $(RTL_FILES) tools/equiv.mk
	@mkdir -p $(EQUIV_DIR)
	$(SYNTH_EXE) ref --top jxbar $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/ref.findings -o $@ $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }

# The netlist of the last placement stage, scan stitched, without the scan outputs
$(EQUIV_DIR)/placed.v: $(RESULTS)/3_place.odb flow/equiv_netlist.tcl
	@mkdir -p $(EQUIV_DIR)
	EQUIV_NETLIST=$(ROOT)/$@ $(call pnr_script,flow/equiv_netlist.tcl,$(EQUIV_DIR)/placed_netlist.log) \
	    || { tail -20 $(EQUIV_DIR)/placed_netlist.log; exit 1; }

# A copy with one gate's inputs swapped, which the check has to reject
$(EQUIV_DIR)/swapped.v: $(EQUIV_DIR)/placed.v scripts/swap_gate_inputs.py
	python3 scripts/swap_gate_inputs.py $< $@

# Job file: $(call equiv_job,NETLIST). Both clocks are listed, so control_rule is off and
# glitches and crossings stay unchecked here. scan_en is held low as in functional use.
# Case statements without a default leave x in the reference, which synthesis may fill as
# it likes, so an x of the reference takes any value (golden_x).
comma = ,
define equiv_job
input_paths:
  - ['equiv/ref.v', 'equiv/ref.v.boxes']
  - ['equiv/$(1).v', 'equiv/ref.v.boxes']
verilog_design1_top: 'jxbar'
verilog_design2_top: 'jxbar'
liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'axi_aclk']
control_rule: off
constants: {scan_en: 0}
hints: ['synth/stages']
threads: $(THREADS)
budget_wall_s: $(EQUIV_BUDGET_S)
report_json: 'equiv/$(1).json'
log_file: 'equiv/$(1).log'
endef

# eqcheck refuses paths through symbolic links and inputs in its own folder, so it runs in
# the real flow folder with every input below it. Only exit 0 is a proof.
# $(call run_equiv,NETLIST) leaves eqcheck's exit code in $$status.
run_equiv = cd $(realpath $(FLOW_DIR)) && $(EQUIV_EXE) --config equiv/$(1).yaml > equiv/$(1).out 2>&1; status=$$?; \
    tail -4 equiv/$(1).out

equiv: $(EQUIV_DIR)/ref.v $(EQUIV_DIR)/placed.v $(SYNTH_DIR)/jxbar.v
	$(file > $(EQUIV_DIR)/placed.yaml,$(call equiv_job,placed))
	@$(call run_equiv,placed); \
	if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, the placed netlist is not proved equal to the RTL"; exit 1; fi; \
	echo "equivalence: the placed netlist is proved equal to the RTL"

# The check must find the swapped gate: exit 1, not equivalent
equiv-bad: $(EQUIV_DIR)/ref.v $(EQUIV_DIR)/swapped.v $(SYNTH_DIR)/jxbar.v
	$(file > $(EQUIV_DIR)/swapped.yaml,$(call equiv_job,swapped))
	@$(call run_equiv,swapped); \
	if [ $$status -ne 1 ]; then echo "equivalence: exit $$status on the swapped gate, where 1 was due"; exit 1; fi; \
	echo "equivalence: the swapped gate is found, as it must be"

.PHONY: equiv equiv-bad
