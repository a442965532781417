import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, image_path = sys.argv[1], sys.argv[2]

# Drawing order and colours, back to front
styles = [
    ("die", 0xffffff, 0x000000),
    ("core", 0xf4f4f4, 0x808080),
    ("soft", 0xffe9a8, 0xffe9a8),
    ("hard", 0xe06060, 0xe06060),
    ("cell", 0x5b8bd6, 0x5b8bd6),
    ("flop", 0x2c9c5a, 0x2c9c5a),
    ("tap", 0xb0b0b0, 0xb0b0b0),
    ("macro", 0x8a5a9e, 0x3a1a4e),
    ("pin", 0xd02020, 0xd02020),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("slc")
layers = {kind: layout.layer(index, 0) for index, (kind, _, _) in enumerate(styles)}
with open(boxes_path) as handle:
    for line in handle:
        kind, *numbers = line.split()
        x1, y1, x2, y2 = (float(value) for value in numbers)
        if kind == "pin":
            x1, y1, x2, y2 = x1 - 0.6, y1 - 0.6, x2 + 0.6, y2 + 0.6
        top.shapes(layers[kind]).insert(db.DBox(x1, y1, x2, y2))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.active_cellview().cell = top
for kind, fill, frame in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layers[kind]}/0@{index + 1}"
    properties.source_layer_index = layers[kind]
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image_path, 1500, 1000)
