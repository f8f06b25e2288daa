# ============================================================================
# overflow_map.py  Map of the top's global-route overflow report
# ============================================================================
import re
import struct
import sys
import zlib

import numpy
from openroad import Design, Tech


def fail(what):
    print(f"overflow_map: FAIL {what}")
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: overflow_map.py CONGESTION_REPORT DATABASE PNG")
report, database, png = sys.argv[1:]

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
slices = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
if not slices:
    fail(f"no hardened block placed in {database}")

# ============================================================================
# Overflowed gcells
# ============================================================================

# Each entry of the global router's report gives a gcell's box and its
# overflow; the map adds the overflow of both directions per 2 um tile.
box_pattern = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
overflow_pattern = re.compile(r"overflow:(\d+)")
die_width = die.xMax() / micron
die_height = die.yMax() / micron
tile = 2.0
columns = int(die_width / tile) + 1
rows = int(die_height / tile) + 1
overflow = numpy.zeros((rows, columns))
entries = 0
try:
    handle = open(report)
except OSError as error:
    fail(f"{report} cannot be read: {error}")
with handle:
    amount = None
    for line in handle:
        found = overflow_pattern.search(line)
        if found:
            amount = int(found.group(1))
            continue
        found = box_pattern.search(line)
        if found:
            if amount is None:
                fail(f"box without overflow in {report}: {line.strip()}")
            x0, y0, x1, y1 = (float(value) for value in found.groups())
            overflow[int((y0 + y1) / 2 / tile), int((x0 + x1) / 2 / tile)] += amount
            entries += 1
            amount = None

# ============================================================================
# Picture
# ============================================================================

# Slices as grey outlines, overflow from yellow to red, north up
scale = 3
image = numpy.full((rows * scale, columns * scale, 3), 32, dtype=numpy.uint8)
for box in slices:
    c0, c1 = int(box.xMin() / micron / tile * scale), int(box.xMax() / micron / tile * scale)
    r0, r1 = int(box.yMin() / micron / tile * scale), int(box.yMax() / micron / tile * scale)
    image[r0:r1, c0:c1] = 70
peak = max(overflow.max(), 1)
for row, column in zip(*numpy.nonzero(overflow)):
    share = overflow[row, column] / peak
    image[row * scale:(row + 1) * scale, column * scale:(column + 1) * scale] = (255, int(230 * (1 - share)), 0)
image = image[::-1]

def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

height, width = image.shape[:2]
pixels = b"".join(b"\0" + image[row].tobytes() for row in range(height))
with open(png, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                 + chunk(b"IDAT", zlib.compress(pixels, 9)) + chunk(b"IEND", b""))

south_row_top = min(box.yMax() for box in slices if box.yMin() == min(other.yMin() for other in slices)) / micron
north_row_bottom = max(box.yMin() for box in slices) / micron
channel = overflow[int(south_row_top / tile):int(north_row_bottom / tile) + 1].sum()
print(f"overflow_map: {entries} overflowed gcells, total overflow {int(overflow.sum())}, "
      f"{int(channel)} in the centre channel's rows, peak {int(peak)} in a 2 um tile")
print(f"overflow_map: wrote {png} ({width} x {height})")
