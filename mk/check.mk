SLC_BUILD ?= build/slc
CHECK_DIR ?= build/checks

.PHONY: four-state four-state-fault scan-shift scan-shift-fault

# FOUR-STATE
# The synthesized netlist is always checked, and the final netlist once the flow has written it.
four-state: $(SLC_BUILD)/synth.v
	scripts/four_state.sh $(CHECK_DIR)/four_state/synth $(SLC_BUILD)/synth.v
	@if [ -f $(SLC_BUILD)/final.v ]; then \
	  scripts/four_state.sh $(CHECK_DIR)/four_state/final $(SLC_BUILD)/final.v; \
	else \
	  echo "four-state: the final netlist is not checked, $(SLC_BUILD)/final.v does not exist"; \
	fi

four-state-fault: $(SLC_BUILD)/synth.v
	NETLIST=$(SLC_BUILD)/synth.v FAULT_DIR=$(CHECK_DIR)/faults/four_state sh tests/cases/four_state_fault.sh

# SCAN SHIFT
# Chains are stitched after global placement. The latest database of the flow is used.
SCAN_DB ?= $(lastword $(SLC_BUILD)/global_place.odb $(wildcard $(addprefix $(SLC_BUILD)/,place.odb clock.odb global_route.odb route.odb final.odb)))

scan-shift: $(SCAN_DB)
	scripts/scan_shift.sh $(CHECK_DIR)/scan_shift $(SCAN_DB)

scan-shift-fault: $(SCAN_DB)
	SCAN_DB=$(SCAN_DB) FAULT_DIR=$(CHECK_DIR)/faults/scan_shift sh tests/cases/scan_shift_fault.sh

# RESET PATHS
# Each reset must reach the other clock domain only through a reset synchronizer. The placed database is checked
# in CI, and the final one once the flow has written it.
RESET_DB ?= $(lastword $(SLC_BUILD)/global_place.odb $(wildcard $(SLC_BUILD)/final.odb))

.PHONY: reset-paths reset-paths-fault

reset-paths: $(RESET_DB) scripts/reset_paths.tcl
	mkdir -p $(CHECK_DIR)
	CHECK_DB=$(RESET_DB) CHECK_REPORT=$(CHECK_DIR)/reset_paths.txt $(OPENROAD_RUN) -log $(CHECK_DIR)/reset_paths.log \
	  scripts/reset_paths.tcl > /dev/null || (cat $(CHECK_DIR)/reset_paths.txt; exit 1)
	grep -E "^(PASS|FAIL)" $(CHECK_DIR)/reset_paths.log
	cat $(CHECK_DIR)/reset_paths.txt

reset-paths-fault: $(RESET_DB) scripts/reset_paths.tcl tests/cases/plant_layout_fault.tcl
	$(FLOW_ENV) CHECK_DB=$(RESET_DB) FAULT_DIR=$(CHECK_DIR)/faults/reset_paths sh tests/cases/reset_paths_fault.sh
