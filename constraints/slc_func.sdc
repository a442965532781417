# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk reg_clk}]

# MODE
# Functional mode holds scan off, so the scan muxes and clock-gate test pins pass functional data only.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views exist at the typical corner only, so their delays get twice the usual margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# AXI MASTER
set axi_inputs [get_ports -filter "direction == input" m_axi_*]
set axi_outputs [get_ports -filter "direction == output" m_axi_*]
set_input_delay {*}$core_clock -max 400 $axi_inputs
set_input_delay {*}$core_clock -min 0 $axi_inputs
set_output_delay {*}$core_clock -max 400 $axi_outputs
set_output_delay {*}$core_clock -min 0 $axi_outputs

# DEMAND LINK
set free_inputs [get_ports {free_valid free_data[*]}]
set_input_delay {*}$core_clock -max 550 $free_inputs
set_input_delay {*}$core_clock -min 0 $free_inputs
set_output_delay {*}$core_clock -max 550 [get_ports free_ready]
set_output_delay {*}$core_clock -min 0 [get_ports free_ready]

# COMMIT LINK
set_input_delay {*}$core_clock -max 500 [get_ports commit_ready]
set_input_delay {*}$core_clock -min 0 [get_ports commit_ready]
set commit_outputs [get_ports {commit_valid commit_data[*]}]
set_output_delay {*}$core_clock -max 500 $commit_outputs
set_output_delay {*}$core_clock -min 0 $commit_outputs

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register_clock -max 4000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 4000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# SCAN
# Scan data has no use in functional mode. The ports are anchored to the clock of their chain with no outside delay,
# and one core period bounds them in place of a budget. Chain 0 holds the registers of reg_clk and the others those
# of clk, as the flow stitches them.
set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_clock 0 $core_scan_inputs
set_output_delay {*}$core_clock 0 $core_scan_outputs
set_input_delay {*}$register_clock 0 [get_ports {scan_in[0]}]
set_output_delay {*}$register_clock 0 [get_ports {scan_out[0]}]
set_max_delay 1000 -ignore_clock_latency -from $scan_inputs
set_max_delay 1000 -ignore_clock_latency -to $scan_outputs
set_false_path -hold -from $scan_inputs
set_false_path -hold -to $scan_outputs

# RESETS
# Both resets are asserted asynchronously and released through two-flop reset synchronizers. The input delay only
# anchors each path, and one core period bounds the wire to the first stage.
set reset_inputs [get_ports {rst_n reg_rst_n}]
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$register_clock 0 [get_ports reg_rst_n]
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# CLOCK CROSSINGS
# clk and reg_clk are asynchronous. Requests and acknowledges cross as toggles through slc_sync, and the held request
# and read data are sampled only after the synchronized toggle, so a bound of one functional core period suffices.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
