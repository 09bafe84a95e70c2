import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, png_path = sys.argv[1:3]

# UNITS
# Legend order follows the data flow. Each entry is a legend label, the colours of its
# top-level instances, and their names. The lanes go from dark to light green, so that the
# pairs under the history channels can be told apart.
lane_colours = [0x0b4d1e, 0x17692c, 0x23853a, 0x2f9e48, 0x4cb563, 0x6fc781, 0x94d8a2, 0xb8e8c2]
units = [
    ("u_input", [0x1f77b4], ["u_input"]),
    ("u_history", [0x17becf], ["u_history"]),
    ("lanes[0..7]", lane_colours, [f"lanes[{lane}]" for lane in range(8)]),
    ("u_branch_sum", [0xbcbd22], ["u_branch_sum"]),
    ("u_fft", [0xff7f0e], ["u_fft"]),
    ("u_power", [0x8c564b], ["u_power"]),
    ("u_detector", [0xd62728], ["u_detector"]),
    ("u_merger", [0xe377c2], ["u_merger"]),
    ("u_matcher", [0x9467bd], ["u_matcher"]),
    ("u_regs (AXI4-Lite)", [0x393b79], ["u_regs"]),
    ("reset synchronizers", [0x000000, 0x000000], ["u_core_reset_sync", "u_fabric_reset_sync"]),
    ("clock trees", [0xb0b0b0], ["clock trees"]),
    ("not traced", [0xe8e8e8], ["not traced"]),
]
colours = {key: colour for _, unit_colours, keys in units for key, colour in zip(keys, unit_colours)}


def unit_from_name(name):
    prefix = name.replace("\\", "").split(".", 1)[0]
    return prefix if prefix in colours else None


# BOXES
instances = []
nets = []
pins = []
blockages = []
with open(boxes_path) as boxes_file:
    for line in boxes_file:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "die":
            die = [float(value) for value in fields[1:5]]
        elif fields[0] == "inst":
            index, name, master, kind = int(fields[1]), fields[2], fields[3], fields[4]
            if index != len(instances):
                sys.exit(f"unit_picture: instance {index} out of order in {boxes_path}")
            instances.append((name, master, kind, [float(value) for value in fields[5:9]]))
        elif fields[0] == "net":
            driver = None if fields[2] == "-" else int(fields[2])
            nets.append((fields[1], driver, [int(value) for value in fields[3].split(",")]))
        elif fields[0] == "pin":
            pins.append((fields[1], [float(value) for value in fields[2:6]]))
        elif fields[0] == "blockage":
            blockages.append([float(value) for value in fields[1:5]])
        else:
            sys.exit(f"unit_picture: unparsed line in {boxes_path}: {line.strip()}")
if not instances or not nets:
    sys.exit(f"unit_picture: no instances or nets in {boxes_path}")

# NAMED CELLS
# Synthesis flattened the design, so registers, clock gates and macros keep their hierarchical
# names but most gates do not. Clock buffers carry the name of the net they drive.
labels = [None] * len(instances)
for index, (name, master, kind, box) in enumerate(instances):
    if kind == "clock" and not master.startswith("ICG"):
        labels[index] = "clock trees"
    else:
        labels[index] = unit_from_name(name)
named_cells = sum(label is not None for label in labels)

# A gate that drives a net with a hierarchical name belongs to that net's unit.
for name, driver, loads in nets:
    if driver is not None and labels[driver] is None:
        labels[driver] = unit_from_name(name)
named_nets = sum(label is not None for label in labels) - named_cells

# TRACED CELLS
# The rest take the most common unit among the cells they share a net with, wave by wave out
# from the named ones. Nets of more than 16 pins (resets, enables, configuration fans) are left
# out, because they reach across units.
neighbours = collections.defaultdict(list)
for name, driver, loads in nets:
    members = loads + ([driver] if driver is not None else [])
    if len(members) <= 16:
        for member in members:
            neighbours[member].extend(other for other in members if other != member)
wave = [index for index, label in enumerate(labels) if label not in (None, "clock trees")]
while wave:
    votes = collections.defaultdict(collections.Counter)
    for index in wave:
        for other in neighbours[index]:
            if labels[other] is None:
                votes[other][labels[index]] += 1
    wave = []
    for index, counter in votes.items():
        labels[index] = counter.most_common(1)[0][0]
        wave.append(index)
labels = [label or "not traced" for label in labels]
traced = len(instances) - named_cells - named_nets - labels.count("not traced")
print(f"unit_picture: {len(instances)} instances, {named_cells} named, {named_nets} by net name, "
      f"{traced} traced, {labels.count('not traced')} not traced")

# LAYOUT
# Units on layers 100 and up, macro outlines on 90, keep-out on 91, die and pins on 92, the
# legend's text on 93.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
unit_layers = {key: layout.layer(100 + number, 0) for number, key in enumerate(colours)}
macro_layer = layout.layer(90, 0)
keepout_layer = layout.layer(91, 0)
die_layer = layout.layer(92, 0)
text_layer = layout.layer(93, 0)


def box(values):
    return db.DBox(*values)


def caption_text(string, x, y, halign, valign, quarter_turns=0):
    text = db.DText(string, db.DTrans(quarter_turns, False, db.DVector(x, y)))
    text.halign = halign
    text.valign = valign
    text.size = 2.4
    return text


for (name, master, kind, values), label in zip(instances, labels):
    if kind == "macro":
        continue
    top.shapes(unit_layers[label]).insert(box(values))

# SRAMs
# Outlined over the cells and named by their place in the design.
macro_names = [
    (r"u_history\.g_macro\[(\d+)\]", "history {}"),
    (r"u_detector\.u_context_ram", "context"),
    (r"u_matcher\.g_records\[(\d+)\]", "records {}"),
]
for (name, master, kind, values), label in zip(instances, labels):
    if kind != "macro":
        continue
    plain = name.replace("\\", "")
    caption = next((text.format(*found.groups()) for pattern, text in macro_names
                    if (found := re.match(pattern, plain))), plain.split(".")[0])
    outline = box(values)
    top.shapes(macro_layer).insert(outline)
    top.shapes(unit_layers[label]).insert(outline)
    quarter_turns = 1 if outline.height() > outline.width() else 0
    top.shapes(text_layer).insert(caption_text(caption, outline.center().x, outline.center().y,
                                               db.DText.HAlignCenter, db.DText.VAlignCenter, quarter_turns))

for values in blockages:
    top.shapes(keepout_layer).insert(box(values))
top.shapes(die_layer).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]),
                                       db.DPoint(die[2], die[3]), db.DPoint(die[0], die[3]),
                                       db.DPoint(die[0], die[1])], 0.3))

# PINS
# One caption for each group of pins, outside the die next to the pins' middle.
pin_groups = [
    (r"rx[01]_.*", "samples"),
    (r"evt_.*|irq", "events"),
    (r"s_axi_.*", "AXI4-Lite"),
    (r"scan_in.*|scan_en", "scan in"),
    (r"scan_out.*", "scan out"),
    (r"clk|aclk|rst_n|aresetn", "clocks, resets"),
]
group_boxes = collections.defaultdict(db.DBox)
for name, values in pins:
    top.shapes(die_layer).insert(box(values).enlarged(0.6, 0.6))
    caption = next((text for pattern, text in pin_groups if re.fullmatch(pattern, name)), None)
    if caption is None:
        sys.exit(f"unit_picture: pin {name} is in no group")
    group_boxes[caption] += box(values)
margin = 2.0
for caption, extent in group_boxes.items():
    center = extent.center()
    if extent.left <= die[0]:
        where = (die[0] - margin, center.y, db.DText.HAlignRight, db.DText.VAlignCenter)
    elif extent.right >= die[2]:
        where = (die[2] + margin, center.y, db.DText.HAlignLeft, db.DText.VAlignCenter)
    elif extent.bottom <= die[1]:
        where = (center.x, die[1] - margin, db.DText.HAlignCenter, db.DText.VAlignTop)
    else:
        where = (center.x, die[3] + margin, db.DText.HAlignCenter, db.DText.VAlignBottom)
    top.shapes(text_layer).insert(caption_text(caption, *where))

# LEGEND
counts = collections.Counter(labels)
legend_x = die[2] + 28.0
step = 9.0
for number, (label, _, keys) in enumerate(units):
    y = die[3] - 4.0 - number * step
    width = 6.0 / len(keys)
    for position, key in enumerate(keys):
        left = legend_x + position * width
        top.shapes(unit_layers[key]).insert(db.DBox(left, y - 2.5, left + width, y + 2.5))
    count = sum(counts[key] for key in keys)
    top.shapes(text_layer).insert(caption_text(f"{label} ({count:,})", legend_x + 8.0, y,
                                               db.DText.HAlignLeft, db.DText.VAlignCenter))

# VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "true")
view.show_layout(layout, False)
view.clear_layers()
view.max_hier_levels = 1
shown = [((100 + number, 0), colour, colour, 0, 0) for number, colour in enumerate(colours.values())]
shown += [
    ((90, 0), 0x000000, 0xffffff, 1, 2),  # SRAM outlines
    ((91, 0), 0xe03030, 0xe03030, 2, 1),  # keep-out
    ((92, 0), 0x000000, 0x000000, 0, 1),  # die and pins
    ((93, 0), 0x000000, 0x000000, 1, 1),  # captions
]
for (number, datatype), frame, fill, pattern, width in shown:
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/{datatype}@1"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = pattern
    node.width = width
    node.transparent = number in (90, 91)
    view.insert_layer(view.end_layers(), node)
view.zoom_box(db.DBox(die[0] - 24.0, die[1] - 8.0, legend_x + 72.0, die[3] + 8.0))
view.save_image(png_path, 1100, 620)
print(f"picture: {png_path}")
