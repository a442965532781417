FLOW_HOME ?= /opt/orfs/flow
SLC_DESIGN ?= design.json
SLC_BUILD ?= build/slc
SLC_SDC ?= constraints/slc_func.sdc
FLOW_THREADS ?= 8
ROUTE_THREADS ?= 12
DESIGN_TOP := slc

FLOW_ENV = FLOW_HOME=$(FLOW_HOME) FLOW_THREADS=$(FLOW_THREADS) BUILD_DIR=$(SLC_BUILD) DESIGN_JSON=$(SLC_DESIGN) SDC_FILE=$(SLC_SDC)
OPENROAD_RUN = $(FLOW_ENV) openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)

# Both detailed routes run at twelve threads (about 37 GB at peak), the other stages at eight.
ROUTE_RUN = $(FLOW_ENV) FLOW_THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)
FLOW_LIB = flow/lib/platform.tcl flow/lib/stage.tcl flow/slc/setup.tcl
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(SLC_DESIGN)"))["files"]))' 2>/dev/null)

.PHONY: synth floorplan pdn global-place place clock global-route route eco-repair eco eco-swap route-swap eco-slew-repair eco-slew eco-slew-swap eco-trim-repair eco-trim final gds handoff flow-ci check-floorplan check-floorplan-fault check-flow-faults

# STAGES
# Every stage depends on the flow's common files (FLOW_LIB), which hold the settings that all stages read.
$(SLC_BUILD)/synth.v: $(SLC_DESIGN) $(RTL_FILES) flow/synth.tcl flow/lib/platform.tcl flow/slc/setup.tcl
	mkdir -p $(SLC_BUILD)
	$(FLOW_ENV) yosys -q -c flow/synth.tcl -l $(SLC_BUILD)/synth.log
	cat $(SLC_BUILD)/synth_cells.txt

$(SLC_BUILD)/floorplan.odb: $(SLC_BUILD)/synth.v $(SLC_SDC) $(FLOW_LIB) flow/lib/macro_rules.tcl flow/slc/floorplan.tcl flow/slc/pins.tcl flow/slc/scan.tcl
	$(OPENROAD_RUN) -log $(SLC_BUILD)/floorplan.log flow/slc/floorplan.tcl

$(SLC_BUILD)/pdn.odb: $(SLC_BUILD)/floorplan.odb $(FLOW_LIB) flow/slc/pdn.tcl
	$(OPENROAD_RUN) -log $(SLC_BUILD)/pdn.log flow/slc/pdn.tcl

$(SLC_BUILD)/global_place.odb: $(SLC_BUILD)/pdn.odb $(FLOW_LIB) flow/slc/global_place.tcl flow/slc/pins.tcl flow/slc/scan.tcl
	$(OPENROAD_RUN) -log $(SLC_BUILD)/global_place.log flow/slc/global_place.tcl

$(SLC_BUILD)/place.odb: $(SLC_BUILD)/global_place.odb $(FLOW_LIB) flow/slc/place.tcl
	$(OPENROAD_RUN) -log $(SLC_BUILD)/place.log flow/slc/place.tcl

$(SLC_BUILD)/clock.odb: $(SLC_BUILD)/place.odb $(FLOW_LIB) flow/lib/macro_rules.tcl flow/lib/clock_tree.tcl flow/slc/clock.tcl
	$(OPENROAD_RUN) -log $(SLC_BUILD)/clock.log flow/slc/clock.tcl

$(SLC_BUILD)/global_route.odb: $(SLC_BUILD)/clock.odb $(FLOW_LIB) flow/slc/global_route.tcl flow/slc/scan.tcl flow/lib/eco.tcl
	$(OPENROAD_RUN) -log $(SLC_BUILD)/global_route.log flow/slc/global_route.tcl

$(SLC_BUILD)/route.odb: $(SLC_BUILD)/global_route.odb $(FLOW_LIB) flow/slc/route.tcl
	$(ROUTE_RUN) -log $(SLC_BUILD)/route.log flow/slc/route.tcl

# The ECO repairs on the extracted wires of the route, saves a legal database with guides, and routes what changed.
$(SLC_BUILD)/route.spef: $(SLC_BUILD)/route.odb $(FLOW_LIB) flow/slc/extract.tcl
	$(OPENROAD_RUN) -log $(SLC_BUILD)/extract.log flow/slc/extract.tcl

$(SLC_BUILD)/eco_repair.odb: $(SLC_BUILD)/route.odb $(SLC_BUILD)/route.spef $(FLOW_LIB) flow/lib/eco.tcl flow/lib/clock_tree.tcl flow/slc/eco_repair.tcl
	$(OPENROAD_RUN) -log $(SLC_BUILD)/eco_repair.log flow/slc/eco_repair.tcl

$(SLC_BUILD)/eco.odb: $(SLC_BUILD)/eco_repair.odb $(FLOW_LIB) flow/slc/eco.tcl
	$(ROUTE_RUN) -log $(SLC_BUILD)/eco.log flow/slc/eco.tcl

