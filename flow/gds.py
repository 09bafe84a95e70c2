import os
import re
import sys

import klayout.db as db

def_path, gds_path = sys.argv[1:3]
design = "dfs"
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# Macros that ship with no layout stay empty cells in the stream.
allow_empty = re.compile(r"^fake(ram|regfile)_")

# DEF WITH THE PLATFORM'S LAYER MAP
# The LEF paths are given in full. The .lyt's own paths count from the DEF's folder, and a DEF
# read from anywhere else loses its vias with only a warning.
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_64x64.lef",
    "fakeregfile_32x46.lef",
    "fakeram_256x64.lef",
)]
layout = db.Layout()
layout.read(def_path, options)
top = layout.cell(design)

# CELL LAYOUTS
# The abstracts from LEF are cleared and filled again from the cells' GDS, by name. Vias keep the
# geometry the DEF reader made for them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for flavour in ("R", "L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))

# Only the design's own tree goes to the stream, with every cell kept as an instance.
stream = db.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(design)
stream_top.copy_tree(top)

errors = 0
for cell in stream.each_cell():
    if cell.cell_index() == stream_top.cell_index():
        continue
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"gds: {cell.name} has no layout and stays an empty cell")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
if errors:
    sys.exit(f"gds: {errors} errors, no stream written")

stream.write(gds_path)
print(f"gds: {gds_path}, {stream.cells()} cells")
