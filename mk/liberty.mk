# LIBERTY VIEWS
.PHONY: liberty-check check-liberty-fault

# Each corner's hand-off view is timed against flat timing of the routed block in a session of its own.
liberty-check: $(HANDOFF_DIR)/$(DESIGN_TOP).lef scripts/liberty_check.tcl
	status=0; for corner in $(CHECK_CORNERS); do \
	  $(CHECK_ENV) CHECK_CORNER=$$corner LIBERTY_MODEL=$(HANDOFF_DIR)/$(DESIGN_TOP)_$$corner.lib \
	    LIBERTY_WORK=$(SLC_BUILD)/liberty_$$corner CHECK_REPORT=$(SLC_BUILD)/liberty_check_$$corner.txt \
	    openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) -log $(SLC_BUILD)/liberty_check_$$corner.log \
	    scripts/liberty_check.tcl > /dev/null || status=1; \
	  grep -E "^(liberty|FAIL)" $(SLC_BUILD)/liberty_check_$$corner.log; \
	  cat $(SLC_BUILD)/liberty_check_$$corner.txt; \
	done; exit $$status

check-liberty-fault: $(HANDOFF_DIR)/$(DESIGN_TOP).lef scripts/liberty_check.tcl
	$(CHECK_ENV) HANDOFF_DIR=$(HANDOFF_DIR) sh tests/cases/liberty_check_fault.sh
