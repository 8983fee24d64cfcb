# Revision B: the functional ECO on the routed revision A database

REVB_BUILD ?= $(BUILD)_revb
# File list of the revision B RTL copy, which eco/revb.mk makes
ECO_RTL_FILES ?= $(REVB_BUILD)/rtl/files.f
ECO_START = $(BUILD)/6_final.odb
ECO_NETLIST = $(REVB_BUILD)/6_eco.v
ECO_TREE = $(REVB_BUILD)/tree
ECO_SIGNOFF_CONFIG = signoff/$(TOP)_revb.toml
# The new flop, as sign-off's frozen check prints it; the removed cells follow it under [frozen] except
ECO_FROZEN_KEEP = --keep 'u_regs.round$$_DFFE_PP0P_'
ECO_FLOW_ENV = FLOW_BLOCK=flow/$(TOP) FLOW_BUILD=$(REVB_BUILD) FLOW_TOOL_STEPS=$(PNR_HOOKS)
# Levels by which a ripple carry must lie deeper than the other inputs of the XORs that take its sum bit, for the
# cone planner to let the carry join last (scripts/eco_cones.py --reassociate)
ECO_REASSOCIATE ?= 6
ECO_RTL_SOURCES = $(if $(wildcard $(ECO_RTL_FILES)),$(shell sed -e 's://.*$$::' -e 's:\#.*$$::' $(ECO_RTL_FILES) | grep -v -e '^[+-]' -e '^[[:space:]]*$$'))

.PHONY: eco eco-synth eco-scan eco-xreset eco-equiv eco-except

# A copy of the checkout whose rtl/files.f lists the revision B RTL, for the scripts and recipes that read rtl/files.f
$(ECO_TREE)/rtl/files.f: $(ECO_RTL_FILES)
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)/rtl
	for item in $$(ls -A $(CURDIR)); do \
		case "$$item" in rtl|build|.git) ;; *) ln -s $(CURDIR)/$$item $(ECO_TREE)/$$item ;; esac; \
	done
	while read -r line; do \
		case "$$line" in ""|//*|\#*|[-+]*) echo "$$line" ;; *) realpath "$$line" ;; esac; \
	done < $< > $@.new
	mv $@.new $@

