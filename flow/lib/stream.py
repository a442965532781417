import glob
import os
import sys

import klayout.db as db

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
platform_dir = os.path.join(flow_home, "platforms", "asap7")
def_path, gds_path, design_name = sys.argv[1:4]

# LAYER MAP AND LEF FILES
# The platform's technology gives the layer map (pins on datatype 251). Its LEF paths are relative to the DEF's
# folder, so they are replaced by absolute ones to keep every via.
technology = db.Technology()
technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")]
lef_files += sorted(glob.glob(os.path.join(platform_dir, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lef_files += sorted(glob.glob(os.path.join(platform_dir, "lef", "fakeram*.lef")))
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

# DEF AND CELL LAYOUTS
layout = db.Layout()
layout.read(def_path, options)
top = layout.cell(design_name)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in sorted(glob.glob(os.path.join(platform_dir, "gds", "asap7sc7p5t_28_*.gds"))):
    layout.read(gds)

# The SRAMs have no layout in the kit and stay empty cells, which sign-off treats as black boxes.
output = db.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(design_name)
output_top.copy_tree(top)
empty = sorted({cell.name for cell in output.each_cell() if cell.is_empty()})
unexpected = [name for name in empty if not name.startswith("fakeram")]
if unexpected:
    print("cells without layout: " + " ".join(unexpected))
    sys.exit(1)
orphans = [cell.name for cell in output.each_cell() if cell.name != design_name and cell.parent_cells() == 0]
if orphans:
    print("orphan cells: " + " ".join(orphans))
    sys.exit(1)
output.write(gds_path)
print(f"wrote {gds_path} with {len(empty)} empty SRAM cells")
