# EDGES
set_io_pin_constraint -region bottom:* -pin_names [get_ports m_axi_*]
set_io_pin_constraint -region top:* -pin_names [get_ports {free_* commit_*}]
set_io_pin_constraint -region left:* -pin_names [get_ports {reg_* scan_* rst_n}]

# CHANNEL GROUPS
# The pins of each AXI channel and each link stay together, so that the output registers that a ready input
# enables can sit near that input. Spread along the whole south edge, the W channel's 289 output registers were
# about 430 ps of buffers away from m_axi_wready.
foreach pattern {m_axi_aw* m_axi_w* m_axi_b* m_axi_ar* m_axi_r* free_* commit_*} {
  set_io_pin_constraint -group -pin_names [get_ports $pattern]
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 6 \
  -min_distance 2 -min_distance_in_tracks
