# Windhoek-PCD build

TOP ?= windhoek_pcd
LANES ?= 1
THREADS ?= 8
# Empty for the flow's own placement; a number draws another placement of the same floorplan
PLACE_SEED ?=
BUILD ?= build/$(TOP)
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
# --record writes the whole sign-off's figures to runs/signoff.csv instead of comparing them
SIGNOFF_FLAGS ?=

include tools/tools.mk
include tb/bench.mk
include tb/scan.mk
include scripts/clock_report.mk
include scripts/power_report.mk
include flow/views.mk
include eco/revb.mk
include flow/eco.mk
.DEFAULT_GOAL := all

FLOW_ENV = FLOW_BLOCK=flow/$(TOP) FLOW_BUILD=$(BUILD) FLOW_TOOL_STEPS=$(PNR_HOOKS) FLOW_PLACE_SEED=$(PLACE_SEED)
RTL_FILES = $(if $(wildcard rtl/files.f),$(shell sed -e 's://.*$$::' -e 's:\#.*$$::' rtl/files.f | grep -v -e '^[+-]' -e '^[[:space:]]*$$'))
BLOCK_SETUP = flow/$(TOP)/setup.tcl flow/$(TOP)/wire_rc.tcl flow/lib/common.tcl flow/lib/tool_step.tcl \
	constraints/$(TOP)_func.sdc

.PHONY: all synth units floorplan pdn place cts route final gds signoff signoff-revb clock-report-routed picture early check check-test equiv clean FORCE
all: place

# A stage runs again only when the content of its inputs changes: each .sum file is
# rewritten only when the checksum of its inputs differs from the one it holds.
define content_sum
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(1)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(notdir $(basename $@)) changed"; fi
endef

# Synthesis
synth: $(BUILD)/1_synth.v
$(BUILD)/sums/synth.sum: rtl/files.f $(RTL_FILES) tools/synth.tcl tools/tools.mk constraints/$(TOP)_func.sdc FORCE
	$(call content_sum,LANES=$(LANES))
