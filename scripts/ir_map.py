# ============================================================================
# ir_map.py  Picture of the top's static drop on both rails
# ============================================================================

# Run by openroad -python after make ir-drop-top. Reads the top's layout and
# the voltages at every supply pin that the IR check's solver wrote for one
# workload, and draws each rail's drop over the die: VDD on the left, VSS on
# the right. Blue is no drop and red the worse rail's worst, or the scale
# given; the slices' outlines are grey, each bump's feed points and the
# outline of its 16 um pad are white, and the worst pin of each rail is
# marked by a white cross. The
# solver gives each slice one supply pin at the top, drawn as a 10 um square
# in its colour; a place with no supply pin is dark grey.

import csv
import os
import re
import struct
import sys
import zlib

import numpy
from openroad import Design, Tech


def fail(what):
    print(f"ir_map: FAIL {what}")
    sys.exit(1)


names = ["IR_MAP_ODB", "IR_MAP_WORK", "IR_MAP_WORKLOAD", "IR_MAP_SOURCES", "IR_MAP_PNG"]
missing = [name for name in names if not os.environ.get(name)]
if missing:
    fail(f"{' '.join(missing)} not set")
workload = os.environ["IR_MAP_WORKLOAD"]
supply = {"VDD": 0.70, "VSS": 0.0}

tech = Tech()
design = Design(tech)
if not os.path.isfile(os.environ["IR_MAP_ODB"]):
    fail(f"{os.environ['IR_MAP_ODB']} cannot be read")
design.readDb(os.environ["IR_MAP_ODB"])
block = design.getBlock()
if block.getName() != "manacor_rfc":
    fail(f"{os.environ['IR_MAP_ODB']} holds {block.getName()}, not manacor_rfc")
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_width, die_height = die.dx() / dbu, die.dy() / dbu
slices = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == "rfc_slice"]
if len(slices) != 8:
    fail(f"{len(slices)} rfc_slice instances, 8 expected")

# Feed points of each rail, from the sign-off file's [power] sources
points = {"VDD": [], "VSS": []}
net = None
with open(os.environ["IR_MAP_SOURCES"]) as stream:
    for line in stream:
        found = re.match(r"\s*sources\.(\w+)\s*=", line)
        if found:
            net = found.group(1)
            continue
        found = re.match(r'\s*\["M9",\s*([-\d.]+),\s*([-\d.]+)\]', line)
        if found and net in points:
            points[net].append((float(found.group(1)), float(found.group(2))))
for net_name, feeds in points.items():
    if not feeds:
        fail(f"{os.environ['IR_MAP_SOURCES']} lists no feed point of {net_name}")

# Drop at each supply pin, the worst in each 2 um bin
step = 2.0
bins_x, bins_y = int(die_width / step) + 1, int(die_height / step) + 1
drops = {}
worst = {}
for net_name in ("VDD", "VSS"):
    path = os.path.join(os.environ["IR_MAP_WORK"], f"manacor_rfc.{workload}.{net_name}.csv")
    if not os.path.isfile(path):
        fail(f"{path} cannot be read: run make ir-drop-top first")
    grid = numpy.full((bins_y, bins_x), numpy.nan)
    macros = []
    worst[net_name] = (-1.0, 0.0, 0.0, "")
    with open(path) as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header is None or header[-1] != "Voltage":
            fail(f"{path} has no voltage column")
        for row in rows:
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                fail(f"line not understood in {path}: {row}")
            drop = abs(volts - supply[net_name])
            i, j = min(int(x / step), bins_x - 1), min(int(y / step), bins_y - 1)
            grid[j, i] = drop if numpy.isnan(grid[j, i]) else max(grid[j, i], drop)
            if row[0].startswith("u_slice_"):
                macros.append((x, y, drop))
            if drop > worst[net_name][0]:
                worst[net_name] = (drop, x, y, row[0])
    if worst[net_name][0] < 0:
        fail(f"{path} holds no voltage")
    for x, y, drop in macros:
        i0, i1 = max(0, int((x - 5.0) / step)), min(bins_x, int((x + 5.0) / step) + 1)
        j0, j1 = max(0, int((y - 5.0) / step)), min(bins_y, int((y + 5.0) / step) + 1)
        grid[j0:j1, i0:i1] = drop
    drops[net_name] = grid
