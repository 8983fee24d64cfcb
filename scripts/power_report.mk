# Power breakdown of a routed layout on the workload's activity

POWER_DEF ?= $(BUILD)/6_final.def
POWER_NETLIST ?= $(BUILD)/6_final.v
POWER_OUT ?= $(BUILD)/reports
# Sign-off's folder of the same layout, whose workload run gives the activity and whose power table is compared
POWER_SIGNOFF_DIR ?= build/signoff/$(TOP)
POWER_ACTIVITY ?= $(POWER_SIGNOFF_DIR)/activity/activity.tcl
# Empty to extract the typical corner from the layout
POWER_SPEF ?=
POWER_ENV = FLOW_BLOCK=flow/$(TOP) FLOW_TOOL_STEPS=$(PNR_HOOKS) POWER_OUT=$(POWER_OUT)
POWER_STA_RUN = sta -exit -no_init -no_splash -threads $(THREADS)

# The layout is only read, so the target leaves the flow's stages alone
.PHONY: power-report
power-report:
	@test -f $(POWER_DEF) && test -f $(POWER_NETLIST) && test -f $(POWER_ACTIVITY) \
		|| { echo "power report: needs $(POWER_DEF), $(POWER_NETLIST) and $(POWER_ACTIVITY)"; exit 1; }
	@mkdir -p $(POWER_OUT)
	@if [ -z "$(POWER_SPEF)" ]; then \
		echo "power report: extracting the typical corner"; \
		POWER_STEP=extract POWER_DEF=$(POWER_DEF) $(POWER_ENV) $(PNR_RUN) -log $(POWER_OUT)/power_extract.log \
			scripts/power_breakdown.tcl > /dev/null || { tail -20 $(POWER_OUT)/power_extract.log; exit 1; }; \
	fi
	@POWER_STEP=report POWER_NETLIST=$(POWER_NETLIST) POWER_ACTIVITY=$(POWER_ACTIVITY) \
		POWER_SPEF=$(if $(POWER_SPEF),$(POWER_SPEF),$(POWER_OUT)/$(TOP)_typ.spef) \
		POWER_SIGNOFF=$(wildcard $(POWER_SIGNOFF_DIR)/power) $(POWER_ENV) \
		$(POWER_STA_RUN) scripts/power_breakdown.tcl > $(POWER_OUT)/power_report.log 2>&1 \
		|| { tail -20 $(POWER_OUT)/power_report.log; exit 1; }
	@cat $(POWER_OUT)/power_breakdown.rpt
