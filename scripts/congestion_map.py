# ============================================================================
# congestion_map.py  Global-route congestion of the top's centre channel
# ============================================================================

import os
import struct
import sys
import zlib

import numpy
from openroad import Design, Tech


def fail(what):
    print(f"congestion_map: FAIL {what}")
    sys.exit(1)


# ============================================================================
# Database with the flow's own global route
# ============================================================================

names = ["CONGESTION_ODB", "CONGESTION_PNG", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"]
missing = [name for name in names if not os.environ.get(name)]
if missing:
    fail(f"{' '.join(missing)} not set")
database = os.environ["CONGESTION_ODB"]
if not os.path.isfile(database):
    fail(f"{database} cannot be read")

# The global router keeps each gcell's capacity and usage in the database,
# so the map is the flow's own global route, with its settings.
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
if block.getName() != "manacor_rfc":
    fail(f"{database} holds {block.getName()}, not manacor_rfc")

# ============================================================================
# Centre channel between the two rows of slices
# ============================================================================

slices = sorted((inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == "rfc_slice"),
                key=lambda box: box.yMin())
if len(slices) != 8:
    fail(f"{len(slices)} rfc_slice instances, 8 expected")
south, north = slices[:4], slices[4:]
channel = (min(box.xMin() for box in slices), max(box.yMax() for box in south),
           max(box.xMax() for box in slices), min(box.yMin() for box in north))
if channel[3] <= channel[1]:
    fail("the slice rows overlap, no centre channel")
dbu = block.getDbUnitsPerMicron()
print(f"congestion_map channel: x {channel[0] / dbu:.2f} to {channel[2] / dbu:.2f} um, "
      f"y {channel[1] / dbu:.2f} to {channel[3] / dbu:.2f} um ({(channel[3] - channel[1]) / dbu:.2f} um wide)")

# ============================================================================
# Usage of each gcell and layer
# ============================================================================

grid = block.getGCellGrid()
if grid is None or not grid.getGridX():
    fail(f"{database} holds no global route")
edges_x = list(grid.getGridX()) + [block.getDieArea().xMax()]
edges_y = list(grid.getGridY()) + [block.getDieArea().yMax()]
centres_x = [(edges_x[i] + edges_x[i + 1]) / 2 for i in range(len(edges_x) - 1)]
centres_y = [(edges_y[j] + edges_y[j + 1]) / 2 for j in range(len(edges_y) - 1)]

# Map window: the channel and 4 um of slice on either side
margin = 4 * dbu
columns = [i for i, x in enumerate(centres_x) if channel[0] <= x <= channel[2]]
rows = [j for j, y in enumerate(centres_y) if channel[1] - margin <= y <= channel[3] + margin]
inside = [k for k, j in enumerate(rows) if channel[1] <= centres_y[j] <= channel[3]]
if not columns or not inside:
    fail("no gcell lies in the channel")

technology = tech.getDB().getTech()
levels = [technology.findLayer(os.environ[name]).getRoutingLevel() for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER")]
layers = [layer for layer in technology.getLayers() if levels[0] <= layer.getRoutingLevel() <= levels[1]]
usage = numpy.zeros((len(rows), len(columns)))
total_overflow = 0
used_any = False
for layer in layers:
    capacity = numpy.array([[grid.getCapacity(layer, i, j) for i in columns] for j in rows])
    used = numpy.array([[grid.getUsage(layer, i, j) for i in columns] for j in rows])
    share = numpy.where(capacity > 0, used / numpy.maximum(capacity, 1), numpy.where(used > 0, 9.99, 0.0))
    usage = numpy.maximum(usage, share)
    used_any = used_any or bool(used.any())
    in_channel = share[inside]
    overflow = int(numpy.maximum(used - capacity, 0)[inside].sum())
    total_overflow += overflow
    worst = numpy.unravel_index(numpy.argmax(in_channel), in_channel.shape)
    at_x = centres_x[columns[worst[1]]] / dbu
    print(f"congestion_map {layer.getName()}: worst usage {100 * in_channel.max():.0f}% at x {at_x:.1f} um, "
          f"mean {100 * in_channel.mean():.0f}%, overflow {overflow} tracks")
if not used_any:
    fail(f"{database} holds no global route usage")
print(f"congestion_map channel overflow: {total_overflow} tracks")

# ============================================================================
# Picture
# ============================================================================

# Worst layer of each gcell: blue empty, green half, yellow 80%, red full,
# white over capacity. The slices' edges, whose lower layers are blocked,
# are dimmed, and the map is stretched upright to show the channel's rows.
ramp = [(0.0, (20, 30, 120)), (0.5, (40, 170, 60)), (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]


def colour(value):
    if value > 1.0:
        return (255, 255, 255)
    for (low, low_rgb), (high, high_rgb) in zip(ramp, ramp[1:]):
        if value <= high:
            weight = (value - low) / (high - low)
            return tuple(int(a + weight * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return ramp[-1][1]


scale_x = max(1, 900 // len(columns))
scale_y = 3 * scale_x
pixels = []
for k in reversed(range(len(rows))):
    line = [colour(value) for value in usage[k]]
    if k not in inside:
        line = [tuple(level // 3 for level in rgb) for rgb in line]
    row = b"".join(bytes(rgb) * scale_x for rgb in line)
    pixels += [row] * scale_y
width, height = len(columns) * scale_x, len(rows) * scale_y


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


note = f"Comment\0Generated by scripts/congestion_map.py from {database}".encode()
image = (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
         + chunk(b"tEXt", note) + chunk(b"IDAT", zlib.compress(b"".join(b"\0" + row for row in pixels), 9))
         + chunk(b"IEND", b""))
with open(os.environ["CONGESTION_PNG"], "wb") as stream:
    stream.write(image)
print(f"congestion_map picture: {os.environ['CONGESTION_PNG']}, {width} x {height} pixels")

if total_overflow:
    fail(f"{total_overflow} tracks of overflow in the centre channel")
print("congestion_map: PASS")
