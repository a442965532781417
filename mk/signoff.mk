# SIGN-OFF
SIGNOFF_OUT ?= build/signoff/slc
SIGNOFF_FLAGS ?=                     # --record renews runs/signoff.csv
CHECK_CORNERS := SS TT FF
CHECK_ENV = $(FLOW_ENV) CHECK_DB=$(SLC_BUILD)/final.odb CHECK_SPEF=$(SLC_BUILD)/final.spef

.PHONY: signoff layout-checks clock-report cell-shares port-latency clock-edge-hold check-layout-faults

# The sign-off command and the project's own layout checks both run, and either one failing fails the target. The
# checks run in a make of their own, which does not inherit -o, so it is told to keep the views that this make has
# just built or was told to keep: without that, in a new checkout it rebuilt the flow from synthesis.
LAYOUT_KEEP = $(addprefix -o ,$(SLC_BUILD)/synth.v $(SLC_BUILD)/final.odb $(SLC_BUILD)/final.gds $(HANDOFF_DIR)/$(DESIGN_TOP).lef)

signoff: $(SLC_BUILD)/final.gds $(SLC_BUILD)/final.png handoff
	status=0; \
	signoff run signoff/slc.toml -D build=$(SLC_BUILD) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k layout-checks $(LAYOUT_KEEP) || status=1; \
	exit $$status

layout-checks: clock-report cell-shares port-latency clock-edge-hold liberty-check four-state scan-shift reset-paths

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

# The table is kept only when every corner passes, because the hand-off views carry it.
$(SLC_BUILD)/port_latency.txt: $(SLC_BUILD)/final.odb scripts/port_latency.tcl
	rm -f $@ $@.part
	status=0; for corner in $(CHECK_CORNERS); do \
	  $(CHECK_ENV) CHECK_CORNER=$$corner CHECK_REPORT=$@.part \
	    openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) -log $(SLC_BUILD)/port_latency_$$corner.log \
	    scripts/port_latency.tcl > /dev/null || status=1; \
	  grep -E "^(AXI|FAIL)" $(SLC_BUILD)/port_latency_$$corner.log; \
	done; cat $@.part; [ $$status -eq 0 ] && mv $@.part $@

port-latency: $(SLC_BUILD)/port_latency.txt

# Hold at FF with the fastest and the slowest clk edge that the integration notes allow the chip to give.
CLOCK_EDGES_PS := 10 60

clock-edge-hold: $(SLC_BUILD)/final.odb scripts/clock_edge_hold.tcl
	rm -f $(SLC_BUILD)/clock_edge.txt
	$(CHECK_ENV) CHECK_MODE=func CHECK_CORNER=FF CHECK_REPORT=$(SLC_BUILD)/clock_edge.txt CLOCK_TRANSITIONS="$(CLOCK_EDGES_PS)" \
	  openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) -log $(SLC_BUILD)/clock_edge_FF.log \
	  scripts/clock_edge_hold.tcl > /dev/null; \
	status=$$?; grep -E "^(clock edge|FAIL)" $(SLC_BUILD)/clock_edge_FF.log; exit $$status

check-layout-faults: $(SLC_BUILD)/final.odb scripts/clock_report.tcl scripts/cell_shares.tcl scripts/port_latency.tcl scripts/clock_edge_hold.tcl
	$(FLOW_ENV) sh tests/cases/layout_check_faults.sh