# Synthesis of the revision B RTL, with the synthesis script as it stands
eco-synth: $(REVB_BUILD)/1_synth.v
$(REVB_BUILD)/1_synth.v: $(ECO_TREE)/rtl/files.f $(ECO_RTL_SOURCES) tools/synth.tcl tools/tools.mk constraints/$(TOP)_func.sdc
	@mkdir -p $(REVB_BUILD)/logs
	cd $(ECO_TREE) && $(SYNTH_RUN) $(abspath $(REVB_BUILD)) $(LANES) $(THREADS) > $(abspath $(REVB_BUILD))/logs/1_synth.log 2>&1 \
		|| { tail -20 $(REVB_BUILD)/logs/1_synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(REVB_BUILD)/logs/1_synth.log || true

# Registers whose fan-in changed, and the cells and nets of their new cones
$(REVB_BUILD)/eco_patch.tcl: $(BUILD)/1_synth.v $(REVB_BUILD)/1_synth.v $(BUILD)/6_final.v scripts/eco_cones.py
	python3 scripts/eco_cones.py --before $(BUILD)/1_synth.v --after $(REVB_BUILD)/1_synth.v --layout $(BUILD)/6_final.v \
		$(foreach lib,$(CELL_LIB) $(SRAM_LIBS),--liberty $(lib)) --prefix revb --reassociate $(ECO_REASSOCIATE) --out $@.new \
		> $(REVB_BUILD)/logs/eco_cones.log 2>&1 || { tail -20 $(REVB_BUILD)/logs/eco_cones.log; exit 1; }
	@tail -1 $(REVB_BUILD)/logs/eco_cones.log
	@mv $@.new $@

# The ECO stage: new cones, placement of the new cells alone, routing of the changed nets
$(REVB_BUILD)/6_eco.odb: $(ECO_START) $(REVB_BUILD)/eco_patch.tcl flow/$(TOP)/setup.tcl flow/lib/common.tcl \
		constraints/$(TOP)_func.sdc flow/lib/eco.tcl flow/$(TOP)/eco.tcl $(PNR_HOOKS)/route_limited.tcl \
		$(PNR_HOOKS)/extract_wires.tcl $(PNR_HOOKS)/eco_rebuffer.tcl flow/lib/parasitics.tcl
	@mkdir -p $(REVB_BUILD)/logs
	$(ECO_FLOW_ENV) ECO_START=$(ECO_START) ECO_PATCH=$(REVB_BUILD)/eco_patch.tcl \
		$(PNR_RUN) -log $(REVB_BUILD)/logs/6_eco.log flow/lib/eco.tcl > /dev/null
$(REVB_BUILD)/6_eco.def $(REVB_BUILD)/6_eco.v: $(REVB_BUILD)/6_eco.odb
	@test -f $@

$(REVB_BUILD)/6_eco.gds: $(REVB_BUILD)/6_eco.def scripts/merge_gds.py
	klayout -b -r scripts/merge_gds.py -rd routed=$(REVB_BUILD)/6_eco.def -rd out=$@ -rd layer_map=$(PLATFORM)/sg13g2.map \
		-rd lefs=$(subst $(space),$(comma),$(GDS_LEFS)) -rd layouts=$(subst $(space),$(comma),$(GDS_LAYOUTS)) \
		> $(REVB_BUILD)/logs/gds.log 2>&1 || { tail -20 $(REVB_BUILD)/logs/gds.log; exit 1; }
	@grep "merge_gds:" $(REVB_BUILD)/logs/gds.log | tail -1

# The stage's figures, held to the limit on cells added or moved
eco: $(REVB_BUILD)/6_eco.gds $(REVB_BUILD)/6_eco.v
	@grep -E '^(registers|cells|nets|router|run)' $(REVB_BUILD)/reports/6_eco_changes.txt
	@awk '/^cells added or moved/ { found = 1; if ($$5 > $$8 + 0) { print "eco: FAIL " $$5 " cells added or moved, more than " $$8 + 0; exit 1 } } \
		END { if (!found) { print "eco: FAIL no count of cells added or moved"; exit 1 } }' $(REVB_BUILD)/reports/6_eco_changes.txt
	python3 scripts/eco_frozen_except.py $(REVB_BUILD)/reports/6_eco_changes.txt $(ECO_SIGNOFF_CONFIG) $(ECO_FROZEN_KEEP)

# Rewrite the [frozen] except line of revision B's configuration from the ECO's change report
eco-except: $(REVB_BUILD)/6_eco.odb
	python3 scripts/eco_frozen_except.py $(REVB_BUILD)/reports/6_eco_changes.txt $(ECO_SIGNOFF_CONFIG) $(ECO_FROZEN_KEEP) --write

# Scan shift through every chain of the revision B netlist
eco-scan: $(ECO_NETLIST)
	$(MAKE) scan SCAN_NETLIST=$(ECO_NETLIST) SCAN_BUILD=$(REVB_BUILD)/scan

# Reset runs from unknown state on the revision B RTL and netlist
eco-xreset: $(ECO_NETLIST) $(ECO_TREE)/rtl/files.f
	$(MAKE) xreset xreset-netlist SCAN_NETLIST=$(ECO_NETLIST) SCAN_BUILD=$(REVB_BUILD)/scan \
		XRESET_RTL="$$(grep -v -e '^[+-]' -e '^[[:space:]]*$$' $(ECO_TREE)/rtl/files.f | tr '\n' ' ')"

# Equivalence of the revision B netlist with the revision B RTL, by the equiv recipe in the copy of the checkout
eco-equiv: $(ECO_NETLIST) $(REVB_BUILD)/1_synth.v $(ECO_TREE)/rtl/files.f
	$(MAKE) -C $(ECO_TREE) equiv BUILD=$(abspath $(REVB_BUILD)) EQUIV_NETLIST=$(abspath $(ECO_NETLIST)) \
		LANES=$(LANES) THREADS=$(THREADS)
