import os
import sys

import klayout.db as db
import klayout.lay as lay

gds_path, image_path, design_name = sys.argv[1:4]
width = int(sys.argv[4]) if len(sys.argv) > 4 else 1200
platform_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Routing layers M2 to M7, with the M8 and M9 mesh on top
shown = {20: 0x4a7fd0, 30: 0x3aa35a, 40: 0xd0a020, 50: 0xc04080, 60: 0x20a0b0, 70: 0x8060c0, 80: 0x909090, 90: 0x606060}

layout = db.Layout()
layout.read(gds_path)
top = layout.cell(design_name)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview().cell = top
for number, colour in shown.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if number >= 80 else 0
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)
outline = lay.LayerPropertiesNode()
outline.source = f"100/0@{index + 1}"
outline.frame_color = 0x000000
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)
# Wires and vias of the top cell only, so that the cells' own metal does not cover the routing
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(image_path, width, width * 2 // 3)
