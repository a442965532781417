# UNIT SIZES
# The units are synthesized with their hierarchy kept, and compared with the flat synthesis of the same folder.
.PHONY: unit-sizes unit-sizes-fault

$(SLC_BUILD)/unit_sizes.txt: $(SLC_BUILD)/synth.v scripts/unit_sizes.tcl
	$(FLOW_ENV) yosys -q -c scripts/unit_sizes.tcl -l $(SLC_BUILD)/unit_sizes.log

unit-sizes: $(SLC_BUILD)/unit_sizes.txt

unit-sizes-fault: $(SLC_BUILD)/synth.v scripts/unit_sizes.tcl
	SLC_BUILD=$(SLC_BUILD) FAULT_DIR=$(SLC_BUILD)/faults/unit_sizes sh tests/cases/unit_sizes_fault.sh