$(BUILD)/1_synth.v: $(BUILD)/sums/synth.sum
	@mkdir -p $(BUILD)/logs
	$(SYNTH_RUN) $(BUILD) $(LANES) $(THREADS) > $(BUILD)/logs/1_synth.log 2>&1 || { tail -20 $(BUILD)/logs/1_synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(BUILD)/logs/1_synth.log || true

# Cells and area by unit
units: $(BUILD)/1_synth.v
	$(FLOW_ENV) $(PNR_RUN) -log $(BUILD)/logs/units.log flow/lib/units.tcl > /dev/null

# Floorplan, scan flops and pins
floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/sums/floorplan.sum: $(BUILD)/1_synth.v $(BLOCK_SETUP) flow/lib/floorplan.tcl flow/$(TOP)/floorplan.tcl \
		flow/$(TOP)/scan.tcl flow/$(TOP)/pins.tcl flow/$(TOP)/pin_places.tcl flow/$(TOP)/spares.tcl FORCE
	$(call content_sum,)
$(BUILD)/2_floorplan.odb: $(BUILD)/sums/floorplan.sum
	$(FLOW_ENV) $(PNR_RUN) -log $(BUILD)/logs/2_floorplan.log flow/lib/floorplan.tcl > /dev/null

# Power grid
pdn: $(BUILD)/3_pdn.odb
$(BUILD)/sums/pdn.sum: $(BUILD)/2_floorplan.odb $(BLOCK_SETUP) flow/lib/pdn.tcl flow/$(TOP)/pdn.tcl FORCE
	$(call content_sum,)
$(BUILD)/3_pdn.odb: $(BUILD)/sums/pdn.sum
	$(FLOW_ENV) $(PNR_RUN) -log $(BUILD)/logs/3_pdn.log flow/lib/pdn.tcl > /dev/null

# Placement with scan stitching
place: $(BUILD)/4_place.odb
$(BUILD)/sums/place.sum: $(BUILD)/3_pdn.odb $(BLOCK_SETUP) flow/lib/place.tcl flow/$(TOP)/place.tcl flow/$(TOP)/sram.tcl \
		flow/$(TOP)/scan.tcl FORCE
	$(call content_sum,PLACE_SEED=$(PLACE_SEED))
$(BUILD)/4_place.odb: $(BUILD)/sums/place.sum
	$(FLOW_ENV) $(PNR_RUN) -log $(BUILD)/logs/4_place.log flow/lib/place.tcl > /dev/null

# Clock tree
cts: $(BUILD)/5_cts.odb
$(BUILD)/sums/cts.sum: $(BUILD)/4_place.odb $(BLOCK_SETUP) flow/lib/cts.tcl flow/$(TOP)/cts.tcl flow/$(TOP)/sram.tcl FORCE
	$(call content_sum,)
$(BUILD)/5_cts.odb: $(BUILD)/sums/cts.sum
	$(FLOW_ENV) $(PNR_RUN) -log $(BUILD)/logs/5_cts.log flow/lib/cts.tcl > /dev/null

# Routing
route: $(BUILD)/6_route.odb
$(BUILD)/sums/route.sum: $(BUILD)/5_cts.odb $(BLOCK_SETUP) flow/lib/route.tcl flow/$(TOP)/route.tcl flow/$(TOP)/sram.tcl \
		$(PNR_HOOKS)/route_mend.tcl $(PNR_HOOKS)/route_limited.tcl FORCE
	$(call content_sum,)
$(BUILD)/6_route.odb: $(BUILD)/sums/route.sum
	$(FLOW_ENV) $(PNR_RUN) -log $(BUILD)/logs/6_route.log flow/lib/route.tcl > /dev/null

# Each stage writes its DEF beside its database, and the final stage its netlist
$(BUILD)/%.def: $(BUILD)/%.odb
	@test -f $@
$(BUILD)/6_final.v: $(BUILD)/6_final.odb
	@test -f $@

# Repair on the routed database
final: $(BUILD)/6_final.odb
$(BUILD)/sums/final.sum: $(BUILD)/6_route.odb $(BLOCK_SETUP) flow/lib/final.tcl flow/$(TOP)/final.tcl flow/$(TOP)/sram.tcl \
		flow/lib/parasitics.tcl $(PNR_HOOKS)/final_repair.tcl $(PNR_HOOKS)/extract_wires.tcl $(PNR_HOOKS)/route_limited.tcl FORCE
	$(call content_sum,)
$(BUILD)/6_final.odb: $(BUILD)/sums/final.sum
	$(FLOW_ENV) $(PNR_RUN) -log $(BUILD)/logs/6_final.log flow/lib/final.tcl > /dev/null

# GDS: the final DEF with the kit's cell and SRAM layouts merged in
PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
GDS_LEFS = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach sram,512x64 256x32,$(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_$(sram)_c2_bm_bist.lef)
GDS_LAYOUTS = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(foreach sram,512x64 256x32,$(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_$(sram)_c2_bm_bist.gds)
comma = ,
empty =
space = $(empty) $(empty)
gds: $(BUILD)/6_final.gds
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb scripts/merge_gds.py
	klayout -b -r scripts/merge_gds.py -rd routed=$(BUILD)/6_final.def -rd out=$@ -rd layer_map=$(PLATFORM)/sg13g2.map \
		-rd lefs=$(subst $(space),$(comma),$(GDS_LEFS)) -rd layouts=$(subst $(space),$(comma),$(GDS_LAYOUTS)) \
		> $(BUILD)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/logs/gds.log; exit 1; }
	@grep "merge_gds:" $(BUILD)/logs/gds.log | tail -1

# The whole sign-off, and the project's own checks of the routed layout
signoff: final gds $(BUILD)/reports/6_route_short.txt check-routed check-eco-site check-spares scan scan-test xreset xreset-netlist \
		clock-report-routed
	python3 scripts/check_route.py $(BUILD)/reports/6_route_counts.txt $(BUILD)/reports/6_route_short.txt signoff/pending
	python3 scripts/check_slack.py $(BUILD)/reports/6_final_figures.txt signoff/pending
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)

