include = "signoff/slc.limits.toml"
design = "design.json"

[vars]
build = "build/slc"                 # the flow's build folder; make passes its own

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/slc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slc_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_2048x39"
model = ["rtl/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched into 16 chains after global placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_toggle", "u_reg_port.acknowledge_toggle"]
reason = "register-port request and acknowledge toggles, each through its own slc_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_we", "u_reg_port.held_addr", "u_reg_port.held_wdata", "u_reg_port.read_hold"]
reason = "request and read data are held steady until the other side has seen the synchronized toggle"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through two-flop reset synchronizers; each clears only its own domain's synchronizers and reaches the other domain as synchronizer data"

[[crossing]]
scheme = "reset"
from = ["u_reg_port.reg_side_rst_n"]
modes = ["func"]
reason = "the register side's handshake reset holds the core side of the handshake through u_core_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan_mode holds both synchronized resets released while the chains shift"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]"]
reason = "reads are beat aligned, so the low five address bits are always 0"

[[allow]]
what = "constant_output"
names = ["commit_data[63]", "commit_data[62]", "commit_data[59]", "commit_data[58]", "commit_data[57]", "commit_data[56]", "commit_data[55]", "commit_data[54]", "commit_data[53]", "commit_data[52]", "commit_data[51]", "commit_data[50]", "commit_data[47]", "commit_data[46]", "commit_data[45]"]
reason = "opcodes of the commit link are 1 to 3, and bits 59 to 50 and 47 to 45 are reserved and 0 in every message (interface, message formats)"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words, and the interface ignores address bits 1 and 0"

[[allow]]
what = "unread_input"
names = ["reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a writable bit above bit 26 (CLASS_CFG's SLOTS ends there), and writes to higher bits are dropped"

# COVERAGE
[[coverage.exclude]]
module = "slc_seq"
text = ["default: begin"]
reason = "the job control register is reset and only takes the eight named codes, each with its own case item"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "handoff/slc.lef"
built = "$build/handoff/slc.lef"

[[rebuilt]]
committed = "handoff/slc_*.lib"
built = "$build/handoff/slc_*.lib"

[[rebuilt]]
committed = "handoff/slc_*.sdc"
built = "$build/handoff/slc_*.sdc"

[[rebuilt]]
committed = "handoff/slc_scan_chains.txt"
built = "$build/handoff/slc_scan_chains.txt"

[[rebuilt]]
committed = "handoff/slc_clock_latency.txt"
built = "$build/handoff/slc_clock_latency.txt"

# PROJECT CHECKS
# Each plants its fault into the copied build's own database, netlist or view, and runs the check without a rebuild.
[[fault]]
name = "outline_not_frozen"
build = "FLOW_HOME=/opt/orfs/flow BUILD_DIR=build/slc DESIGN_JSON=design.json SDC_FILE=constraints/slc_func.sdc FAULT_SOURCE=build/slc/place.odb FAULT_TARGET=build/slc/place.odb openroad -no_init -no_splash -exit tests/cases/grow_die.tcl"
command = "make -o build/slc/place.odb check-floorplan"
says = "FAIL: die"
needs = ["build/slc/place.odb"]
release = true

[[fault]]
name = "macro_in_pin_channel"
build = "FLOW_HOME=/opt/orfs/flow BUILD_DIR=build/slc DESIGN_JSON=design.json SDC_FILE=constraints/slc_func.sdc FAULT_SOURCE=build/slc/place.odb FAULT_TARGET=build/slc/place.odb openroad -no_init -no_splash -exit tests/cases/move_macro.tcl"
command = "make -o build/slc/place.odb check-floorplan"
says = "has its pins on the west side facing"
needs = ["build/slc/place.odb"]
release = true

[[fault]]
name = "hold_cells_over_share"
build = "FLOW_HOME=/opt/orfs/flow BUILD_DIR=build/slc DESIGN_JSON=design.json SDC_FILE=constraints/slc_func.sdc FAULT=hold_share FAULT_SOURCE=build/slc/final.odb FAULT_TARGET=build/slc/final.odb openroad -no_init -no_splash -exit tests/cases/plant_layout_fault.tcl"
command = "make -o build/slc/final.odb cell-shares"
says = "hold buffers take"
needs = ["build/slc/final.odb"]
release = true

[[fault]]
name = "slvt_over_share"
build = "FLOW_HOME=/opt/orfs/flow BUILD_DIR=build/slc DESIGN_JSON=design.json SDC_FILE=constraints/slc_func.sdc FAULT=slvt_cells FAULT_SOURCE=build/slc/final.odb FAULT_TARGET=build/slc/final.odb openroad -no_init -no_splash -exit tests/cases/plant_layout_fault.tcl"
command = "make -o build/slc/final.odb cell-shares"
says = "SLVT is"
needs = ["build/slc/final.odb"]
release = true

[[fault]]
name = "late_flop_skew"
build = "FLOW_HOME=/opt/orfs/flow BUILD_DIR=build/slc DESIGN_JSON=design.json SDC_FILE=constraints/slc_func.sdc FAULT=late_flop FAULT_SOURCE=build/slc/final.odb FAULT_TARGET=build/slc/final.odb openroad -no_init -no_splash -exit tests/cases/plant_layout_fault.tcl"
command = "make -o build/slc/final.odb clock-report CHECK_CORNERS=SS"
says = "FAIL: skew"
needs = ["build/slc/final.odb", "build/slc/final.spef"]
release = true

[[fault]]
name = "late_flop_hold_at_clock_edges"
build = "FLOW_HOME=/opt/orfs/flow BUILD_DIR=build/slc DESIGN_JSON=design.json SDC_FILE=constraints/slc_func.sdc FAULT=late_flop FAULT_SOURCE=build/slc/final.odb FAULT_TARGET=build/slc/final.odb openroad -no_init -no_splash -exit tests/cases/plant_layout_fault.tcl"
command = "make -o build/slc/final.odb clock-edge-hold"
says = "hold misses by"
needs = ["build/slc/final.odb", "build/slc/final.spef"]
release = true

[[fault]]
name = "unclocked_port_register"
build = "FLOW_HOME=/opt/orfs/flow BUILD_DIR=build/slc DESIGN_JSON=design.json SDC_FILE=constraints/slc_func.sdc FAULT=unclocked_port_register FAULT_SOURCE=build/slc/final.odb FAULT_TARGET=build/slc/final.odb openroad -no_init -no_splash -exit tests/cases/plant_layout_fault.tcl && rm -f build/slc/port_latency.txt"
command = "make -o build/slc/final.odb port-latency CHECK_CORNERS=SS"
says = "is not reached by a clock"
needs = ["build/slc/final.odb", "build/slc/final.spef"]
release = true

[[fault]]
name = "unreset_synchronizer"
build = "sh tests/cases/plant_unreset_sync.sh build/slc/synth.v build/slc/synth.v && rm -f build/slc/final.v"
command = "make -o build/slc/synth.v four-state"
says = "FOUR-STATE FAIL"
release = true

[[fault]]
name = "reset_into_other_domain"
build = "FLOW_HOME=/opt/orfs/flow BUILD_DIR=build/slc DESIGN_JSON=design.json SDC_FILE=constraints/slc_func.sdc FAULT=reset_crossing FAULT_SOURCE=build/slc/final.odb FAULT_TARGET=build/slc/final.odb openroad -no_init -no_splash -exit tests/cases/plant_layout_fault.tcl"
command = "make -o build/slc/final.odb reset-paths RESET_DB=build/slc/final.odb"
says = "reset paths into the other clock domain"
needs = ["build/slc/final.odb"]
release = true
