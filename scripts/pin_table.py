# ============================================================================
# pin_table.py  Pin order and scan chains of slice and top
# ============================================================================

# Run with openroad -python; the inputs come from the environment, since the
# interpreter takes no script arguments of its own.

import collections
import os
import pathlib
import re
import statistics
import subprocess
import sys
import textwrap

import odb

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUS = re.compile(r"^(.*)\[(\d+)\]$")
EDGE_AXIS = {"north": "x", "south": "x", "west": "y", "east": "y"}
EDGE_FIRST = {"north": "west end", "south": "west end", "west": "south end", "east": "south end"}
EDGES = ["west", "north", "east", "south"]


def fail(message):
    print(f"pin_table: FAIL {message}")
    sys.exit(1)


def setting(name):
    value = os.environ.get(name, "").strip()
    if not value:
        fail(f"{name} is not set")
    return value


def load(path):
    if not pathlib.Path(path).is_file():
        fail(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    return database, block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


# ============================================================================
# Pins
# ============================================================================

def pins(block):
    die = block.getDieArea()
    found = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if len(boxes) != 1:
            fail(f"{block.getName()}/{bterm.getName()} has {len(boxes)} pin shapes")
        box = boxes[0]
        if box.yMax() == die.yMax():
            edge = "north"
        elif box.yMin() == die.yMin():
            edge = "south"
        elif box.xMin() == die.xMin():
            edge = "west"
        elif box.xMax() == die.xMax():
            edge = "east"
        else:
            fail(f"{block.getName()}/{bterm.getName()} is on no edge")
        found.append({
            "name": bterm.getName(),
            "direction": bterm.getIoType().lower(),
            "edge": edge,
            "layer": box.getTechLayer().getName(),
            "x": microns(block, (box.xMin() + box.xMax()) / 2),
            "y": microns(block, (box.yMin() + box.yMax()) / 2),
        })
    if not found:
        fail(f"{block.getName()} has no signal pins")

    # Order along each edge, west to east or south to north
    for edge in EDGES:
        on_edge = sorted((pin for pin in found if pin["edge"] == edge), key=lambda pin: pin[EDGE_AXIS[edge]])
        for order, pin in enumerate(on_edge):
            pin["order"] = order
    return found


def bus_key(name):
    match = BUS.match(name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def buses(found):
    grouped = collections.defaultdict(list)
    for pin in found:
        bus, bit = bus_key(pin["name"])
        if bit >= 0:
            grouped[bus].append((bit, pin))
    rows = []
    for bus, bits in sorted(grouped.items()):
        edges = {pin["edge"] for _, pin in bits}
        if len(edges) != 1:
            rows.append((bus, "/".join(sorted(edges)), len(bits), "split over edges", "", "", ""))
            continue
        edge = edges.pop()
        axis = EDGE_AXIS[edge]
        along = sorted(bits, key=lambda entry: entry[1][axis])
        indices = [bit for bit, _ in along]
        if indices == sorted(indices):
            order = f"ascending from the {EDGE_FIRST[edge]}"
        elif indices == sorted(indices, reverse=True):
            order = f"descending from the {EDGE_FIRST[edge]}"
        else:
            order = "not monotonic"
        orders = [pin["order"] for _, pin in along]
        between = (orders[-1] - orders[0] + 1) - len(orders)
        steps = [b[1][axis] - a[1][axis] for a, b in zip(along, along[1:])]
        pitch = f"{statistics.median(steps):.3f}" if steps else ""
        span = f"{along[0][1][axis]:.3f} to {along[-1][1][axis]:.3f}"
        rows.append((bus, edge, len(bits), f"{bus}[{indices[0]}] first, {order}", span, pitch, str(between)))
    return rows


# ============================================================================
# Scan chains
# ============================================================================

def inverting(master):
    return master.startswith("INV") or master.startswith("SDF")


def successors(net, depth=0):
    """Scan successors of a net: a flop's SI, a lockup latch's D, a slice's scan_in, a scan_out port."""
    found = []
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            found.append(("port", bterm, 0))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if master.startswith("SDF"):
            if pin == "SI":
                found.append(("flop", inst, 0))
            continue
        if master.startswith("DLL") or master.startswith("DHL"):
            if pin == "D":
                found.append(("latch", inst, 0))
            continue
        if master == "rfc_slice":
            if pin.startswith("scan_in"):
                found.append(("slice", iterm, 0))
            continue
        inputs = [other for other in inst.getITerms() if other.isInputSignal()]
        outputs = [other for other in inst.getITerms() if other.isOutputSignal() and other.getNet()]
        if len(inputs) == 1 and len(outputs) == 1 and depth < 32:
            flip = 1 if inverting(master) else 0
            found += [(kind, thing, flips + flip) for kind, thing, flips in successors(outputs[0].getNet(), depth + 1)]
    return found


def trace(block, chain, slice_chains=None):
    """Flops before the slice, in it and after it, lockups, inversions and the slice and chain passed."""
    start = block.findBTerm(f"scan_in[{chain}]")
    if start is None or start.getNet() is None:
        fail(f"{block.getName()} has no connected scan_in[{chain}]")
    net = start.getNet()
    record = {"before": 0, "slice_flops": 0, "after": 0, "lockups": 0, "inversions": 0, "slice": "", "slice_chain": ""}
    part = "before"
    for _ in range(100000):
        found = successors(net)
        if len(found) != 1:
            fail(f"{block.getName()} chain {chain} has {len(found)} successors after {record[part]} flops")
        kind, thing, flips = found[0]
        record["inversions"] += flips
        if kind == "port":
            if thing.getName() != f"scan_out[{chain}]":
                fail(f"{block.getName()} chain {chain} ends at {thing.getName()}")
            return record
        if kind == "flop":
            record[part] += 1
            record["inversions"] += 1
            net = thing.findITerm("QN").getNet()
        elif kind == "latch":
            record["lockups"] += 1
            net = thing.findITerm("Q").getNet()
        else:
            if slice_chains is None or part != "before":
                fail(f"{block.getName()} chain {chain} enters a slice twice")
            inner = int(bus_key(thing.getMTerm().getName())[1])
            flops, inversions = slice_chains[inner]
            record.update(slice=thing.getInst().getName(), slice_chain=inner, slice_flops=flops)
            record["inversions"] += inversions
            part = "after"
            net = thing.getInst().findITerm(f"scan_out[{inner}]").getNet()
        if net is None:
            fail(f"{block.getName()} chain {chain} stops at an unconnected output")
    fail(f"{block.getName()} chain {chain} does not end")


def chain_count(block):
    count = 0
    while block.findBTerm(f"scan_in[{count}]") is not None:
        count += 1
    if count == 0:
        fail(f"{block.getName()} has no scan_in ports")
    return count


# ============================================================================
# Document
# ============================================================================

def table(header, rows):
    cells = [[str(value) for value in row] for row in [header, *rows]]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(value.ljust(width) for value, width in zip(cells[0], widths)).rstrip(), rule]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in cells[1:]]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def paragraph(text):
    return "\n" + textwrap.fill(" ".join(text.split()), 79) + "\n\n"


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def pin_rows(found):
    ordered = sorted(found, key=lambda pin: (EDGES.index(pin["edge"]), pin["order"]))
    return [(pin["name"], pin["direction"], pin["edge"], pin["order"], pin["layer"], f"{pin['x']:.3f}", f"{pin['y']:.3f}")
            for pin in ordered]


