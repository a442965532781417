set design_name slc
# Every stage runs on a fixed thread count, so that a run repeats exactly.
set thread_count 8
if {[info exists ::env(FLOW_THREADS)]} {
  set thread_count $::env(FLOW_THREADS)
}

# SYNTHESIS
set vt_tags {L R SL}
set synth_corner SS
set synth_period 1000
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set min_buffer {BUFx2_ASAP7_75t_L A Y}
set macro_masters {fakeram7_2048x39 fakeram7_128x64 fakeram7_64x256 fakeram_256x128 fakeram_256x64}

# CORNERS
set slow_corner SS
set fast_corner FF

# FLOORPLAN
# The outline was frozen with the RTL. It is the 53% outline of the frozen RTL's synthesis, derived in the physical
# design notes, and later RTL or synthesis changes must fit inside it rather than move the die and the pins.
set core_utilization 0.53
set aspect_ratio 1.5
set core_width 341.010
set core_height 227.070
set core_margin 2.16                   ;# die 345.33 x 231.39 um
set channel_width 14.0
set stack_gap 1.08                      ;# um, between the two macros of a staging bank
set record_channel 16.0
set west_strip 10.0
set mouth_depth 6.0
set macro_halo 2.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_layer_horizontal M4
set pin_layer_vertical M5

# SCAN
set scan_chains 16
set scan_chain_limit 1000
set scan_enable_bin 12.0               ;# um, side of a leaf bin of the scan-enable trees
set scan_enable_leaf BUFx4_ASAP7_75t_R
set scan_enable_trunk BUFx12f_ASAP7_75t_R

# PLACEMENT
set place_density 0.60
set setup_margin 0.0
set min_routing_layer M2
set max_routing_layer M7
# Non-leaf clock nets (lines, H-trees, pads and the SRAM buffers' inputs) route on M6 and M7, whose wires have 40%
# less resistance than M4 and M5. Leaf nets, which drive flops, take the signal layers. The placement estimate of
# clock wires uses M6. On run L's placement the tree before padding read 416.0 ps at SS with these nets on M4 to M7
# and 357.1 ps on M6 and M7 (estimates after a global route).
set clock_min_layer M6
set clock_estimate_layer M6

# CLOCK TREE
# Clock cells are SLVT, because each stage is about 20% faster than in LVT and they are under 1% of the cells.
set clock_port_buffer BUFx24_ASAP7_75t_SL
set clock_tap_depth 4                  ;# halvings of the flops' box down to the tap regions
set clock_line_driver BUFx12f_ASAP7_75t_SL
set clock_line_cell INVx11_ASAP7_75t_SL
set clock_line_spacing 95              ;# um between line repeaters
set clock_levels {{} {} {} {} {} {} BUFx24_ASAP7_75t_SL} ;# cell at each halving depth, empty for a plain branch
set clock_leaf_buffer BUFx12f_ASAP7_75t_SL
set clock_leaf_size 24                 ;# flops under one leaf buffer, unless the cap below binds
set clock_leaf_depth 5                 ;# at most 2^5 leaf buffers under one net of the last level
set clock_gate_cell ICGx4_ASAP7_75t_SL
set clock_gated_leaf BUFx12f_ASAP7_75t_SL
set clock_gates_per_tap 8              ;# clock gates on one line
set clock_sram_depth 6                 ;# depth of the tree nets that the SRAM buffers hang on
set clock_pad_cell BUFx2_ASAP7_75t_SL
set clock_pad_delay 20                 ;# ps, first guess of one pad buffer before a line repeater
set clock_pad_passes 5
set clock_pad_ceiling 335              ;# ps at SS estimated: no line or leaf is padded beyond it, 15 ps inside the limit
set sram_clock_buffer BUFx12f_ASAP7_75t_SL
set clock_root_buffer BUFx16f_ASAP7_75t_SL       ;# reg_clk tree, built by the stock builder
set clock_buffers {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}
set hold_cells {HB*xp67_ASAP7_75t_R}
set hold_margin 15
set hold_buffer_percent 10
set route_setup_margin 30              ;# ps kept at global route for the loss to extracted wires (run F: 33 ps)
set setup_repair_moves 3000

# ROUTING AND FILL
set m6_adjustment 0.05
set buffer_chain_limit 4               ;# single-fanout repair buffers in a row that are taken out before routing
set filler_cells {}                    ;# each Vt has its own implant, so gaps between its cells need its fillers
foreach vt $vt_tags {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set eco_hold_margin 10
set slew_limit 320                     ;# ps, max_transition of every cell view
set eco_setup_moves 1000
set eco_setup_sequence "vt_swap,sizeup,swap"
set eco_hold_cell HB1xp67_ASAP7_75t_R
set eco_hold_passes 4
set eco_hold_setup_reserve 50           ;# ps of setup slack that a pin must have to take a delay cell
set eco_neighbour_gap 0.1                 ;# um beside a new or moved cell within which a neighbour's nets are routed again
set clock_leaf_split 44                  ;# sinks above which the ECO halves a clock leaf
set scan_input_buffer BUFx4_ASAP7_75t_R
