# Testbench runs in Verilator and in poppy, from the project root
#
#   make -f tools/sim.mk bench         every run of jxbar_tb in Verilator
#   make -f tools/sim.mk bench-poppy   the same runs in poppy, four-state
#   make -f tools/sim.mk bench-q8      the runs of jxbar_q8_tb (QUEUES = 8) in Verilator
#   make -f tools/sim.mk bench-q8-poppy the same in poppy
#   make -f tools/sim.mk bench RUNS=gates SEED=3

SIM_BUILD ?= build/tb
BENCH_PERIOD ?= 7.142
SEED ?= 1
RUNS ?= workload basic express gates lists drops core_reset axi_reset pairs ptp lookahead fits \
	swaps window preempt_rules credit_restart held_frame pieces reach resets stubs
Q8_RUNS ?= workload basic express gates lists drops pairs ptp lookahead fits \
	swaps window preempt_rules held_frame pieces reach stubs
SIM_THREADS ?= 4

SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_FILES = \
	$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(CELL_MODELS)/sg13g2_udp.v \
	$(CELL_MODELS)/sg13g2_stdcell.v
SIM_RTL_FILES = $(sort $(wildcard rtl/*.v))
TB_FILES = tb/jxbar_model.sv tb/jxbar_bench.sv
BENCH_FILES = $(KIT_FILES) $(SIM_RTL_FILES) $(TB_FILES) tb/jxbar_tb.sv
Q8_FILES = $(KIT_FILES) $(SIM_RTL_FILES) $(TB_FILES) tests/jxbar_q8_tb.sv
TB_HEADERS = tb/jxbar_ports.svh tb/jxbar_bench_swaps.svh tb/jxbar_bench_ports.svh tb/jxbar_bench_pieces.svh \
	tb/jxbar_bench_reach.svh tb/jxbar_bench_resets.svh tb/jxbar_bench_stubs.svh

VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps -j $(SIM_THREADS) -Itb \
	-Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY \
	--x-initial unique --x-assign unique \
	-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

# A run passes when its last line before the simulator's closing report is BENCH PASS
define judge
	@pass=0; fail=0; for run in $(1); do \
	  log=$(2)/$$run.log; \
	  verdict=$$(grep -v -e '^- ' -e '^%' -e '^poppy: ' $$log | tail -n 1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	    pass=$$((pass + 1)); echo "PASS $$run"; \
	  else \
	    fail=$$((fail + 1)); echo "FAIL $$run: $$(grep -m 1 'BENCH FAIL' $$log || tail -n 1 $$log)"; \
	  fi; \
	done; echo "$$pass passed, $$fail failed"; [ $$fail -eq 0 ]
endef

.PHONY: bench bench-poppy bench-q8 bench-q8-poppy

$(SIM_BUILD)/verilator/jxbar_tb: $(BENCH_FILES) $(TB_HEADERS)
	@mkdir -p $(SIM_BUILD)/verilator
	verilator $(VERILATOR_FLAGS) --top-module jxbar_tb --Mdir $(SIM_BUILD)/verilator/obj -o ../jxbar_tb $(BENCH_FILES)

$(SIM_BUILD)/q8/jxbar_q8_tb: $(Q8_FILES) $(TB_HEADERS)
	@mkdir -p $(SIM_BUILD)/q8
	verilator $(VERILATOR_FLAGS) --top-module jxbar_q8_tb --Mdir $(SIM_BUILD)/q8/obj -o ../jxbar_q8_tb $(Q8_FILES)

bench: $(SIM_BUILD)/verilator/jxbar_tb
	@for run in $(RUNS); do \
	  $< +verilator+seed+$(SEED) +verilator+rand+reset+2 +test=$$run +seed=$(SEED) +period_ns=$(BENCH_PERIOD) \
	    > $(SIM_BUILD)/verilator/$$run.log 2>&1; \
	  grep -h -e '^FIGURE' $(SIM_BUILD)/verilator/$$run.log | sed "s/^/$$run: /"; \
	done
	$(call judge,$(RUNS),$(SIM_BUILD)/verilator)

bench-q8: $(SIM_BUILD)/q8/jxbar_q8_tb
	@for run in $(Q8_RUNS); do \
	  $< +verilator+seed+$(SEED) +verilator+rand+reset+2 +test=$$run +seed=$(SEED) +period_ns=$(BENCH_PERIOD) \
	    > $(SIM_BUILD)/q8/$$run.log 2>&1; \
	  grep -h -e '^FIGURE' $(SIM_BUILD)/q8/$$run.log | sed "s/^/q8 $$run: /"; \
	done
	$(call judge,$(Q8_RUNS),$(SIM_BUILD)/q8)

bench-poppy: $(BENCH_FILES) $(TB_HEADERS)
	@mkdir -p $(SIM_BUILD)/poppy
	@printf '%s\n' +incdir+tb $(BENCH_FILES) > $(SIM_BUILD)/poppy/files.f
	@for run in $(RUNS); do \
	  poppy sim -f $(SIM_BUILD)/poppy/files.f --top jxbar_tb --timescale 1ns/1ps --threads $(SIM_THREADS) \
	    --seed $(SEED) -nospecify +test=$$run +seed=$(SEED) +period_ns=$(BENCH_PERIOD) > $(SIM_BUILD)/poppy/$$run.log 2>&1; \
	  grep -h -e '^FIGURE' $(SIM_BUILD)/poppy/$$run.log | sed "s/^/poppy $$run: /"; \
	done
	$(call judge,$(RUNS),$(SIM_BUILD)/poppy)

bench-q8-poppy: $(Q8_FILES) $(TB_HEADERS)
	@mkdir -p $(SIM_BUILD)/q8-poppy
	@printf '%s\n' +incdir+tb $(Q8_FILES) > $(SIM_BUILD)/q8-poppy/files.f
	@for run in $(Q8_RUNS); do \
	  poppy sim -f $(SIM_BUILD)/q8-poppy/files.f --top jxbar_q8_tb --timescale 1ns/1ps --threads $(SIM_THREADS) \
	    --seed $(SEED) -nospecify +test=$$run +seed=$(SEED) +period_ns=$(BENCH_PERIOD) > $(SIM_BUILD)/q8-poppy/$$run.log 2>&1; \
	  grep -h -e '^FIGURE' $(SIM_BUILD)/q8-poppy/$$run.log | sed "s/^/poppy q8 $$run: /"; \
	done
	$(call judge,$(Q8_RUNS),$(SIM_BUILD)/q8-poppy)
