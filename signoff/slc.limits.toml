kind = "block"
kit = "asap7"
cells = 66700                      # planned 50,000; the 1.5x ceiling is twice that

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "M7"                   # M8 and M9 carry power only
top_supply_layer = "M9"

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0                   # scan shift
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# PORTS
[[timing.port]]
name = ["m_axi_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["free_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]            # free_ready crosses the die too

[[timing.port]]
name = ["commit_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.50]             # commit_ready crosses the die too
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["reg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# MACRO POWER
[power]
macro_mw.fakeram7_2048x39 = 4.0
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram7_64x256 = 2.5
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeram_256x64 = 1.5

# THROUGHPUT
[[goal]]
figure = "bench_object_cycles"     # FIGURE object_cycles: cycles per 4 KB object, sustained
max = 128

[[goal]]
figure = "bench_record_cycles"     # FIGURE record_cycles: cycles per slab-record update, sustained
max = 2

# OUTLINE
# Set at RTL freeze: 53% utilization of the frozen RTL's synthesis with its one reasoned change,
# core 341.01 x 227.07 um and die 345.33 x 231.39 um (1.5:1, east-west long). Later changes fit inside it.
[[goal]]
figure = "die_area_um2"
max = 79906
