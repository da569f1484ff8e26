"""Placed cells by unit."""

import collections
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

def_file = os.environ["DEF"]
image_file = os.environ["IMAGE"]
pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# Colour groups in legend order. A cell joins the first group whose pattern matches the start of its
# name. The buffers of the clock tree, of repair and of the scan enable carry the names that the
# flow's commands give them.
groups = [
    ("Input stage", "orange", 0xEE7733, r"u_input\b"),
    ("Forward transform", "blue", 0x0077BB, r"u_forward\b"),
    ("Weight unit", "teal", 0x009988, r"u_weight(_clock_gate)?\b"),
    ("Inverse transform", "cyan", 0x33BBEE, r"u_inverse\b"),
    ("Output stage", "red", 0xCC3311, r"u_output\b"),
    ("Control and top level", "magenta", 0xEE3377,
     r"u_ahb\b|u_regs\b|u_sched\b|u_tap\b|u_mbist\b|u_core_reset_sync\b|scan_"),
    ("SRAM wrappers", "yellow", 0xDDAA33, r"u_(fwd|inv|wgt)_bank_\d+\b|u_ovl_\d+\b"),
    ("Spare cells", "violet", 0x9955DD, r"spare_"),
    ("Clock and repair buffers", "grey", 0xBBBBBB,
     r"(clkbuf|clock_invert|clock_head|hold|rebuffer|fanout|max_length|load_slew|max_cap)\d"
     r"|(input|output|port_buffer)\d|(clkbuf|clock_invert|clock_head|port_buffer)_|\w+_scan_enable\d*$"),
]
patterns = [re.compile(pattern) for _, _, _, pattern in groups]
control = 5
spare = 7
buffers = 8
background = 0xFFFFFF
macro_fill = 0xEEEEEE
macro_frame = 0x555555
text_colour = 0x222222


# Read each master's class, size and output pins from its LEF
def read_lef(path, masters):
    print(f"Reading {path}")
    master = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], {"block": False, "size": None, "outputs": set()})
            elif master is None:
                continue
            elif words[0] == "CLASS" and words[1] == "BLOCK":
                master["block"] = True
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and words[1] == "OUTPUT":
                master["outputs"].add(pin)


# Read the die, the ports, the placed cells and the pins of every net but the clocks from the DEF
component = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
placement = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
print(f"Reading {def_file}")
die = None
units_per_micron = None
ports = []
cells = {}
nets = []
section = None
statement = []
with open(def_file) as def_text:
    for line in def_text:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    sys.exit(f"error: the die area is not a rectangle: {line.strip()}")
                die = db.Box(*numbers)
            elif words[0] == "UNITS":
                units_per_micron = int(words[3])
            elif words[0] in ("PINS", "COMPONENTS", "NETS"):
                section = words[0]
            continue
        if words[0] == "END":
            section = None
            continue

        # Collect a statement's lines up to its semicolon
        if words[0] == "-":
            statement = []
        statement.append(line.strip())
        if not words[-1].endswith(";"):
            continue
        text = " ".join(statement)
        if section == "PINS":
            locations = placement.findall(text)
            if not locations:
                sys.exit(f"error: a port is not placed: {text}")
            ports.extend(db.Point(int(x), int(y)) for x, y in locations)
        elif section == "COMPONENTS":
            match = component.match(text)
            if not match:
                sys.exit(f"error: a component is not placed: {text}")
            name, master, _, x, y, orientation = match.groups()
            if not master.startswith("sg13g2_fill"):
                cells[name] = (master, int(x), int(y), orientation)
        elif not re.search(r"\+\s*USE\s+CLOCK", text):
            header = text.split(" + ")[0]
            nets.append([(instance, pin) for instance, pin in connection.findall(header) if instance != "PIN"])
if die is None or units_per_micron is None or not cells or not ports:
    sys.exit("error: the DEF has no die area, units, ports or placed cells")
print(f"Read {len(ports)} ports, {len(cells)} cells and {len(nets)} nets other than clocks")

