# Revision B: rounding in the notch output word register

# Revision B's sources are eco/revb/rtl/ and eco/revb/tb/: whole copies of the
# files that differ from revision A. The patches in eco/ are written from them,
# and make applies the patches to copies of rtl/ and tb/ beside revision A's
# build, which must come out equal to the sources. rtl/ and tb/ are never changed.
REVB_BUILD ?= $(BUILD)_revb
REVB_RTL_PATCH = eco/revb.patch
REVB_SOURCES = $(sort $(wildcard eco/revb/rtl/*.sv))
REVB_BENCH_PATCH = eco/revb_bench.patch
REVB_BENCH_SOURCE = eco/revb/tb/windhoek_pcd_tb.sv
REVB_RTL = $(patsubst rtl/%,$(REVB_BUILD)/rtl/%,$(RTL_FILES))
REVB_BENCH_FILE = $(REVB_BUILD)/tb/windhoek_pcd_tb.sv
REVB_BENCH_RUNS = $(BENCH_RUNS) round
REVB_UNIT_TOP = pcd_notch_word_tb
REVB_UNIT_BUILD = $(REVB_BUILD)/unit

.PHONY: revb revb-rtl revb-patch revb-bench revb-bench-sim revb-unit revb-unit-test

revb: revb-unit revb-unit-test revb-bench

# Write the patches anew from the revision B sources, one file at a time against rtl/ and tb/
revb-patch:
	@{ echo "Revision B's RTL against rtl/, written by make revb-patch from eco/revb/rtl/"; \
	  for file in $(notdir $(REVB_SOURCES)); do \
	    diff -u --label a/rtl/$$file --label b/rtl/$$file rtl/$$file eco/revb/rtl/$$file; \
	    [ $$? -le 1 ] || exit 2; \
	  done; } > $(REVB_RTL_PATCH).new
	mv $(REVB_RTL_PATCH).new $(REVB_RTL_PATCH)
	@echo "revb.patch: $(words $(REVB_SOURCES)) files"
	@{ echo "Revision B's testbench against tb/, written by make revb-patch from eco/revb/tb/"; \
	  diff -u --label a/tb/windhoek_pcd_tb.sv --label b/tb/windhoek_pcd_tb.sv tb/windhoek_pcd_tb.sv $(REVB_BENCH_SOURCE); \
	  [ $$? -le 1 ] || exit 2; } > $(REVB_BENCH_PATCH).new
	mv $(REVB_BENCH_PATCH).new $(REVB_BENCH_PATCH)

# Copy the RTL and apply the patch; files.f names the copies. Each patched
# file must equal its source in eco/revb/rtl, or the patch is stale.
revb-rtl: $(REVB_BUILD)/rtl/files.f
$(REVB_BUILD)/rtl/files.f: rtl/files.f $(RTL_FILES) $(REVB_RTL_PATCH) $(REVB_SOURCES)
	@rm -rf $(REVB_BUILD)/rtl
	@mkdir -p $(REVB_BUILD)
	cp -r rtl $(REVB_BUILD)/rtl
	patch -d $(REVB_BUILD) -p1 --no-backup-if-mismatch < $(REVB_RTL_PATCH)
	@for file in $(notdir $(REVB_SOURCES)); do \
	  cmp -s $(REVB_BUILD)/rtl/$$file eco/revb/rtl/$$file || \
	    { echo "$(REVB_RTL_PATCH) is stale for $$file: run make revb-patch"; exit 1; }; \
	done
	sed -e 's:^rtl/:$(REVB_BUILD)/rtl/:' rtl/files.f > $@.new
	mv $@.new $@

# Copy the testbench and apply its patch, which must give the revision B source
$(REVB_BENCH_FILE): tb/windhoek_pcd_tb.sv $(REVB_BENCH_PATCH) $(REVB_BENCH_SOURCE)
	@rm -rf $(REVB_BUILD)/tb
	@mkdir -p $(REVB_BUILD)/tb
	cp tb/windhoek_pcd_tb.sv $(REVB_BUILD)/tb/
	patch -d $(REVB_BUILD) -p1 --no-backup-if-mismatch < $(REVB_BENCH_PATCH)
	@cmp -s $@ $(REVB_BENCH_SOURCE) || { echo "$(REVB_BENCH_PATCH) is stale: run make revb-patch"; rm -f $@; exit 1; }

# Run the testbench on revision B through tb/bench.mk, in a build folder of its own
REVB_BENCH_MAKE = $(MAKE) --no-print-directory -f tb/bench.mk BENCH_RTL="$(REVB_RTL)" \
	BENCH_BUILD=$(REVB_BUILD)/bench BENCH_RUNS="$(REVB_BENCH_RUNS)" BENCH_THREADS=$(BENCH_THREADS) \
	'BENCH_SOURCES=$$(BENCH_RTL) $$(BENCH_SRAM_MODELS) $$(BENCH_CELL_MODELS) $(REVB_BENCH_FILE)'

revb-bench: $(REVB_BUILD)/rtl/files.f $(REVB_BENCH_FILE)
	$(REVB_BENCH_MAKE) bench

revb-bench-sim: $(REVB_BUILD)/rtl/files.f $(REVB_BENCH_FILE)
	$(REVB_BENCH_MAKE) bench-sim

# Directed and random cases of the word register alone, built through tb/bench.mk
REVB_UNIT_MAKE = $(MAKE) --no-print-directory -f tb/bench.mk BENCH_TOP=$(REVB_UNIT_TOP) BENCH_THREADS=$(BENCH_THREADS)

revb-unit: $(REVB_BUILD)/rtl/files.f
	$(REVB_UNIT_MAKE) BENCH_BUILD=$(REVB_UNIT_BUILD) \
		"BENCH_SOURCES=$(REVB_BUILD)/rtl/pcd_notch_word.sv eco/$(REVB_UNIT_TOP).sv" $(REVB_UNIT_BUILD)/verilator/$(REVB_UNIT_TOP)
	$(REVB_UNIT_BUILD)/verilator/$(REVB_UNIT_TOP) > $(REVB_UNIT_BUILD)/unit.log 2>&1; status=$$?; \
		grep -v '^- ' $(REVB_UNIT_BUILD)/unit.log; \
		[ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(REVB_UNIT_BUILD)/unit.log | tail -1)" = "UNIT PASS" ]

# The unit testbench must fail on each broken copy of the word register that
# eco/revb_unit_faults.sed lists, one sed expression a line
revb-unit-test: $(REVB_BUILD)/rtl/files.f
	@failed=0; number=0; \
	while read -r expression; do \
	  case "$$expression" in ''|'#'*) continue;; esac; \
	  number=$$((number + 1)); folder=$(REVB_UNIT_BUILD)/fault_$$number; \
	  rm -rf $$folder; mkdir -p $$folder; \
	  sed -e "$$expression" $(REVB_BUILD)/rtl/pcd_notch_word.sv > $$folder/pcd_notch_word.sv; \
	  if cmp -s $$folder/pcd_notch_word.sv $(REVB_BUILD)/rtl/pcd_notch_word.sv; then \
	    echo "fault $$number changes nothing: $$expression"; failed=1; continue; fi; \
	  $(REVB_UNIT_MAKE) BENCH_BUILD=$$folder \
	    "BENCH_SOURCES=$$folder/pcd_notch_word.sv eco/$(REVB_UNIT_TOP).sv" $$folder/verilator/$(REVB_UNIT_TOP) \
	    > $$folder/build.log 2>&1 || { echo "fault $$number: build failed"; failed=1; continue; }; \
	  $$folder/verilator/$(REVB_UNIT_TOP) > $$folder/unit.log 2>&1; \
	  if [ "$$(grep -v '^- ' $$folder/unit.log | tail -1)" = "UNIT PASS" ]; then \
	    echo "fault $$number survives: $$expression"; failed=1; \
	  else \
	    echo "fault $$number caught: $$(grep -m1 'UNIT FAIL' $$folder/unit.log)"; fi; \
	done < eco/revb_unit_faults.sed; \
	[ $$number -gt 0 ] && [ $$failed -eq 0 ] && echo "the unit testbench fails on all $$number faults, as it must"
