# SIGN-OFF
SIGNOFF_OUT ?= build/signoff/slc
SIGNOFF_FLAGS ?=                     # --record renews runs/signoff.csv
CHECK_CORNERS := SS TT FF
CHECK_ENV = $(FLOW_ENV) CHECK_DB=$(SLC_BUILD)/final.odb CHECK_SPEF=$(SLC_BUILD)/final.spef

.PHONY: signoff layout-checks clock-report cell-shares port-latency check-layout-faults

# The sign-off command and the project's own layout checks both run, and either one failing fails the target.
signoff: $(SLC_BUILD)/final.gds $(SLC_BUILD)/final.png handoff
	status=0; \
	signoff run signoff/slc.toml -D build=$(SLC_BUILD) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) layout-checks || status=1; \
	exit $$status

layout-checks: clock-report cell-shares port-latency four-state scan-shift

clock-report: $(SLC_BUILD)/final.odb scripts/clock_report.tcl
	status=0; for corner in $(CHECK_CORNERS); do \
	  $(CHECK_ENV) CHECK_CORNER=$$corner CHECK_REPORT=$(SLC_BUILD)/clock_$$corner.txt \
	    openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) -log $(SLC_BUILD)/clock_report_$$corner.log \
	    scripts/clock_report.tcl > /dev/null || status=1; \
	  grep -E "^(clock|FAIL)" $(SLC_BUILD)/clock_report_$$corner.log; \
	done; exit $$status

cell-shares: $(SLC_BUILD)/final.odb scripts/cell_shares.tcl
	$(CHECK_ENV) CHECK_REPORT=$(SLC_BUILD)/cell_shares.txt \
	  openroad -no_init -no_splash -exit -log $(SLC_BUILD)/cell_shares.log scripts/cell_shares.tcl > /dev/null; \
	status=$$?; grep -E "^(cells|FAIL)" $(SLC_BUILD)/cell_shares.log; exit $$status

port-latency: $(SLC_BUILD)/final.odb scripts/port_latency.tcl
	rm -f $(SLC_BUILD)/port_latency.txt
	status=0; for corner in $(CHECK_CORNERS); do \
	  $(CHECK_ENV) CHECK_CORNER=$$corner CHECK_REPORT=$(SLC_BUILD)/port_latency.txt \
	    openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) -log $(SLC_BUILD)/port_latency_$$corner.log \
	    scripts/port_latency.tcl > /dev/null || status=1; \
	  grep -E "^(AXI|FAIL)" $(SLC_BUILD)/port_latency_$$corner.log; \
	done; cat $(SLC_BUILD)/port_latency.txt; exit $$status

check-layout-faults: $(SLC_BUILD)/final.odb scripts/clock_report.tcl scripts/cell_shares.tcl scripts/port_latency.tcl
	$(FLOW_ENV) sh tests/cases/layout_check_faults.sh