# The last setup misses of the ECO route are mended by Vt swaps, chosen on its extraction and applied by the final
# stage, so that no wire changes.
$(SLC_BUILD)/eco_swaps.txt: $(SLC_BUILD)/eco.odb $(FLOW_LIB) flow/slc/eco_swap.tcl
	SWAP_FROM=eco $(OPENROAD_RUN) -log $(SLC_BUILD)/eco_swap.log flow/slc/eco_swap.tcl

# The same swaps, chosen on the detailed route's extraction, for final views taken from the route.
$(SLC_BUILD)/route_swaps.txt: $(SLC_BUILD)/route.odb $(SLC_BUILD)/route.spef $(FLOW_LIB) flow/slc/eco_swap.tcl
	SWAP_FROM=route $(OPENROAD_RUN) -log $(SLC_BUILD)/route_swap.log flow/slc/eco_swap.tcl

# The slew round splits or resizes the drivers of nets over the slew limit on the detailed route with its Vt swaps,
# routes only the nets that changed, and gets Vt swaps of its own on its extraction (FINAL_FROM=eco_slew).
$(SLC_BUILD)/eco_slew_repair.odb: $(SLC_BUILD)/route.odb $(SLC_BUILD)/route.spef $(SLC_BUILD)/route_swaps.txt $(FLOW_LIB) flow/lib/eco.tcl flow/lib/clock_tree.tcl flow/slc/eco_repair.tcl
	ECO_FROM=route ECO_STAGE=eco_slew_repair ECO_STEPS=slew ECO_SWAPS=$(SLC_BUILD)/route_swaps.txt \
	  $(OPENROAD_RUN) -log $(SLC_BUILD)/eco_slew_repair.log flow/slc/eco_repair.tcl

$(SLC_BUILD)/eco_slew.odb: $(SLC_BUILD)/eco_slew_repair.odb $(FLOW_LIB) flow/slc/eco_trim.tcl
	ECO_STAGE=eco_slew_repair ECO_ROUTED=eco_slew $(ROUTE_RUN) -log $(SLC_BUILD)/eco_slew.log flow/slc/eco_trim.tcl

$(SLC_BUILD)/eco_slew.spef: $(SLC_BUILD)/eco_slew.odb $(FLOW_LIB) flow/slc/extract.tcl
	EXTRACT_FROM=eco_slew $(OPENROAD_RUN) -log $(SLC_BUILD)/eco_slew_extract.log flow/slc/extract.tcl

$(SLC_BUILD)/eco_slew_swaps.txt: $(SLC_BUILD)/eco_slew.odb $(SLC_BUILD)/eco_slew.spef $(FLOW_LIB) flow/slc/eco_swap.tcl
	SWAP_FROM=eco_slew $(OPENROAD_RUN) -log $(SLC_BUILD)/eco_slew_swap.log flow/slc/eco_swap.tcl

# The trim round repairs the ECO route on its extraction with the Vt swaps applied (the clock leaves above the
# insertion trim level, hold, slew), and routes only the nets that changed.
$(SLC_BUILD)/eco_trim_repair.odb: $(SLC_BUILD)/eco.odb $(SLC_BUILD)/eco_swaps.txt $(FLOW_LIB) flow/lib/eco.tcl flow/lib/clock_tree.tcl flow/slc/eco_repair.tcl
	ECO_FROM=eco $(OPENROAD_RUN) -log $(SLC_BUILD)/eco_trim_repair.log flow/slc/eco_repair.tcl

$(SLC_BUILD)/eco_trim.odb: $(SLC_BUILD)/eco_trim_repair.odb $(FLOW_LIB) flow/slc/eco_trim.tcl
	$(ROUTE_RUN) -log $(SLC_BUILD)/eco_trim.log flow/slc/eco_trim.tcl

# The final views come from the detailed route with its Vt swaps applied unless FINAL_FROM names another stage (eco,
# the ECO route with its own swaps; eco_trim, the trim round's database). Run M's route met the clock limits, so its
# final views leave the ECO stages out.
FINAL_FROM ?= route

$(SLC_BUILD)/final.odb: $(SLC_BUILD)/$(FINAL_FROM).odb $(if $(filter eco route eco_slew,$(FINAL_FROM)),$(SLC_BUILD)/$(FINAL_FROM)_swaps.txt) $(FLOW_LIB) flow/lib/eco.tcl flow/slc/final.tcl
	FINAL_FROM=$(FINAL_FROM) $(OPENROAD_RUN) -log $(SLC_BUILD)/final.log flow/slc/final.tcl

$(SLC_BUILD)/final.gds: $(SLC_BUILD)/final.odb flow/lib/stream.py
	$(FLOW_ENV) $${PYTHON_EXE:-python3} flow/lib/stream.py $(SLC_BUILD)/final.def $@ $(DESIGN_TOP) > $(SLC_BUILD)/stream.log 2>&1 || (tail -n 20 $(SLC_BUILD)/stream.log; exit 1)

$(SLC_BUILD)/final.png: $(SLC_BUILD)/final.gds flow/lib/layout_image.py
	$(FLOW_ENV) $${PYTHON_EXE:-python3} flow/lib/layout_image.py $< $(SLC_BUILD)/final.def $@ $(DESIGN_TOP)

