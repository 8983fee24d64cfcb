# Hand-off views

# Stage whose database and GDS the views come from: 6_final for revision A, 6_eco for revision B
VIEWS_STAGE ?= 6_final
VIEWS_DIR = $(BUILD)/views
VIEWS_LOGS = $(BUILD)/logs
VIEWS_CORNERS = slow typ fast
VIEWS_MODES = func shift
VIEWS_CHECK_CORNERS = slow fast
VIEWS_RUN = $(FLOW_ENV) VIEW_STAGE=$(VIEWS_STAGE) $(PNR_RUN)
VIEWS_CHECK_RUN = FLOW_BLOCK=flow/$(TOP) FLOW_BUILD=$(BUILD) sta -exit -no_init -no_splash -threads $(THREADS)
REVB_BUILD ?= $(BUILD)_revb

.PHONY: views views-revb views-check
views: $(BUILD)/$(VIEWS_STAGE).odb $(BUILD)/$(VIEWS_STAGE).gds
	@mkdir -p $(VIEWS_DIR) $(VIEWS_LOGS)
	@rm -f $(VIEWS_DIR)/*
	@for corner in $(VIEWS_CORNERS); do \
		echo "views: $$corner corner"; \
		VIEW_CORNER=$$corner $(VIEWS_RUN) -log $(VIEWS_LOGS)/views_$$corner.log flow/lib/views.tcl > /dev/null 2>&1 \
			|| { tail -20 $(VIEWS_LOGS)/views_$$corner.log; exit 1; }; \
	done
	@for mode in $(VIEWS_MODES); do \
		echo "views: $$mode constraints"; \
		VIEW_MODE=$$mode $(VIEWS_RUN) -log $(VIEWS_LOGS)/views_$$mode.log flow/lib/views.tcl > /dev/null 2>&1 \
			|| { tail -20 $(VIEWS_LOGS)/views_$$mode.log; exit 1; }; \
	done
	cp $(BUILD)/$(VIEWS_STAGE).gds $(VIEWS_DIR)/$(TOP).gds
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) views-check
	@ls -l $(VIEWS_DIR)

# Each written SDC must read on its own in a fresh timer session with the written netlist, Liberty and SPEF of a
# corner, with no error and no warning on a line of the SDC: an unmatched name is only such a warning.
views-check:
	@for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CHECK_CORNERS); do \
		log=$(VIEWS_LOGS)/views_check_$${mode}_$$corner.log; \
		VIEW_CHECK=$$mode:$$corner $(VIEWS_CHECK_RUN) flow/lib/views.tcl > $$log 2>&1; \
		status=$$?; \
		found=$$(grep -c -E '^(Warning|Error).*\.sdc line|^Error|\[ERROR' $$log); \
		if [ $$status -ne 0 ] || [ $$found -ne 0 ] || ! grep -q '^flow: views: read $(TOP)_' $$log; then \
			grep -E '^(Warning|Error).*\.sdc line|^Error|\[ERROR' $$log | head -10; \
			echo "views: $$mode constraints at $$corner: FAIL (exit $$status, $$found messages), see $$log"; exit 1; \
		fi; \
		grep '^flow: views: .* WNS' $$log; \
		echo "views: $$mode constraints at $$corner: read back clean"; \
	done; done

# Revision B: the same views from its ECO database
views-revb:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) views BUILD=$(REVB_BUILD) VIEWS_STAGE=6_eco

# Clock insertion and port arcs of the written views, one corner and one part a session
.PHONY: view-clocks
view-clocks:
	@mkdir -p $(BUILD)/reports $(VIEWS_LOGS)
	@rm -f $(BUILD)/reports/view_clocks.txt
	@for corner in $(VIEWS_CORNERS); do for part in flat model; do \
		echo "view clocks: $$corner corner, $$part"; \
		log=$(VIEWS_LOGS)/view_clocks_$${corner}_$$part.log; \
		VIEW_DIR=$(VIEWS_DIR) VIEW_CORNER=$$corner VIEW_PART=$$part FLOW_BLOCK=flow/$(TOP) \
			sta -exit -no_init -no_splash -threads $(THREADS) scripts/view_clocks.tcl > $$log 2>&1 \
			|| { tail -20 $$log; exit 1; }; \
		grep -E '^view clocks:|^Net |^ Total capacitance' $$log >> $(BUILD)/reports/view_clocks.txt; \
	done; done
	@cat $(BUILD)/reports/view_clocks.txt
