"""Congestion map of a placed layout."""

import argparse
import collections
import math
import re
import struct
import sys
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--title", default="")
parser.add_argument("--width", type=int, default=360)
parser.add_argument("-o", dest="output", required=True)
arguments = parser.parse_args()

window = 100.0
black = (0, 0, 0)
outline = (150, 150, 150)
macro_fill = (70, 70, 70)
hot_colours = [(255, 255, 0), (255, 191, 0), (255, 128, 0), (255, 64, 0), (255, 0, 0)]


def fail(message):
    sys.exit(f"congestion_map: error: {message}")


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Read the congestion report
print(f"congestion_map: reading {arguments.report}")
number = r"(-?\d+(?:\.\d+)?)"
line_patterns = [
    ("type", re.compile(r"violation type: (\w+) congestion$")),
    ("sources", re.compile(r"\s+srcs:( .*)?$")),
    ("comment", re.compile(r"\s+comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$")),
    ("bbox", re.compile(rf"\s+bbox = \({number}, {number}\) - \({number}, {number}\) on Layer \S+$")),
]
# A gcell that overflows in both directions has two violations, so its overflow is their sum.
gcells = collections.defaultdict(int)
directions = collections.Counter()
total_overflow = 0
expected = 0
for line_number, line in enumerate(read_lines(arguments.report), 1):
    line = line.rstrip()
    if not line and expected == 0:
        continue
    kind, pattern = line_patterns[expected]
    match = pattern.match(line)
    if not match:
        fail(f"{arguments.report}:{line_number}: expected the {kind} line of a violation, got: {line.strip()[:120]}")
    if kind == "type":
        direction = match.group(1)
    elif kind == "comment":
        overflow = int(match.group(3))
    elif kind == "bbox":
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        if x1 <= x0 or y1 <= y0:
            fail(f"{arguments.report}:{line_number}: empty bbox: {line.strip()}")
        gcells[(x0, y0, x1, y1)] += overflow
        directions[direction] += 1
        total_overflow += overflow
    expected = (expected + 1) % len(line_patterns)
if expected != 0:
    fail(f"{arguments.report}: last violation ends before its {line_patterns[expected][0]} line")
counts = "".join(f", {count} {name.lower()}" for name, count in sorted(directions.items()))
print(f"congestion_map: {sum(directions.values())} violations{counts}")