# Read the cell library, and each other master from the platform or else from the PDK
masters = {}
read_lef(os.path.join(platform, "lef", "sg13g2_stdcell.lef"), masters)
for master in sorted({cell[0] for cell in cells.values()} - set(masters)):
    path = os.path.join(platform, "lef", master + ".lef")
    if not os.path.exists(path):
        path = os.path.join(pdk, "sg13g2_sram", "lef", master + ".lef")
    if not os.path.exists(path):
        sys.exit(f"error: no LEF for {master}")
    read_lef(path, masters)
unsized = sorted({cell[0] for cell in cells.values() if masters.get(cell[0], {}).get("size") is None})
if unsized:
    sys.exit(f"error: no size for {', '.join(unsized)}")


# Find the group that a name gives
def named_group(name):
    for index, pattern in enumerate(patterns):
        if pattern.match(name):
            return index
    return None


# Give each cell a group. The flat netlist keeps the unit's name on registers, wrappers and the
# cells that the flow added. Every other cell takes the group of the cells that it feeds, nearest
# first, and what is left the group of any cell that it is joined to. The clock, reset and scan pins
# are left out, because they join cells that share no data, and spares take no part.
macros = {name for name, cell in cells.items() if masters[cell[0]]["block"]}
group = {}
for name in cells:
    group[name] = named_group(name)
drivers_of = collections.defaultdict(list)
neighbours = collections.defaultdict(list)
for pins in nets:
    pins = [(instance, pin) for instance, pin in pins
            if instance in cells and pin not in ("CLK", "RESET_B", "SET_B", "SCD", "SCE", "GATE", "GATE_N")
            and group[instance] != spare]
    drivers = [instance for instance, pin in pins if pin in masters[cells[instance][0]]["outputs"]]
    for instance, _ in pins:
        neighbours[instance].extend(other for other, _ in pins if other != instance)
        drivers_of[instance].extend(driver for driver in drivers if driver != instance)


# Spread the groups outwards from the named cells, one step at a time, by a vote of the neighbours
# that the last step reached. The buffers from the flow pass a group on but keep their grey.
def spread(label, links):
    frontier = list(label)
    while frontier:
        reached = collections.defaultdict(collections.Counter)
        for name in frontier:
            for other in links[name]:
                if other not in label:
                    reached[other][label[name]] += 1
        frontier = []
        for name, votes in reached.items():
            label[name] = min(votes.items(), key=lambda vote: (-vote[1], vote[0]))[0]
            frontier.append(name)


print("Spreading the units over the unnamed cells")
label = {name: index for name, index in group.items() if index is not None and index not in (spare, buffers)}
spread(label, drivers_of)
spread(label, neighbours)
unnamed = [name for name in cells if group[name] is None]
for name in unnamed:
    group[name] = label.get(name, control)
unreached = sum(1 for name in unnamed if name not in label)
print(f"{len(cells) - len(unnamed)} cells named, {len(unnamed) - unreached} given a unit by their connections, "
      f"{unreached} in no unit's reach and counted as top level")

# Draw each cell as its box on its group's layer, and each macro with its wrapper's name. A spare
# cell is drawn 4 pixels tall, so that its cluster shows among the logic around it.
image_width = 1000
margin = 40 * units_per_micron
pitch = (die.width() + 2 * margin) / image_width
layout = db.Layout()
layout.dbu = 1.0 / units_per_micron
top = layout.create_cell("xpic")
layers = [layout.layer(index + 1, 0) for index in range(len(groups))]
macro_layer = layout.layer(100, 0)
text_layer = layout.layer(101, 0)
outline_layer = layout.layer(102, 0)
counts = collections.Counter()
areas = collections.Counter()
for name, (master, x, y, orientation) in cells.items():
    width, height = (round(size * units_per_micron) for size in masters[master]["size"])
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(x, y, x + width, y + height)
    if name in macros:
        top.shapes(macro_layer).insert(box)
        text = db.Text(name.split(".")[0], box.center().x, box.center().y)
        text.halign = db.HAlign.HAlignCenter
        text.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(text)
        continue
    counts[group[name]] += 1
    if group[name] == spare:
        box = box.enlarged(0, max(0, round(2 * pitch - height / 2)))
    top.shapes(layers[group[name]]).insert(box)
    areas[group[name]] += width * height / units_per_micron ** 2

# Mark each port with a square 4 pixels wide
port_layer = layout.layer(103, 0)
for port in ports:
    top.shapes(port_layer).insert(db.Box(port, port).enlarged(round(2 * pitch), round(2 * pitch)))

# Outline the die with a line 2 pixels wide
outline = db.Region(die) - db.Region(die.enlarged(-round(2 * pitch), -round(2 * pitch)))
top.shapes(outline_layer).insert(outline)

# Lay out the legend under the die in four rows, each column as wide as its longest name. The view's
# font takes about 13 pixels a character.
entries = [(name, layers[index]) for index, (name, *_) in enumerate(groups)]
entries += [("SRAM macro", macro_layer), ("Port", port_layer)]
rows = 4
legend_top = die.bottom - margin
x = die.left
for first in range(0, len(entries), rows):
    column = entries[first:first + rows]
    for row, (name, layer) in enumerate(column):
        y = legend_top - (row + 1) * 26 * pitch
        top.shapes(layer).insert(db.Box(round(x), round(y), round(x + 18 * pitch), round(y + 16 * pitch)))
        text = db.Text(name, round(x + 26 * pitch), round(y + 8 * pitch))
        text.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(text)
    right = x + (26 + 13 * max(len(name) for name, _ in column)) * pitch
    x = right + 36 * pitch
if right > die.right + margin:
    sys.exit("error: the legend is wider than the picture")
legend_bottom = round(legend_top - rows * 26 * pitch - margin / 2)
frame = db.Box(die.left - margin, legend_bottom, die.right + margin, die.top + margin)
image_height = round(frame.height() / pitch)


# Give a layer its colours
def show_layer(view, layer, fill, frame_colour, pattern):
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    node.fill_color = fill
    node.frame_color = frame_colour
    node.dither_pattern = pattern
    node.width = 1
    view.insert_layer(view.end_layers(), node)


# Draw the picture, solid fills on white, on one thread
print(f"Drawing {image_file}, {image_width} x {image_height} pixels")
view = lay.LayoutView()
view.set_config("drawing-workers", "1")
view.set_config("background-color", f"#{background:06x}")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("default-font-size", "3")
view.show_layout(layout, False)
view.max_hier()
show_layer(view, macro_layer, macro_fill, macro_frame, 0)
for index in sorted(range(len(groups)), key=lambda index: index == spare):
    show_layer(view, layers[index], groups[index][2], groups[index][2], 0)
show_layer(view, outline_layer, macro_frame, macro_frame, 0)
show_layer(view, port_layer, text_colour, text_colour, 0)
show_layer(view, text_layer, text_colour, text_colour, 0)
view.save_image_with_options(image_file, image_width, image_height, 0, 1, 0, db.DBox(frame) * layout.dbu, False)

# Mark the picture as generated, in a text chunk after the PNG header
with open(image_file, "rb") as png:
    data = png.read()
note = b"Comment\0Generated by flow/picture_units.py from the final DEF"
chunk = struct.pack(">I", len(note)) + b"tEXt" + note + struct.pack(">I", zlib.crc32(b"tEXt" + note))
header_end = 8 + 4 + 4 + 13 + 4
with open(image_file, "wb") as png:
    png.write(data[:header_end] + chunk + data[header_end:])
print(f"Wrote {image_file}, {os.path.getsize(image_file)} bytes")

# Print the legend as a table for the README
print()
print("| Colour | Unit | Cells | Area (um2) |")
print("|---|---|---:|---:|")
for index, (name, colour_name, _, _) in enumerate(groups):
    print(f"| {colour_name} | {name} | {counts[index]:,} | {areas[index]:,.0f} |")
print(f"| light grey, outlined | SRAM macro | {len(macros)} | |")
print(f"| black | Port | {len(ports)} | |")