$(SLC_BUILD)/place.png: $(SLC_BUILD)/place.odb flow/lib/image.tcl flow/lib/image.py
	$(FLOW_ENV) IMAGE_STAGE=place openroad -no_init -no_splash -exit -log $(SLC_BUILD)/image.log flow/lib/image.tcl
	$${PYTHON_EXE:-python3} flow/lib/image.py $(SLC_BUILD)/place.boxes $@

# HAND-OFF VIEWS
# One Liberty view a corner and the constraints of each mode, each in a session of its own. LEF, netlists and SPEF
# come with the slow corner's session. The scan chains and the AXI port latency table are written beside them.
HANDOFF_DIR ?= $(SLC_BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_RUN = HANDOFF_DIR=$(HANDOFF_DIR) $(OPENROAD_RUN)

$(HANDOFF_DIR)/$(DESIGN_TOP).lef: $(SLC_BUILD)/final.odb $(SLC_BUILD)/final.gds flow/slc/handoff.tcl constraints/slc_shift.sdc
	mkdir -p $(HANDOFF_DIR)
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_CORNER=$$corner HANDOFF_MODE=views $(HANDOFF_RUN) -log $(HANDOFF_DIR)/handoff_$$corner.log \
	    flow/slc/handoff.tcl > /dev/null || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do \
	  HANDOFF_CORNER=SS HANDOFF_MODE=$$mode $(HANDOFF_RUN) -log $(HANDOFF_DIR)/handoff_$$mode.log \
	    flow/slc/handoff.tcl > /dev/null || exit 1; \
	done
	cp $(SLC_BUILD)/final.gds $(HANDOFF_DIR)/$(DESIGN_TOP).gds

$(HANDOFF_DIR)/$(DESIGN_TOP)_scan_chains.txt: $(SLC_BUILD)/final.odb scripts/scan_chains.tcl
	mkdir -p $(HANDOFF_DIR)
	SCAN_DB=$(SLC_BUILD)/final.odb SCAN_REPORT=$(SLC_BUILD)/handoff_chains.txt SCAN_TABLE=$(SLC_BUILD)/handoff_chains.hex \
	  SCAN_ORDER=$@.part openroad -no_init -no_splash -exit -threads 1 -log $(SLC_BUILD)/handoff_chains.log \
	  scripts/scan_chains.tcl > /dev/null && mv $@.part $@

$(HANDOFF_DIR)/$(DESIGN_TOP)_clock_latency.txt: $(SLC_BUILD)/port_latency.txt
	mkdir -p $(HANDOFF_DIR)
	( echo "# Generated by make handoff (scripts/port_latency.tcl) from the final database of slc with its SPEF."; \
	  echo "# Clock latency from the clk pin to the registers of each AXI port, mean of early and late arrival."; \
	  cat $< ) > $@

synth: $(SLC_BUILD)/synth.v
floorplan: $(SLC_BUILD)/floorplan.odb
pdn: $(SLC_BUILD)/pdn.odb
global-place: $(SLC_BUILD)/global_place.odb
place: $(SLC_BUILD)/place.odb $(SLC_BUILD)/place.png
clock: $(SLC_BUILD)/clock.odb
global-route: $(SLC_BUILD)/global_route.odb
route: $(SLC_BUILD)/route.odb
eco-repair: $(SLC_BUILD)/eco_repair.odb
eco: $(SLC_BUILD)/eco.odb
eco-swap: $(SLC_BUILD)/eco_swaps.txt
route-swap: $(SLC_BUILD)/route_swaps.txt
eco-slew-repair: $(SLC_BUILD)/eco_slew_repair.odb
eco-slew: $(SLC_BUILD)/eco_slew.odb
eco-slew-swap: $(SLC_BUILD)/eco_slew_swaps.txt
eco-trim-repair: $(SLC_BUILD)/eco_trim_repair.odb
eco-trim: $(SLC_BUILD)/eco_trim.odb
final: $(SLC_BUILD)/final.odb
gds: $(SLC_BUILD)/final.gds $(SLC_BUILD)/final.png
handoff: $(HANDOFF_DIR)/$(DESIGN_TOP).lef $(HANDOFF_DIR)/$(DESIGN_TOP)_scan_chains.txt $(HANDOFF_DIR)/$(DESIGN_TOP)_clock_latency.txt

# CHECKS
flow-ci: global-place
	CHECK_DB=$(SLC_BUILD)/global_place.odb $(OPENROAD_RUN) -log $(SLC_BUILD)/check_floorplan.log scripts/check_floorplan.tcl

check-floorplan: $(SLC_BUILD)/place.odb
	CHECK_DB=$(SLC_BUILD)/place.odb $(OPENROAD_RUN) -log $(SLC_BUILD)/check_floorplan.log scripts/check_floorplan.tcl

check-floorplan-fault: $(SLC_BUILD)/global_place.odb scripts/check_floorplan.tcl
	$(FLOW_ENV) sh tests/cases/floorplan_faults.sh

check-flow-faults: $(SLC_BUILD)/pdn.odb
	$(FLOW_ENV) sh tests/cases/flow_faults.sh