def edge_rows(found):
    rows = []
    for edge in EDGES:
        on_edge = [pin for pin in found if pin["edge"] == edge]
        if not on_edge:
            continue
        axis = EDGE_AXIS[edge]
        layers = ", ".join(sorted({pin["layer"] for pin in on_edge}))
        span = f"{min(pin[axis] for pin in on_edge):.3f} to {max(pin[axis] for pin in on_edge):.3f}"
        rows.append((edge, len(on_edge), layers, axis, span))
    return rows


def placed_slices(block):
    rows = []
    for inst in block.getInsts():
        if inst.getMaster().getName() != "rfc_slice":
            continue
        x, y = inst.getLocation()
        rows.append((inst.getName(), f"{microns(block, x):.3f}", f"{microns(block, y):.3f}", inst.getOrient()))
    if not rows:
        fail("the top holds no rfc_slice")
    return sorted(rows, key=lambda row: int(row[0].rsplit("_", 1)[1]))


def git(*arguments):
    try:
        return subprocess.run(["git", *arguments], cwd=ROOT, stdout=subprocess.PIPE, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"git {' '.join(arguments)}: {error}")


def main():
    top_path = setting("PIN_TOP_ODB")
    slice_path = setting("PIN_SLICE_ODB")
    top_run = setting("PIN_TOP_RUN")
    slice_run = setting("PIN_SLICE_RUN")
    output = pathlib.Path(setting("PIN_OUT"))

    _, slice_block = load(slice_path)
    _, top_block = load(top_path)
    if slice_block.getName() != "rfc_slice" or top_block.getName() != "manacor_rfc":
        fail(f"databases hold {slice_block.getName()} and {top_block.getName()}")

    slice_pins = pins(slice_block)
    top_pins = pins(top_block)

    # Chains
    slice_records = [trace(slice_block, chain) for chain in range(chain_count(slice_block))]
    slice_chains = {chain: (record["before"], record["inversions"]) for chain, record in enumerate(slice_records)}
    top_records = [trace(top_block, chain, slice_chains) for chain in range(chain_count(top_block))]
    for chain, record in enumerate(top_records):
        if not record["slice"]:
            fail(f"manacor_rfc chain {chain} passes no slice")

    commit = git("rev-parse", "--short=12", "HEAD")
    state = "dirty" if git("status", "--porcelain", "--untracked-files=no") else "clean"
    die = top_block.getDieArea()
    slice_die = slice_block.getDieArea()

    text = []
    text.append(".. " + "=" * 76 + "\n")
    text.append(".. pins.rst  Pin order and scan chains, generated\n")
    text.append(".. " + "=" * 76 + "\n\n")
    text.append(heading("Manacor-RFC pins and scan chains", "="))
    text.append(paragraph(
        f"This file is generated by scripts/pin_table.py (make pin-table) from the final databases of run "
        f"{top_run} (manacor_rfc) and run {slice_run} (rfc_slice), at commit {commit} ({state} tree), and is "
        f"written again, not edited, when a run moves a pin or a chain. Coordinates are pin centres in um from "
        f"the block's lower left corner, unrotated. Order counts from 0 along each edge, west to east on the "
        f"north and south edges and south to north on the west and east edges. Supply pins are the M9 straps "
        f"of the abstract and are not listed."))

    # Top
    text.append(heading("1. Top edges", "="))
    text.append(paragraph(
        f"The top is {microns(top_block, die.dx()):.3f} x {microns(top_block, die.dy()):.3f} um. Its signal "
        f"pins stand on the edges given in the following table."))
    text.append(table(["Edge", "Pins", "Layers", "Axis", "Span (um)"], edge_rows(top_pins)))
    text.append("\n")
    text.append(heading("2. Top buses", "="))
    text.append(paragraph(
        "The bit order of every bus of the top, as the neighbour on its edge meets it, is given in the "
        "following table. Other pins that stand between the first and the last bit are counted in the last "
        "column."))
    text.append(table(["Bus", "Edge", "Bits", "Order", "Span (um)", "Pitch (um)", "Others between"],
                      buses(top_pins)))
    text.append("\n")
    text.append(heading("3. Top pins", "="))
    text.append(paragraph("Every signal pin of the top is listed in the following table, edge by edge."))
    text.append(table(["Pin", "Direction", "Edge", "Order", "Layer", "x (um)", "y (um)"], pin_rows(top_pins)))
    text.append("\n")

    # Slice
    text.append(heading("4. Slice edges", "="))
    text.append(paragraph(
        f"The slice is {microns(slice_block, slice_die.dx()):.3f} x {microns(slice_block, slice_die.dy()):.3f} "
        f"um, and its signal pins stand on the edges given in the following table, in the slice's own frame. "
        f"The top row of slices is mirrored about the x axis, so there the north edge faces south."))
    text.append(table(["Edge", "Pins", "Layers", "Axis", "Span (um)"], edge_rows(slice_pins)))
    text.append("\n")
    text.append(heading("5. Slice buses", "="))
    text.append(paragraph("The bit order of every bus of the slice is given in the following table."))
    text.append(table(["Bus", "Edge", "Bits", "Order", "Span (um)", "Pitch (um)", "Others between"],
                      buses(slice_pins)))
    text.append("\n")
    text.append(heading("6. Slice pins", "="))
    text.append(paragraph("Every signal pin of the slice is listed in the following table."))
    text.append(table(["Pin", "Direction", "Edge", "Order", "Layer", "x (um)", "y (um)"], pin_rows(slice_pins)))
    text.append("\n")

    # Placed slices
    text.append(heading("7. Slices in the top", "="))
    text.append(paragraph(
        "The eight slices stand in the top as given in the following table. The origin is the lower left "
        "corner of the placed slice."))
    text.append(table(["Instance", "x (um)", "y (um)", "Orientation"], placed_slices(top_block)))
    text.append("\n")

    # Chains
    slice_lengths = [record["before"] for record in slice_records]
    text.append(heading("8. Slice scan chains", "="))
    text.append(paragraph(
        f"The slice has {len(slice_records)} chains of {min(slice_lengths)} to {max(slice_lengths)} "
        f"flip-flops, traced in its final database from scan_in to scan_out, as given in the following table. "
        f"A chain inverts when its flip-flops (QN outputs only) and inverters add up to an odd count."))
    text.append(table(["Chain", "Flip-flops", "Lockups", "Inverts"],
                      [(chain, record["before"], record["lockups"], "yes" if record["inversions"] % 2 else "no")
                       for chain, record in enumerate(slice_records)]))
    text.append("\n")
    lengths = [record["before"] + record["slice_flops"] + record["after"] for record in top_records]
    text.append(heading("9. Top scan chains", "="))
    text.append(paragraph(
        f"The top has {len(top_records)} chains of {min(lengths)} to {max(lengths)} flip-flops, each through "
        f"one slice chain, as given in the following table. The length is the number of shift cycles from "
        f"scan_in to scan_out, and the lockup latches add no cycle. Chain i leaves on scan_out[i]."))
    rows = []
    for chain, record in enumerate(top_records):
        rows.append((chain, record["slice"], record["slice_chain"], record["before"], record["slice_flops"],
                     record["after"], record["before"] + record["slice_flops"] + record["after"],
                     record["lockups"], "yes" if record["inversions"] % 2 else "no"))
    text.append(table(["Chain", "Slice", "Slice chain", "Top before", "In slice", "Top after", "Length",
                       "Lockups", "Inverts"], rows))

    output.write_text("".join(text))
    print(f"pin_table: {len(top_pins)} top pins, {len(slice_pins)} slice pins, "
          f"{len(top_records)} top chains of {min(lengths)} to {max(lengths)}, "
          f"{len(slice_records)} slice chains of {min(slice_lengths)} to {max(slice_lengths)} in {output}")


main()
