# Testbench build and runs, in Verilator and in the simulator

BENCH_TOP ?= windhoek_pcd_tb
BENCH_BUILD ?= build/bench
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 7.692
BENCH_RUNS ?= workload backpressure fifo apb framing fullscale reset_core reset_apb reset_both config reset_input
BENCH_PLUSARGS ?=

include tools/sim.mk

# Design sources, then the kit's SRAM and cell models, then the bench
BENCH_SRAM_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
	RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
BENCH_CELL_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/, sg13g2_stdcell.v sg13g2_udp.v)
BENCH_RTL ?= $(if $(wildcard rtl/files.f),$(shell sed -e 's://.*$$::' -e 's:\#.*$$::' rtl/files.f | grep -v -e '^[+-]' -e '^[[:space:]]*$$'),$(sort $(wildcard rtl/*.sv)))
BENCH_SOURCES = $(BENCH_RTL) $(BENCH_SRAM_MODELS) $(BENCH_CELL_MODELS) tb/windhoek_pcd_tb.sv

BENCH_VERILATOR = verilator --binary --timing -j $(BENCH_THREADS) --build-jobs $(BENCH_THREADS) \
	-Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps +define+FUNCTIONAL \
	--top-module $(BENCH_TOP) -Mdir $(BENCH_BUILD)/verilator -o $(BENCH_TOP)

.PHONY: bench bench-build bench-sim

$(BENCH_BUILD)/files.f: $(BENCH_SOURCES) FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' $(BENCH_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Build the bench in Verilator
bench-build: $(BENCH_BUILD)/verilator/$(BENCH_TOP)
$(BENCH_BUILD)/verilator/$(BENCH_TOP): $(BENCH_BUILD)/files.f $(BENCH_SOURCES)
	@echo "building $(BENCH_TOP) in Verilator with $(BENCH_THREADS) threads"
	$(BENCH_VERILATOR) -f $(BENCH_BUILD)/files.f > $(BENCH_BUILD)/verilator.log 2>&1 || { grep -A3 Error $(BENCH_BUILD)/verilator.log | head -40; exit 1; }

# Run every run in Verilator; a run passes when its last own line is BENCH PASS
bench: $(BENCH_BUILD)/verilator/$(BENCH_TOP)
	@failed=0; total_start=$$(date +%s.%N); \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_BUILD)/verilator/$(BENCH_TOP) +test=$$run $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/$$run.log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(BENCH_BUILD)/$$run.log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_BUILD)/$$run.log; then \
	    printf '%-14s PASS %6.2f s\n' $$run $$seconds; \
	  else \
	    printf '%-14s FAIL %6.2f s  %s\n' $$run $$seconds "$$(grep -m1 'BENCH FAIL' $(BENCH_BUILD)/$$run.log)"; failed=1; \
	  fi; \
	  grep '^FIGURE' $(BENCH_BUILD)/$$run.log | sed 's/^/               /'; \
	done; \
	printf 'all runs %.2f s\n' $$(echo "$$(date +%s.%N) - $$total_start" | bc); \
	exit $$failed

# Run every run in the simulator, in four states
bench-sim: $(BENCH_BUILD)/files.f
	@mkdir -p $(BENCH_BUILD)/sim
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_SIM_RUN) +test=$$run $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_BUILD)/sim/$$run.log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(tail -1 $(BENCH_BUILD)/sim/$$run.log); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	    printf '%-14s PASS %6.2f s\n' $$run $$seconds; \
	  else \
	    printf '%-14s FAIL %6.2f s  %s\n' $$run $$seconds "$$(grep -m1 -e 'BENCH FAIL' -e rror $(BENCH_BUILD)/sim/$$run.log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

FORCE:
