"""Placement picture of the final design: macros, lanes and units, without fill or power grid."""

import collections
import glob
import os
import re
import struct
import zlib

import pya

# Called as klayout -zz -r flow/picture.py -rd gds=... -rd lyp=... -rd png=...
# The GDS has no instance names and its macros are empty cells, so the picture is
# drawn from final.def and final.v beside it, with sizes from the platform's LEFs.
stem = os.path.splitext(gds)[0]  # noqa: F821 - set by klayout -rd
def_path = stem + ".def"
verilog_path = stem + ".v"
lef_folder = os.path.join(os.path.dirname(os.path.dirname(lyp)), "lef")  # noqa: F821
for path in (def_path, verilog_path, lef_folder):
    if not os.path.exists(path):
        raise SystemExit(f"picture: no {path}")

# Groups with their legend column, title and color
GROUPS = [
    ("pipe0_distance", 0, "s0-s4 distance", "#1f4e9c"),
    ("pipe0_table", 0, "s5-s7 table", "#4f8fdb"),
    ("pipe0_force", 0, "s8-s11 force", "#a9cdf2"),
    ("pipe1_distance", 1, "s0-s4 distance", "#9c3d00"),
    ("pipe1_table", 1, "s5-s7 table", "#e8772e"),
    ("pipe1_force", 1, "s8-s11 force", "#f7c28f"),
    ("u_pos_in", 2, "u_pos_in", "#2a9d8f"),
    ("u_frc_out", 2, "u_frc_out", "#8c6d31"),
    ("u_scheduler", 2, "u_scheduler", "#3c9a3c"),
    ("u_energy", 2, "u_energy", "#9467bd"),
    ("u_swap", 3, "u_swap", "#d62728"),
    ("u_axi_regs", 3, "u_axi_regs", "#e377c2"),
    ("clock", 3, "clock and reset", "#4d4d4d"),
    ("other", 3, "not assigned", "#c8c8c8"),
]
UNITS = ("u_pos_in", "u_frc_out", "u_scheduler", "u_energy", "u_swap", "u_axi_regs")
MACRO_NAMES = {"u_pos_a": "pos_a", "u_pos_b": "pos_b", "u_table": "table", "u_frc_a": "frc_a", "u_frc_b": "frc_b"}
LANE_COLORS = {"0": "#1f4e9c", "1": "#9c3d00"}


def seed_group(name):
    lane = re.match(r"pipe\[(\d)\]\.u_pipe\.(.*)", name)
    if lane:
        stage = re.match(r"s(\d+)_", lane.group(2))
        if stage:
            number = int(stage.group(1))
            part = "distance" if number <= 4 else "table" if number <= 7 else "force"
        elif lane.group(2).startswith(("u_pos_", "s0")):
            part = "distance"
        elif lane.group(2).startswith("u_table"):
            part = "table"
        else:
            part = "force"
        return f"pipe{lane.group(1)}_{part}"
    top = name.split(".")[0]
    if top in UNITS:
        return top
    if top == "u_clock_reset" or name.startswith(("clkbuf_", "clkload", "clock_", "delaybuf_")):
        return "clock"
    return None


# Cell sizes
sizes = {}
for lef in glob.glob(os.path.join(lef_folder, "*.lef")):
    macro = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None

# Connectivity
# Nets with more than 40 pins (scan enable, resets, clock leaves) say nothing about
# where a cell belongs and are left out.
with open(verilog_path) as handle:
    netlist = handle.read()
instance_nets = {}
pins = collections.defaultdict(list)
statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
for match in statement.finditer(netlist):
    if match.group(1) not in sizes:
        continue
    name = match.group(2).lstrip("\\")
    nets = [net.replace(" ", "") for net in re.findall(r"\.\w+\(([^()]*)\)", match.group(3))]
    instance_nets[name] = nets
    for net in nets:
        if net:
            pins[net].append(name)
if not instance_nets:
    raise SystemExit(f"picture: no cell instances in {verilog_path}")
neighbours = collections.defaultdict(list)
for net, members in pins.items():
    if len(members) <= 40:
        for member in members:
            neighbours[member].append(members)

# Unnamed cells and buffers take the most common group of their neighbours,
# spreading out from the named registers one net at a time
groups = {name: seed_group(name) for name in instance_nets}
frontier = {name for name, group in groups.items() if group}
while frontier:
    votes = collections.defaultdict(collections.Counter)
    for name in frontier:
        for members in neighbours[name]:
            for member in members:
                if groups[member] is None:
                    votes[member][groups[name]] += 1
    frontier = set()
    for name, counter in votes.items():
        groups[name] = max(counter.items(), key=lambda item: (item[1], item[0]))[0]
        frontier.add(name)

# Placement
with open(def_path) as handle:
    design = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", design).group(1))
die = pya.Box(*(int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", design).groups()))
start = design.index("\nCOMPONENTS ")
components = design[start:design.index("\nEND COMPONENTS", start)]
placement = re.compile(r"^\s*- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", re.M)

view = pya.LayoutView()
layout = view.cellview(view.create_layout(True)).layout()
layout.dbu = 1.0 / units
top = layout.create_cell("picture")
layers = {key: layout.layer(index + 1, 0) for index, (key, _, _, _) in enumerate(GROUPS)}
macro_layers = {lane: layout.layer(100 + int(lane), 0) for lane in LANE_COLORS}
outline_layer = layout.layer(200, 0)
label_layer = layout.layer(201, 0)

regions = collections.defaultdict(pya.Region)
macros = []
counts = collections.Counter()
for match in placement.finditer(components):
    name, cell, x, y, orientation = match.groups()
    name = name.replace("\\", "")
    if name not in groups:
        continue
    width, height = (round(value * units) for value in sizes[cell])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(int(x), int(y), int(x) + width, int(y) + height)
    macro = re.match(r"pipe\[(\d)\]\.u_pipe\.(u_\w+)\.u_macro$", name)
    if macro:
        macros.append((macro.group(1), MACRO_NAMES[macro.group(2)], box))
    else:
        group = groups[name] or "other"
        counts[group] += 1
        regions[group].insert(box)

# A closing by 0.3 um fills the gaps between cells of one group, so that each group
# reads as an area and the PNG stays small.
for group, region in regions.items():
    top.shapes(layers[group]).insert(region.sized(round(0.3 * units)).sized(-round(0.3 * units)))
if len(macros) != 10:
    raise SystemExit(f"picture: {len(macros)} macros placed in {def_path}, expected 10")


def label(string, x, y, centered=False):
    text = pya.DText(string, x, y)
    text.halign = pya.HAlign.HAlignCenter if centered else pya.HAlign.HAlignLeft
    text.valign = pya.VAlign.VAlignCenter
    top.shapes(label_layer).insert(text)


def outline(layer, box, line):
    top.shapes(layer).insert(pya.Region(box) - pya.Region(box.enlarged(-round(line * units))))


outline(outline_layer, die, 0.2)
for lane, short, box in macros:
    outline(macro_layers[lane], box, 0.4)
    center = box.center()
    label(short, center.x / units, center.y / units, centered=True)

# Legend below the die, lanes in the first two columns
swatch = 3.0
row = 5.5
column = die.width() / units / 4
entries = [[("pipeline 0 (north)", None)], [("pipeline 1 (south)", None)], [], []]
for key, index, title, _ in GROUPS:
    entries[index].append((title, key))
for index, column_entries in enumerate(entries):
    for line, (title, key) in enumerate(column_entries):
        x = die.left / units + index * column
        y = die.bottom / units - row * (line + 1.6)
        if key:
            top.shapes(layers[key]).insert(pya.DBox(x, y, x + swatch, y + swatch).to_itype(layout.dbu))
            label(title, x + swatch + 1.2, y + swatch / 2)
        else:
            label(title, x, y + swatch / 2)

# Drawing
view.select_cell(top.cell_index(), 0)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("default-font-size", "1")


def show(layer, color):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)


for key, _, _, color in GROUPS:
    show(layers[key], color)
for lane, color in LANE_COLORS.items():
    show(macro_layers[lane], color)
show(outline_layer, "#000000")
show(label_layer, "#000000")
view.max_hier()
legend_depth = row * (max(len(column_entries) for column_entries in entries) + 0.6)
frame = die.to_dtype(layout.dbu).enlarged(4, 4)
frame.bottom -= legend_depth
pixels = 1100
view.save_image_with_options(png, pixels, round(pixels * frame.height() / frame.width()), 0, 2, 0, frame, False)  # noqa: F821

# PNG comment after the header chunk
with open(png, "rb") as handle:  # noqa: F821
    image = handle.read()
comment = b"Comment\0Generated by flow/picture.py from " + os.path.basename(def_path).encode() + b" and " + os.path.basename(verilog_path).encode()
chunk = struct.pack(">I", len(comment)) + b"tEXt" + comment + struct.pack(">I", zlib.crc32(b"tEXt" + comment))
with open(png, "wb") as handle:  # noqa: F821
    handle.write(image[:33] + chunk + image[33:])
summary = " ".join(f"{key} {counts[key]}" for key, _, _, _ in GROUPS)
print(f"picture: wrote {png} (cells by group: {summary})")  # noqa: F821
