import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

gds_path, def_path, image_path, design_name = sys.argv[1:5]
width = int(sys.argv[5]) if len(sys.argv) > 5 else 1200
platform_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# DIE, ROWS AND MACROS FROM THE DEF
# The scan stops at the end of COMPONENTS, a third of the way into the file.
die = None
row_boxes = []
macros = []
with open(def_path) as handle:
    in_components = False
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            def_units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = db.DBox(*(value / def_units for value in numbers[:4]))
        elif line.startswith("ROW "):
            words = line.split()
            x, y, count_x, count_y, step_x = (int(words[index]) for index in (3, 4, 7, 9, 12))
            # The site is 0.054 by 0.270 um.
            row_boxes.append(db.DBox(x / def_units, y / def_units, (x + count_x * step_x) / def_units, y / def_units + count_y * 0.27))
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and re.match(r"\s*-\s+\S+\s+fakeram", line):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
            if not match:
                print(f"{def_path}: no placement on one line for {line.strip()}")
                sys.exit(1)
            name, master, x, y, orient = match.groups()
            macros.append((name, master, int(x) / def_units, int(y) / def_units, orient))
if die is None or not macros:
    print(f"{def_path}: no DIEAREA or no fakeram components")
    sys.exit(1)

# The GDS has the SRAMs as empty cells, so their sizes come from the kit's LEF.
sizes = {}
for master in sorted({macro[1] for macro in macros}):
    with open(os.path.join(platform_dir, "lef", master + ".lef")) as handle:
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
    sizes[master] = (float(match.group(1)), float(match.group(2)))
macro_boxes = []
for name, master, x, y, orient in sorted(macros):
    size_x, size_y = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    macro_boxes.append((name, db.DBox(x, y, x + size_x, y + size_y)))

# WIRES FROM THE GDS
# Every routed shape carries its net name as property 1, which splits the power straps from the signal wires.
layout = db.Layout()
layout.read(gds_path)
top = layout.cell(design_name)
if top is None:
    print(f"{gds_path}: no cell {design_name}")
    sys.exit(1)
to_dbu = db.CplxTrans(layout.dbu).inverted()
macro_region = db.Region([to_dbu * macro for _, macro in macro_boxes])
power_ids = {layout.properties_id([[1, net]]) for net in ("VDD", "VSS")}
signal = db.Region()
signal_over_macros = db.Region()
power = {}
for number in (20, 30, 40, 50, 60, 70, 80, 90):
    power[number] = db.Region()
    index = layout.find_layer(number, 0)
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if shape.prop_id in power_ids:
            power[number].insert(shape.polygon)
        else:
            signal.insert(shape.polygon)
    for macro in macro_region.each():
        for shape in top.shapes(index).each_touching(macro.bbox()):
            if shape.prop_id not in power_ids:
                signal_over_macros.insert(shape.polygon)
signal_over_macros &= macro_region
if power[80].is_empty() or power[90].is_empty():
    print(f"{gds_path}: no VDD or VSS straps on M8 and M9")
    sys.exit(1)

# Power vias V7 and V8, one box per cut array
power_vias = db.Region()
for number in (75, 85):
    index = layout.find_layer(number, 0)
    if index is None:
        continue
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.bbox_per_layer(index).empty():
            continue
        for parent in cell.each_parent_inst():
            if parent.parent_cell_index() == top.cell_index():
                power_vias.insert(parent.child_inst().bbox_per_layer(index))
power_vias = power_vias.interacting(power[80])

# TEXT
# Each string is drawn once by a scratch view in KLayout's sans-serif stroke font, 30 pixels high with 3-pixel
# strokes, and its pixels become polygons. That gives strokes about one pixel wide at label size, exact extents
# for the label boxes, and texts that turn with the macro.
font, font_size = 2, 30
margin = 3.0
pixel = (die.width() + 2 * margin) / width


def configure(view):
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", str(font))
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#000000")
    view.set_config("text-lazy-rendering", "false")


glyph_cache = {}


