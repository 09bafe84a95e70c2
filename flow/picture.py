import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1:3]
routed = "--routed" in sys.argv[3:]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# LEF AND DEF
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_64x64.lef",
    "fakeregfile_32x46.lef",
    "fakeram_256x64.lef",
)]
config.dbu = 0.001
config.macro_resolution_mode = 1
# The power grid would hide everything at this size, so special wiring is left out.
config.produce_special_routing = False
# Instance names come along as a property, so that spare cells can be told apart.
config.instance_property_name = 1

layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# OUTLINES
# Cells and macros become plain boxes in the top cell, and the instances and vias go.
macro_layer = layout.layer(1000, 0)
cell_layer = layout.layer(1001, 0)
spare_layer = layout.layer(1002, 0)
outlines = []
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("fake"):
        outlines.append((macro_layer, instance.bbox()))
    elif str(instance.property(1) or "").startswith("spare_"):
        outlines.append((spare_layer, instance.dbbox().enlarged(0.4, 0.4)))
    elif "_ASAP7_75t_" in name:
        outlines.append((cell_layer, instance.bbox()))
top.clear_insts()
for layer, box in outlines:
    top.shapes(layer).insert(box)

# LAYERS
# Placement shows cells, macros, keep-out and pins. A routed database adds the signal wires on
# M2 to M7, thin and in strong colours, since the kit's layer properties are too pale at this size.
shown = [
    ((1001, 0), 0x9db8e0, 0x9db8e0, 0),  # standard cells
    ((1000, 0), 0x203880, 0x3050b0, 0),  # macros
    ((1002, 0), 0x00a000, 0x00c000, 0),  # spare cells, drawn larger
]
if routed:
    shown += [
        ((20, 0), 0x3050ff, 0x3050ff, 1),  # M2
        ((30, 0), 0x20a040, 0x20a040, 1),  # M3
        ((40, 0), 0xe03030, 0xe03030, 1),  # M4
        ((50, 0), 0xf0a000, 0xf0a000, 1),  # M5
        ((60, 0), 0xa040c0, 0xa040c0, 1),  # M6
        ((70, 0), 0x00a0c0, 0x00a0c0, 1),  # M7
    ]
shown += [
    ((31, 0), 0xe03030, 0xe03030, 2),    # keep-out placement blockage
    ((40, 251), 0xd000d0, 0xd000d0, 0),  # M4 pins
    ((50, 251), 0xd000d0, 0xd000d0, 0),  # M5 pins
    ((235, 0), 0x000000, 0x000000, 1),   # die
]
view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.max_hier_levels = 1
for (number, datatype), frame, fill, pattern in shown:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/{datatype}@1"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = pattern
    node.transparent = number == 31
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png_path, 800, 580)
print(f"picture: {png_path}")
