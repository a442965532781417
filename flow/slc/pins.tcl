# EDGES
# The channel groups of the floorplan stage are kept in the database and hold here too.
set_io_pin_constraint -region bottom:* -pin_names [get_ports m_axi_*]
set_io_pin_constraint -region top:* -pin_names [get_ports {free_* commit_*}]
set_io_pin_constraint -region left:* -pin_names [get_ports {reg_* scan_* rst_n}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 6 \
  -min_distance 2 -min_distance_in_tracks