def glyphs(string):
    if string in glyph_cache:
        return glyph_cache[string]
    scratch = db.Layout()
    scratch.dbu = 0.001
    scratch_top = scratch.create_cell("text")
    origin_x, origin_y = 6, 15
    scratch_top.shapes(scratch.layer(1, 0)).insert(db.DText(string, db.DTrans(db.DVector(origin_x, origin_y)), font_size, font))
    view = lay.LayoutView()
    configure(view)
    view.show_layout(scratch, False)
    view.clear_layers()
    view.active_cellview().cell = scratch_top
    # The view marks the text origin in the layer colour, so the layer is drawn white on white.
    properties = lay.LayerPropertiesNode()
    properties.source = "1/0@1"
    properties.frame_color = 0xffffff
    properties.fill_color = 0xffffff
    view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    columns, lines = font_size * len(string) + 20, 2 * font_size
    pixels = view.get_pixels_with_options(columns, lines, 3, 1, 1, db.DBox(0, 0, columns, lines))
    background = pixels.pixel(0, 0)
    region = db.Region()
    for row in range(lines):
        y = lines - row - 1 - origin_y
        start = None
        for column in range(columns + 1):
            ink = column < columns and pixels.pixel(column, row) != background
            if ink and start is None:
                start = column
            elif not ink and start is not None:
                region.insert(db.Box(start - origin_x, y, column - origin_x, y + 1))
                start = None
    glyph_cache[string] = region.merged()
    return glyph_cache[string]


def text_size(lines, size, pitch=1.35):
    extents = [glyphs(line).bbox() for line in lines]
    along = max(extent.width() for extent in extents)
    reference = glyphs("Mp").bbox()
    across = max([reference.top] + [extent.top for extent in extents]) - min([reference.bottom] + [extent.bottom for extent in extents])
    across += (len(lines) - 1) * pitch * font_size
    return along * size * pixel / font_size, across * size * pixel / font_size


texts = db.Region()


def add_text(lines, size, centre, vertical, pitch=1.35):
    # Lines run along u and stack along v, v pointing up for the reader. The block is centred on its ink along u and
    # on the height of a capital and a descender along v, so that texts side by side share a baseline.
    extents = [glyphs(line).bbox() for line in lines]
    step = pitch * font_size
    reference = glyphs("Mp").bbox()
    top = max([reference.top] + [extent.top for extent in extents])
    bottom = min([reference.bottom] + [extent.bottom for extent in extents])
    first = (len(lines) - 1) * step / 2 - (top + bottom) / 2
    placement = db.DCplxTrans(size * pixel / font_size, 90 if vertical else 0, False, centre.x, centre.y)
    for number, (line, extent) in enumerate(zip(lines, extents)):
        shift = db.DCplxTrans(1, 0, False, -extent.center().x, first - number * step)
        texts.insert(glyphs(line).transformed(to_dbu * placement * shift * db.CplxTrans(1.0)))
    half_u = max(extent.width() for extent in extents) / 2
    half_v = first + top
    return placement * db.DBox(-half_u, -half_v, half_u, half_v)


# MACRO LABELS
# A name runs along the long side of its macro, broken after its dots when that allows a larger size, or goes above
# or below the macro when it does not fit at a readable size. Sizes are in pixels.
label_boxes = db.Region()
largest, smallest, pad = 11.0, 8.5, 3 * pixel
for name, macro in macro_boxes:
    vertical = macro.height() > macro.width()
    long_side, short_side = (macro.height(), macro.width()) if vertical else (macro.width(), macro.height())
    best = None
    for lines in ([name], re.findall(r"[^.]+\.?", name)):
        along, across = text_size(lines, 1.0)
        size = min(largest, (0.9 * long_side - 2 * pad) / along, (0.8 * short_side - 2 * pad) / across)
        if best is None or size > best[0] + 0.5:
            best = (size, lines)
    size, lines = best
    if size >= smallest:
        frame = add_text(lines, size, macro.center(), vertical)
    else:
        size = largest
        along, across = text_size([name], size)
        centre = db.DPoint(min(macro.left + along / 2 + pad, die.right - along / 2 - pad), macro.top + across / 2 + 2 * pad)
        if centre.y + across / 2 + pad > die.top:
            centre.y = macro.bottom - across / 2 - 2 * pad
        frame = add_text([name], size, centre, False)
    label_boxes.insert(to_dbu * frame.enlarged(pad, pad))