# Read the macro sizes
sizes = {}
for lef in arguments.lef:
    print(f"congestion_map: reading {lef}")
    macro = None
    for line in read_lines(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
            sizes[macro] = (float(words[1]), float(words[3]))
        elif macro and words[:2] == ["END", macro]:
            macro = None

# Read the die and macros from the DEF
print(f"congestion_map: reading {arguments.def_file}")
units = None
die = None
macros = []
statement = []
in_components = False
for line_number, line in enumerate(read_lines(arguments.def_file), 1):
    words = line.split()
    if not in_components:
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            points = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
            if len(points) < 4 or len(points) % 2:
                fail(f"{arguments.def_file}:{line_number}: cannot read DIEAREA: {line.strip()}")
            die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
        elif words[:1] == ["COMPONENTS"]:
            in_components = True
        continue
    if words[:2] == ["END", "COMPONENTS"]:
        in_components = False
        break
    statement += words
    if not statement or statement[-1] != ";":
        continue
    if statement[0] != "-" or len(statement) < 3:
        fail(f"{arguments.def_file}:{line_number}: cannot read component: {' '.join(statement)[:120]}")
    name, master = statement[1], statement[2]
    if master.startswith("RM_IHPSG13"):
        placement = None
        for index, word in enumerate(statement):
            if word in ("PLACED", "FIXED", "FIRM") and statement[index + 1] == "(":
                placement = statement[index + 2:index + 6]
        if not placement or placement[2] != ")":
            fail(f"{arguments.def_file}:{line_number}: macro {name} has no placement")
        if master not in sizes:
            fail(f"{arguments.def_file}:{line_number}: no LEF gives the size of {master} ({name})")
        width, height = sizes[master]
        orientation = placement[3]
        if orientation not in ("N", "S", "FN", "FS", "W", "E", "FW", "FE"):
            fail(f"{arguments.def_file}:{line_number}: macro {name} has unknown orientation {orientation}")
        if orientation in ("W", "E", "FW", "FE"):
            width, height = height, width
        macros.append((name, float(placement[0]), float(placement[1]), width, height))
    statement = []
if units is None or die is None:
    fail(f"{arguments.def_file}: no UNITS DISTANCE MICRONS or DIEAREA")
if in_components:
    fail(f"{arguments.def_file}: COMPONENTS section has no end")
die = tuple(value / units for value in die)
macros = [(name, x / units, y / units, width, height) for name, x, y, width, height in macros]
print(f"congestion_map: die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, {len(macros)} macros")

# Size the image on the die
die_width = die[2] - die[0]
die_height = die[3] - die[1]
image_width = arguments.width
scale = image_width / die_width
image_height = max(1, round(die_height * scale))
pixels = bytearray(image_width * image_height)
palette = [black, outline, macro_fill] + hot_colours


def pixel_span(x0, y0, x1, y1):
    column0 = max(0, min(image_width - 1, int((x0 - die[0]) * scale)))
    column1 = max(column0 + 1, min(image_width, math.ceil((x1 - die[0]) * scale)))
    row0 = max(0, min(image_height - 1, int((die[3] - y1) * scale)))
    row1 = max(row0 + 1, min(image_height, math.ceil((die[3] - y0) * scale)))
    return column0, column1, row0, row1


# Draw the macros
for name, x, y, width, height in macros:
    column0, column1, row0, row1 = pixel_span(x, y, x + width, y + height)
    for row in range(row0, row1):
        pixels[row * image_width + column0:row * image_width + column1] = b"\x02" * (column1 - column0)

# Draw the die outline
for column in range(image_width):
    pixels[column] = 1
    pixels[(image_height - 1) * image_width + column] = 1
for row in range(image_height):
    pixels[row * image_width] = 1
    pixels[row * image_width + image_width - 1] = 1

# Draw the gcells, keeping the largest overflow in each pixel
worst_in_pixel = {}
for box, overflow in gcells.items():
    column0, column1, row0, row1 = pixel_span(*box)
    for row in range(row0, row1):
        for column in range(column0, column1):
            index = row * image_width + column
            worst_in_pixel[index] = max(worst_in_pixel.get(index, 0), overflow)
for index, overflow in worst_in_pixel.items():
    pixels[index] = 2 + min(overflow, len(hot_colours))

# Find the worst square
# Any square can slide up and right until a gcell corner lies on its lower and left edges without
# losing a gcell, so only gcell corners need to be tried.
worst_sum = 0
worst_corner = None
corners_x = sorted({box[0] for box in gcells})
corners_y = sorted({box[1] for box in gcells})
for x in corners_x:
    strip = sorted((box[1], overflow) for box, overflow in gcells.items() if x <= box[0] < x + window)
    start = 0
    running = 0
    end = 0
    for y in corners_y:
        while end < len(strip) and strip[end][0] < y + window:
            running += strip[end][1]
            end += 1
        while start < end and strip[start][0] < y:
            running -= strip[start][1]
            start += 1
        if running > worst_sum:
            worst_sum = running
            worst_corner = (x, y)

def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


# Write the PNG
rows = b"".join(b"\x00" + bytes(pixels[row * image_width:(row + 1) * image_width]) for row in range(image_height))
png = b"\x89PNG\r\n\x1a\n"
png += chunk(b"IHDR", struct.pack(">IIBBBBB", image_width, image_height, 8, 3, 0, 0, 0))
png += chunk(b"PLTE", b"".join(bytes(colour) for colour in palette))
if arguments.title:
    png += chunk(b"tEXt", b"Title\x00" + arguments.title.encode("latin-1", "replace"))
png += chunk(b"IDAT", zlib.compress(rows, 9))
png += chunk(b"IEND", b"")
try:
    with open(arguments.output, "wb") as handle:
        handle.write(png)
except OSError as error:
    fail(f"cannot write {arguments.output}: {error.strerror}")
print(f"congestion_map: wrote {arguments.output} ({image_width} x {image_height} pixels, {len(png)} bytes)")

# Print the summary
if arguments.title:
    print(f"congestion_map: {arguments.title}")
if worst_corner:
    worst = f"worst {window:.0f} um square at ({worst_corner[0]:.1f}, {worst_corner[1]:.1f}) with overflow {worst_sum}"
else:
    worst = f"no congested {window:.0f} um square"
print(f"congestion_map: total overflow {total_overflow} in {len(gcells)} congested gcells, {worst}")
