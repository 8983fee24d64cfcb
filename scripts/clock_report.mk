# Clock tree report of a layout after the tree, at the slow, typical and fast corners

CLOCK_DEF ?= $(BUILD)/5_cts.def
CLOCK_SPEF ?=
CLOCK_CORNERS = slow typ fast
CLOCK_RUN = FLOW_BLOCK=flow/$(TOP) FLOW_TOOL_STEPS=$(PNR_HOOKS) CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_OUT=$(BUILD)/reports \
	$(PNR_RUN) -log

# Run every corner before a broken limit fails the target, so that the report is whole
.PHONY: clock-report
clock-report: $(CLOCK_DEF)
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	@rm -f $(BUILD)/reports/clock_tree.rpt $(foreach corner,$(CLOCK_CORNERS),$(BUILD)/reports/clock_tree_$(corner).rpt)
	@status=0; for corner in $(CLOCK_CORNERS); do \
		echo "clock report at the $$corner corner"; \
		CLOCK_CORNER=$$corner $(CLOCK_RUN) $(BUILD)/logs/clock_report_$$corner.log scripts/clock_report.tcl > /dev/null \
			|| status=1; \
		grep "clock report:" $(BUILD)/logs/clock_report_$$corner.log; \
	done; \
	cat $(foreach corner,$(CLOCK_CORNERS),$(BUILD)/reports/clock_tree_$(corner).rpt) > $(BUILD)/reports/clock_tree.rpt \
		|| status=1; \
	echo "clock report in $(BUILD)/reports/clock_tree.rpt"; \
	exit $$status