# Revision B: the ECO on the routed database, its own checks and its whole sign-off
# The configuration names the patched RTL and testbench copies as well as the ECO's files
signoff-revb: eco eco-scan eco-xreset eco-equiv revb-rtl $(REVB_BENCH_FILE)
	signoff run signoff/$(TOP)_revb.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)_revb

# Clock tree report of the routed layout
# A broken limit passes only while signoff/pending lists clock_report with its figure
clock-report-routed:
	@if $(MAKE) clock-report CLOCK_DEF=$(BUILD)/6_final.def; then \
		echo "clock report: pass"; \
	elif grep -q '^clock_report ' signoff/pending; then \
		echo "clock report: listed in signoff/pending"; \
	else \
		echo "clock report: FAIL, and signoff/pending does not list it"; exit 1; \
	fi

# Placed picture, drawn by OpenROAD from the DEF
picture: doc/placed.png doc/routed.png
$(BUILD)/sums/picture.sum: $(BUILD)/4_place.def flow/lib/picture.tcl FORCE
	$(call content_sum,)
doc/placed.png: $(BUILD)/sums/picture.sum
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(BUILD) FLOW_BLOCK=flow/$(TOP) PICTURE_DEF=$(BUILD)/4_place.def \
		PICTURE_FILE=$(abspath $@) openroad -exit -no_init -no_splash -threads $(THREADS) flow/lib/picture.tcl > $(BUILD)/logs/picture.log 2>&1
$(BUILD)/sums/routed_picture.sum: $(BUILD)/6_final.def flow/lib/picture.tcl FORCE
	$(call content_sum,)
doc/routed.png: $(BUILD)/sums/routed_picture.sum
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(BUILD) FLOW_BLOCK=flow/$(TOP) PICTURE_DEF=$(BUILD)/6_final.def PICTURE_WIRES=1 \
		PICTURE_FILE=$(abspath $@) openroad -exit -no_init -no_splash -threads $(THREADS) flow/lib/picture.tcl > $(BUILD)/logs/routed_picture.log 2>&1

# Floorplan targets held on the floorplan and on the placed design
CHECK_RUN = FLOW_BLOCK=flow/$(TOP) openroad -exit -no_init -no_splash scripts/check_floorplan.tcl
check: $(BUILD)/2_floorplan.def $(BUILD)/4_place.def
	CHECK_STAGE=floorplan CHECK_DEF=$(BUILD)/2_floorplan.def CHECK_REPORT=$(BUILD)/reports/check_floorplan.txt $(CHECK_RUN)
	CHECK_STAGE=placed CHECK_DEF=$(BUILD)/4_place.def CHECK_REPORT=$(BUILD)/reports/check_place.txt $(CHECK_RUN)

# The same targets on the routed database
check-routed: $(BUILD)/6_final.odb
	CHECK_STAGE=routed CHECK_DEF=$(BUILD)/6_final.def CHECK_REPORT=$(BUILD)/reports/check_routed.txt $(CHECK_RUN)

# The check must fail on a floorplan that breaks its targets
check-test:
	@mkdir -p $(BUILD)/reports
	@if CHECK_STAGE=placed CHECK_DEF=tests/cases/floorplan_bad/floorplan_bad.def \
		CHECK_REPORT=$(BUILD)/reports/check_bad.txt $(CHECK_RUN) > $(BUILD)/reports/check_bad.log 2>&1; then \
		echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@grep -q "FAIL 2 SRAMs in R0 or MX only" $(BUILD)/reports/check_bad.txt
	@grep -q "FAIL no cell in the keep-out" $(BUILD)/reports/check_bad.txt
	@grep -q "FAIL channel in front" $(BUILD)/reports/check_bad.txt
	@echo "check_floorplan fails on the bad floorplan, as it must"

