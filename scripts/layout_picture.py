# ============================================================================
# layout_picture.py  Small PNG of a placed or routed database
# ============================================================================

import argparse
import fnmatch
import struct
import zlib

import odb

# Unit colours
UNIT_COLOURS = [
    ("u_trellis",      (220,  60,  60)),
    ("u_reencode",     ( 60, 160, 220)),
    ("u_packer",       ( 60, 200, 200)),
    ("u_ingest",       (240, 170,  40)),
    ("u_fetch",        (160, 110, 220)),
    ("u_traceback",    (110, 200,  90)),
    ("u_survivor",     ( 40, 140,  60)),
    ("u_row_buffer",   (200, 120,  60)),
    ("u_output",       (240, 220,  80)),
    ("u_slot_list",    (150, 150, 150)),
    ("u_pass_control", (150, 150, 150)),
    ("u_distributor",  (240, 170,  40)),
    ("u_merger",       ( 60, 160, 220)),
    ("u_channel",      (220,  60,  60)),
    ("u_axi",          (160, 110, 220)),
    ("u_tap",          (110, 200,  90)),
    ("u_bist",         (240, 220,  80)),
]
MACRO_COLOUR    = ( 90,  90, 110)
PHYSICAL_COLOUR = ( 55,  55,  55)
OTHER_COLOUR    = (200, 200, 200)
BACKGROUND      = ( 20,  20,  30)
OUTLINE         = (255, 255, 255)
HIGHLIGHT       = (255,  40, 255)


def colour_of(instance):
    master = instance.getMaster()
    if master.isBlock():
        return MACRO_COLOUR
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "CORE_ANTENNACELL") or master.isFiller():
        return PHYSICAL_COLOUR
    name = instance.getName()
    for prefix, colour in UNIT_COLOURS:
        if prefix in name:
            return colour
    return OTHER_COLOUR


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(usage="openroad -python scripts/layout_picture.py DATABASE PICTURE WIDTH")
    parser.add_argument("database")
    parser.add_argument("picture")
    parser.add_argument("width", type=int)
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="part of the die to draw, in um")
    parser.add_argument("--highlight", action="append", default=[],
                        help="instance name pattern drawn in magenta")
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()
    die = block.getDieArea()
    if arguments.window:
        units = block.getDbUnitsPerMicron()
        x0, y0, x1, y1 = (int(value * units) for value in arguments.window)
        die = odb.Rect(x0, y0, x1, y1)
    width = arguments.width
    scale = width / die.dx()
    height = max(1, int(die.dy() * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour):
        left = int((box.xMin() - die.xMin()) * scale)
        right = max(left + 1, int((box.xMax() - die.xMin()) * scale))
        top = height - int((box.yMax() - die.yMin()) * scale)
        bottom = max(top + 1, height - int((box.yMin() - die.yMin()) * scale))
        for y in range(max(0, top), min(height, bottom)):
            start = (y * width + max(0, left)) * 3
            span = min(width, right) - max(0, left)
            if span > 0:
                pixels[start:start + span * 3] = bytes(colour) * span

    def highlighted(instance):
        return any(fnmatch.fnmatchcase(instance.getName(), pattern) for pattern in arguments.highlight)

    # Standard cells first, macros on top, highlighted cells last
    instances = [instance for instance in block.getInsts() if instance.isPlaced()]
    order = lambda item: (highlighted(item), item.getMaster().isBlock())
    marked = 0
    for instance in sorted(instances, key=order):
        if highlighted(instance):
            marked += 1
            fill(instance.getBBox(), HIGHLIGHT)
        else:
            fill(instance.getBBox(), colour_of(instance))

    # Outline
    for x in range(width):
        pixels[x * 3:x * 3 + 3] = bytes(OUTLINE)
        pixels[((height - 1) * width + x) * 3:((height - 1) * width + x) * 3 + 3] = bytes(OUTLINE)
    for y in range(height):
        pixels[(y * width) * 3:(y * width) * 3 + 3] = bytes(OUTLINE)
        pixels[(y * width + width - 1) * 3:(y * width + width - 1) * 3 + 3] = bytes(OUTLINE)

    write_png(arguments.picture, width, height, pixels)
    print(f"wrote {arguments.picture} ({width} x {height}, {len(instances)} instances, {marked} highlighted)")


if __name__ == "__main__":
    main()