# LAYERS
# Back to front. The rails on M1 and M2 and the straps on M5 and M6 are left out because at 5.4 um pitch or less
# they would cover the whole core.
styles = [
    ("rows", "Standard-cell rows", 0xf0eee6, 0xd9d4c6, 1, db.Region([to_dbu * row for row in row_boxes]).merged()),
    ("signal", "Signal routing M2 to M7", 0xb2bfcc, 0xb2bfcc, 0, signal),
    ("macro", "SRAM macro", 0xdccbe8, 0xdccbe8, 0, macro_region),
    ("over", "Signal routing over a macro", 0xbcaacb, 0xbcaacb, 0, signal_over_macros),
    ("m7", "Power straps M7", 0xe8a33d, 0xe8a33d, 0, power[70]),
    ("m8", "Power straps M8", 0xd4542c, 0xd4542c, 0, power[80]),
    ("m9", "Power straps M9", 0x9c1c28, 0x9c1c28, 0, power[90]),
    ("via", "Power vias V7 and V8", 0x3a0a10, 0x3a0a10, 0, power_vias),
    ("outline", None, None, 0x4b2072, 2, macro_region),
    ("die", None, None, 0x404040, 1, db.Region(to_dbu * die)),
    ("label", None, 0xffffff, 0x4b2072, 1, label_boxes),
    ("text", None, 0x1e1e1e, 0x1e1e1e, 0, texts),
]

# LEGEND
# Two rows below the die, the layout first and the power grid second
legend_rows = [["rows", "macro", "signal", "over"], ["m9", "m8", "m7", "via"]]
legend_size = 11.0
entries = {kind: entry for kind, entry, *_ in styles}
swatch = db.DBox(0, 0, 18 * pixel, 11 * pixel)
legend_shapes = {}
y = die.bottom - margin
for row in legend_rows:
    x, y = die.left, y - 20 * pixel
    for kind in row:
        along, across = text_size([entries[kind]], legend_size)
        legend_shapes[kind] = db.Region(to_dbu * swatch.moved(x, y))
        add_text([entries[kind]], legend_size, db.DPoint(x + swatch.width() + 6 * pixel + along / 2, y + swatch.height() / 2), False)
        x += swatch.width() + 6 * pixel + along + 24 * pixel
note = "M1, M2 rails and M5, M6 straps not drawn"
along, across = text_size([note], legend_size)
if x + along > die.right:
    x, y = die.left, y - 20 * pixel
add_text([note], legend_size, db.DPoint(x + along / 2, y + swatch.height() / 2), False)
legend_shapes["outline"] = legend_shapes["macro"]

# DRAWING
scene = db.Layout()
scene.dbu = layout.dbu
scene_top = scene.create_cell(design_name)
view = lay.LayoutView()
configure(view)
cellview = view.show_layout(scene, False)
view.clear_layers()
view.active_cellview().cell = scene_top
for number, (kind, entry, fill, frame, line_width, region) in enumerate(styles, 1):
    shapes = scene_top.shapes(scene.layer(number, 0))
    shapes.insert(region)
    if kind in legend_shapes:
        shapes.insert(legend_shapes[kind])
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{cellview + 1}"
    properties.frame_color = frame
    properties.width = line_width
    if fill is None:
        properties.dither_pattern = 1
    else:
        properties.fill_color = fill
        properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
picture = db.DBox(die.left - margin, y - 6 * pixel, die.right + margin, die.top + margin)
height = round(width * picture.height() / picture.width())
view.save_image_with_options(image_path, width, height, 0, 3, 0, picture, False)
print(f"wrote {image_path} ({width} x {height}) with {len(macro_boxes)} macros")