# Room, a clock leaf with spare fanout and a scan chain for revision B at the notch output word register
# A miss passes only while signoff/pending lists check_eco_site with its figure.
ECO_SITE_RUN = FLOW_BLOCK=flow/$(TOP) openroad -exit -no_init -no_splash scripts/check_eco_site.tcl
check-eco-site: $(BUILD)/6_final.odb
	@if CHECK_STAGE=routed CHECK_DEF=$(BUILD)/6_final.def CHECK_REPORT=$(BUILD)/reports/check_eco_site.txt $(ECO_SITE_RUN); then \
		echo "check_eco_site: pass"; \
	elif grep -q '^check_eco_site ' signoff/pending; then \
		echo "check_eco_site: listed in signoff/pending"; \
	else \
		echo "check_eco_site: FAIL, and signoff/pending does not list it"; exit 1; \
	fi

# The site check must fail on a packed row, a full leaf and a flop off its chain
check-eco-site-test:
	@mkdir -p $(BUILD)/reports
	@if CHECK_STAGE=routed CHECK_DEF=tests/cases/eco_site_bad/eco_site_bad.def \
		CHECK_REPORT=$(BUILD)/reports/check_eco_bad.txt $(ECO_SITE_RUN) > $(BUILD)/reports/check_eco_bad.log 2>&1; then \
		echo "check_eco_site passed a layout without a revision B site"; exit 1; fi
	@grep -q "FAIL revision B site: 0 um2 free" $(BUILD)/reports/check_eco_bad.txt
	@grep -q "FAIL revision B site: 1 of 2 output word register flops on scan chains" $(BUILD)/reports/check_eco_bad.txt
	@grep -q "FAIL revision B site: 1 clock leaves drive the output word register, the least loaded with 8" $(BUILD)/reports/check_eco_bad.txt
	@echo "check_eco_site fails on the bad site, as it must"

# A complete spare group within reach of every point of the rows
SPARES_RUN = FLOW_BLOCK=flow/$(TOP) openroad -exit -no_init -no_splash
check-spares: $(BUILD)/6_final.odb
	CHECK_DEF=$(BUILD)/6_final.def CHECK_REPORT=$(BUILD)/reports/check_spares.txt $(SPARES_RUN) scripts/check_spares.tcl

# The spare check must fail on a copy of the layout without one of its channel groups
check-spares-test: $(BUILD)/6_final.odb
	@mkdir -p $(BUILD)/reports
	CHECK_DEF=$(BUILD)/6_final.def DROP_DEF=$(BUILD)/reports/spares_bad.def $(SPARES_RUN) scripts/drop_spare_group.tcl \
		> $(BUILD)/reports/spares_bad_drop.log 2>&1 || { tail -20 $(BUILD)/reports/spares_bad_drop.log; exit 1; }
	@grep "drop_spare_group:" $(BUILD)/reports/spares_bad_drop.log
	@if CHECK_DEF=$(BUILD)/reports/spares_bad.def CHECK_REPORT=$(BUILD)/reports/check_spares_bad.txt \
		$(SPARES_RUN) scripts/check_spares.tcl > $(BUILD)/reports/check_spares_bad.log 2>&1; then \
		echo "check_spares passed a layout without one spare group"; exit 1; fi
	@grep -q "FAIL [1-9][0-9]* of [0-9]* points of the rows lie farther than" $(BUILD)/reports/check_spares_bad.txt
	@grep "points of the rows" $(BUILD)/reports/check_spares_bad.txt
	@rm -f $(BUILD)/reports/spares_bad.def
	@echo "check_spares fails on the layout without one spare group, as it must"

# Constraints and taps on the placed design, in every mode
early: $(BUILD)/4_place.def
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(BUILD)/4_place.def --out $(BUILD)/early