# The colour scale: IR_MAP_SCALE_MV, so that two pictures compare, or the
# worse rail's worst drop
scale = max(worst[net_name][0] for net_name in drops)
if os.environ.get("IR_MAP_SCALE_MV"):
    scale = float(os.environ["IR_MAP_SCALE_MV"]) * 1e-3
    if scale < max(worst[net_name][0] for net_name in drops):
        fail(f"IR_MAP_SCALE_MV {os.environ['IR_MAP_SCALE_MV']} lies below the worst drop")
for net_name, (drop, x, y, name) in worst.items():
    print(f"ir_map {workload} {net_name}: worst {1e3 * drop:.2f} mV at {name} ({x:.1f}, {y:.1f}) um, "
          f"{len(points[net_name])} feed points")
print(f"ir_map colour scale: 0 to {1e3 * scale:.2f} mV")

# ============================================================================
# Picture
# ============================================================================

ramp = [(0.0, (20, 30, 120)), (0.4, (40, 170, 60)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]


def colour(value):
    for (low, low_rgb), (high, high_rgb) in zip(ramp, ramp[1:]):
        if value <= high:
            weight = (value - low) / (high - low)
            return [int(a + weight * (b - a)) for a, b in zip(low_rgb, high_rgb)]
    return list(ramp[-1][1])


pixel = 1.6
width, height = int(die_width * pixel) + 1, int(die_height * pixel) + 1
gap = 12
image = numpy.full((height, 2 * width + gap, 3), 255, dtype=numpy.uint8)


def box(panel, x0, y0, x1, y1, rgb):
    left = panel * (width + gap)
    c0, c1 = max(0, int(x0 * pixel)), min(width - 1, int(x1 * pixel))
    r0, r1 = max(0, int(y0 * pixel)), min(height - 1, int(y1 * pixel))
    for column in (c0, c1):
        image[height - 1 - r1:height - r0, left + column] = rgb
    for row in (r0, r1):
        image[height - 1 - row, left + c0:left + c1 + 1] = rgb


for panel, net_name in enumerate(("VDD", "VSS")):
    left = panel * (width + gap)
    table = numpy.array([colour(value) for value in numpy.linspace(0.0, 1.0, 256)] + [[60, 60, 60]], dtype=numpy.uint8)
    grid = drops[net_name]
    for row in range(height):
        j = min(int((height - 1 - row) / pixel / step), bins_y - 1)
        columns = numpy.minimum((numpy.arange(width) / pixel / step).astype(int), bins_x - 1)
        values = grid[j, columns]
        levels = numpy.where(numpy.isnan(values), 256, numpy.clip(numpy.nan_to_num(values) / scale * 255, 0, 255)).astype(int)
        image[row, left:left + width] = table[levels]
    for outline in slices:
        box(panel, outline.xMin() / dbu, outline.yMin() / dbu, outline.xMax() / dbu, outline.yMax() / dbu, (150, 150, 150))
    feeds = sorted(points[net_name], key=lambda point: (point[1], point[0]))
    pads = []
    for x, y in feeds:
        box(panel, x - 0.6, y - 0.6, x + 0.6, y + 0.6, (255, 255, 255))
        if pads and pads[-1][1] == y and x - pads[-1][2] <= 16.0:
            pads[-1][2] = x
        else:
            pads.append([x, y, x])
    for x0, y, x1 in pads:
        centre = (x0 + x1) / 2
        box(panel, centre - 8.0, y - 8.0, centre + 8.0, y + 8.0, (255, 255, 255))
    _, x, y, _ = worst[net_name]
    for offset in range(-6, 7):
        for dx, dy in ((offset, 0), (0, offset)):
            column, row = int(x * pixel) + dx, int(y * pixel) + dy
            if 0 <= column < width and 0 <= row < height:
                image[height - 1 - row, left + column] = (255, 255, 255)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


note = f"Comment\0Generated by scripts/ir_map.py from {os.environ['IR_MAP_ODB']}, workload {workload}".encode()
rows = b"".join(b"\0" + image[row].tobytes() for row in range(image.shape[0]))
png = (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0))
       + chunk(b"tEXt", note) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))
with open(os.environ["IR_MAP_PNG"], "wb") as stream:
    stream.write(png)
print(f"ir_map picture: {os.environ['IR_MAP_PNG']}, {image.shape[1]} x {image.shape[0]} pixels")
print("ir_map: PASS")