# Equivalence of the synthesized netlist with the RTL
# The checker runs in the real folder, with its inputs one folder below.
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS = $(foreach sram,512x64 256x32,$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(sram)_c2_bm_bist_slow_1p08V_125C.lib)
# The scan outputs are left out of both sides: the RTL ties them low, and the layout stitches the chains to them.
EQUIV_NETLIST ?= $(BUILD)/6_final.v
equiv: $(EQUIV_NETLIST)
	@mkdir -p $(BUILD)/equiv/in
	$(SYNTH_REFERENCE) -G LANES=$(LANES) -f rtl/files.f $(foreach lib,$(CELL_LIB) $(SRAM_LIBS),--lib $(lib)) \
		--remove-port scan_out -o $(BUILD)/equiv/in/reference.v > $(BUILD)/logs/reference.log 2>&1
	python3 scripts/drop_output.py scan_out $(EQUIV_NETLIST) $(BUILD)/equiv/in/netlist.v
	cp $(CELL_LIB) $(BUILD)/equiv/in/cells.lib
	cp $(SRAM_LIBS) $(BUILD)/equiv/in/
	rm -rf $(BUILD)/equiv/in/stages && cp -r $(BUILD)/stages $(BUILD)/equiv/in/stages
	sed -e 's:@THREADS@:$(THREADS):' tools/equiv.yaml > $(BUILD)/equiv/job.yaml
	cd $$(realpath $(BUILD)/equiv) && $(EQUIV_RUN) job.yaml > ../logs/equiv.log 2>&1; \
		status=$$?; echo "equivalence exit $$status" | tee -a ../logs/equiv.log; exit $$status

clean:
	rm -rf $(BUILD)

FORCE:

# Continuous integration: model, bench, coverage, mutants, and the flow through detailed routing
.PHONY: ci ci-model ci-bench ci-revb ci-flow-serial ci-flow check-slack-test check-route-test check-routed check-eco-site check-eco-site-test \
	check-spares check-spares-test
# The benches of both revisions run beside the flow, on four threads each
ci:
	$(MAKE) --no-print-directory -j 4 ci-model ci-bench ci-revb ci-flow-serial
	@echo "ci: all steps passed"

# The flow's steps run one after another
ci-flow-serial:
	$(MAKE) --no-print-directory -j 1 ci-flow

ci-model:
	python3 model/test_model.py

ci-bench:
	signoff run $(SIGNOFF_CONFIG) -j 4 --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_front

# Revision B: the word register's unit bench and its faults, then sign-off's front on the patched RTL
ci-revb:
	$(MAKE) --no-print-directory revb-unit revb-unit-test revb-rtl $(REVB_BENCH_FILE) BENCH_THREADS=4
	signoff run signoff/$(TOP)_revb.toml -j 4 --only lock,design,bench,coverage,mutants --out $(BUILD)_revb/signoff_front

ci-flow: final gds $(BUILD)/reports/6_route_short.txt check-test check check-routed check-eco-site check-eco-site-test check-spares \
		check-spares-test early equiv check-slack-test check-route-test scan scan-test xreset xreset-test
	python3 scripts/check_slack.py $(BUILD)/reports/4_place_figures.txt signoff/pending setup
	python3 scripts/check_slack.py $(BUILD)/reports/5_cts_figures.txt signoff/pending
	python3 scripts/check_route.py $(BUILD)/reports/6_route_counts.txt $(BUILD)/reports/6_route_short.txt signoff/pending
	python3 scripts/check_slack.py $(BUILD)/reports/6_final_figures.txt signoff/pending

# Gcell edges short of free tracks in the route stage's global routes, read off its log
$(BUILD)/reports/6_route_short.txt: $(BUILD)/6_route.odb
	$(ROUTE_SHORT) $(BUILD)/logs/6_route.log 6_route > $@.new
	@mv $@.new $@

# The routing check must fail on a stage that leaves router markers, and on one whose global route leaves short edges
check-route-test:
	@if python3 scripts/check_route.py tests/cases/route_bad/6_route_counts.txt tests/cases/route_bad/6_route_short.txt \
		/dev/null > /dev/null; then echo "check_route passed router markers"; exit 1; fi
	@if python3 scripts/check_route.py tests/cases/route_short_bad/6_route_counts.txt \
		tests/cases/route_short_bad/6_route_short.txt /dev/null > /dev/null; then echo "check_route passed short edges"; exit 1; fi
	@echo "check_route fails on the bad counts and on the short edges, as it must"

# The slack check must fail on a stage that misses setup
check-slack-test:
	@if python3 scripts/check_slack.py tests/cases/slack_bad/5_cts_figures.txt /dev/null > /dev/null; then \
		echo "check_slack passed a negative slack"; exit 1; fi
	@echo "check_slack fails on the bad figures, as it must"
