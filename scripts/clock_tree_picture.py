#!/usr/bin/env python3
"""Clock tree over the floorplan from clock_tree_picture.tcl's dump."""
import argparse
import collections
import math
import re
import sys

import klayout.db as db

from layout_picture import Picture

TREE_COLOURS = {"clk": 0x1A1A1A, "pclk": 0x8C564B}
GATE_COLOURS = [
    0xE6194B, 0xF58231, 0xC9A100, 0x3CB44B, 0x17BECF, 0x1F77B4, 0x911EB4,
    0x800000, 0x469990, 0x9ACD32, 0x000080, 0xFF8C69, 0x6A5ACD, 0x808000,
]
SRAM_TAP = 0xFF00FF
MACRO_FILL = 0xE4E4E4
MACRO_FRAME = 0x303030
TREE_KINDS = ("buffer", "inverter", "gate", "mux", "sram")

Cell = collections.namedtuple("Cell", "name master tree level gate point")
Edge = collections.namedtuple("Edge", "tree gate net driver start load pin kind end")


class Tree:
    def __init__(self):
        self.die = None
        self.core = None
        self.macros = []
        self.ports = {}
        self.cells = []
        self.edges = []


def read_tree(path):
    tree = Tree()
    try:
        stream = open(path)
    except OSError as error:
        sys.exit(f"{path}: {error.strerror}")
    with stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind in ("die", "core") and len(fields) == 5:
                    setattr(tree, kind, db.DBox(*map(float, fields[1:])))
                elif kind == "macro" and len(fields) == 7:
                    tree.macros.append((fields[1], db.DBox(*map(float, fields[3:]))))
                elif kind == "port" and len(fields) == 4:
                    tree.ports[fields[1]] = db.DPoint(float(fields[2]), float(fields[3]))
                elif kind == "cell" and len(fields) == 8:
                    name, master, clock, level, gate = fields[1:6]
                    point = db.DPoint(float(fields[6]), float(fields[7]))
                    tree.cells.append(Cell(name, master, clock, int(level), gate, point))
                elif kind == "edge" and len(fields) == 12:
                    clock, gate, net, driver = fields[1:5]
                    start = db.DPoint(float(fields[5]), float(fields[6]))
                    load, pin, load_kind = fields[7:10]
                    end = db.DPoint(float(fields[10]), float(fields[11]))
                    tree.edges.append(Edge(clock, gate, net, driver, start, load, pin, load_kind, end))
                else:
                    raise ValueError("unknown record")
            except ValueError as error:
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}' ({error})")
    if tree.die is None or tree.core is None:
        sys.exit(f"{path}: die or core missing")
    if not tree.edges:
        sys.exit(f"{path}: no clock tree edges")
    return tree


def branch_of(record):
    return record.tree if record.gate == "ungated" else record.gate


def plain(name):
    return name.replace("\\", "").removesuffix("/u_cell")


def short_gate(name):
    last = plain(name).split("/")[-1]
    match = re.fullmatch(r"g_\w+\[(\d+)\]\.u_(\w+)_gate", last)
    if match:
        return f"{match.group(2)} {match.group(1)}"
    match = re.fullmatch(r"u_(\w+)_gate", last)
    return match.group(1) if match else last


def lighter(colour, share):
    channels = [(colour >> shift) & 0xFF for shift in (16, 8, 0)]
    channels = [round(value + (255 - value) * share) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


def drive_of(master):
    match = re.search(r"_(\d+)$", master)
    return int(match.group(1)) if match else 1


def draw(tree, path, width, caption):
    die = tree.die
    per_pixel = die.width() / (width * 0.94)
    text_size = 13 * per_pixel
    margin = 0.03 * die.width()

    # one colour per clock, then one per gate in name order
    gates = sorted({cell.name for cell in tree.cells if "lgcp" in cell.master}, key=plain)
    colours = dict(TREE_COLOURS)
    for position, gate in enumerate(gates):
        colours[gate] = GATE_COLOURS[position % len(GATE_COLOURS)]
    branches = list(TREE_COLOURS) + gates
    for edge in tree.edges:
        if branch_of(edge) not in colours:
            sys.exit(f"edge {edge.driver} -> {edge.load} behind unknown gate {edge.gate}")

    # later layers are drawn on top
    picture = Picture()
    core = picture.layer("core", 0x909090, hollow=True)
    outlines = picture.layer("die", 0x000000, hollow=True, width=2)
    macros = picture.layer("macros", MACRO_FILL, MACRO_FRAME, width=2)
    leaves = {branch: picture.layer(f"leaves {branch}", lighter(colours[branch], 0.55)) for branch in branches}
    trunks = {branch: picture.layer(f"trunk {branch}", colours[branch], width=2) for branch in branches}
    squares = {branch: picture.layer(f"cells {branch}", colours[branch]) for branch in branches}
    sram_taps = picture.layer("sram taps", SRAM_TAP, width=4)
    sram_pins = picture.layer("sram pins", SRAM_TAP, 0x000000, width=2)
    gate_boxes = {branch: picture.layer(f"gate {branch}", colours[branch], 0x000000, width=2) for branch in branches}
    ports = {clock: picture.layer(f"port {clock}", colours[clock], 0x000000, width=2) for clock in TREE_COLOURS}
    backings = {branch: picture.layer(f"backing {branch}", 0xFFFFFF, colours[branch], width=2) for branch in branches}
    labels = picture.layer("labels", 0x000000)

    placed = []

    # floorplan
    outlines.insert(die)
    core.insert(tree.core)
    for name, box in tree.macros:
        macros.insert(box)
        short = plain(name).replace("/u_macro", "").replace(".u_map/u_", " ")
        centre = db.DPoint(box.center().x, box.top - 1.2 * text_size)
        picture.text(labels, short, centre.x, centre.y, text_size, 1, 1)
        half = db.DVector(0.48 * text_size * len(short), 0.75 * text_size)
        placed.append(db.DBox(centre - half, centre + half))

    # wires
    registers = collections.Counter()
    for edge in tree.edges:
        line = db.DEdge(edge.start, edge.end)
        if edge.kind == "sram":
            sram_taps.insert(line)
            marker = db.DBox(edge.end, edge.end).enlarged(5 * per_pixel, 5 * per_pixel)
            sram_pins.insert(marker)
            placed.append(marker)
        elif edge.kind in TREE_KINDS:
            trunks[branch_of(edge)].insert(line)
        else:
            leaves[branch_of(edge)].insert(line)
            registers[branch_of(edge)] += 1

    # cells
    kinds = collections.Counter()
    gate_labels = []
    for cell in tree.cells:
        if "lgcp" in cell.master or "clock_mux" in cell.name:
            gated = "lgcp" in cell.master
            kinds["gate" if gated else "mux"] += 1
            branch = cell.name if gated else cell.tree
            box = db.DBox(cell.point, cell.point).enlarged(8 * per_pixel, 8 * per_pixel)
            gate_boxes[branch].insert(box)
            placed.append(box)
            gate_labels.append((branch, short_gate(cell.name) if gated else "test clock mux", box))
        else:
            kinds["buffer"] += 1
            half = 0.75 * (1 + math.log2(drive_of(cell.master))) * per_pixel
            squares[branch_of(cell)].insert(db.DBox(cell.point, cell.point).enlarged(half, half))

    # gate labels, stepped up or down until clear of the others
    for branch, string, box in sorted(gate_labels, key=lambda entry: (-entry[2].top, entry[2].left)):
        half = db.DVector(0.48 * text_size * len(string) + 0.3 * text_size, 0.75 * text_size)
        start = db.DPoint(box.right + 3 * per_pixel + half.x, box.center().y)
        for step in (0, 1, -1, 2, -2, 3, -3, 4, -4):
            centre = start + db.DVector(0, step * 1.6 * text_size)
            backing = db.DBox(centre - half, centre + half)
            if not any(backing.overlaps(other) for other in placed):
                break
        placed.append(backing)
        backings[branch].insert(backing)
        picture.text(labels, string, backing.left + 0.3 * text_size, centre.y, text_size, 0, 1)

    # ports outside the die
    gap = 12 * per_pixel
    for clock, point in tree.ports.items():
        ports[clock].insert(db.DBox(point, point).enlarged(9 * per_pixel, 9 * per_pixel))
        distances = {
            "west": point.x - die.left, "east": die.right - point.x,
            "south": point.y - die.bottom, "north": die.top - point.y,
        }
        edge = min(distances, key=distances.get)
        if edge == "west":
            picture.text(labels, clock, die.left - gap, point.y, text_size, 2, 1)
        elif edge == "east":
            picture.text(labels, clock, die.right + gap, point.y, text_size, 0, 1)
        elif edge == "south":
            picture.text(labels, clock, point.x, die.bottom - gap, text_size, 1, 0)
        else:
            picture.text(labels, clock, point.x, die.top + gap, text_size, 1, 2)

    # legend below the die
    clock_names = {"clk": "clk, ungated", "pclk": "pclk behind the test clock mux, ungated"}
    entries = []
    for branch in branches:
        name = clock_names.get(branch) or f"{short_gate(branch)}: {plain(branch)}"
        entries.append((branch, colours[branch], f"{name} ({registers[branch]:,})"))
    sram_count = sum(edge.kind == "sram" for edge in tree.edges)
    entries.append(("sram", SRAM_TAP, f"SRAM clock tap ({sram_count})"))
    entries.append(("macro", MACRO_FILL, f"SRAM macro ({len(tree.macros)})"))
    columns = 3
    rows = -(-len(entries) // columns)
    pitch = 1.7 * text_size
    column_width = die.width() / columns
    top = die.bottom - 1.5 * margin
    swatches = {}
    for position, (key, colour, string) in enumerate(entries):
        column, row = divmod(position, rows)
        x = die.left + column * column_width
        y = top - row * pitch
        if key not in swatches:
            frame = MACRO_FRAME if key == "macro" else None
            swatches[key] = picture.layer(f"legend {key}", colour, frame)
        swatches[key].insert(db.DBox(x, y - 0.9 * text_size, x + 1.6 * text_size, y))
        picture.text(labels, string, x + 2.2 * text_size, y - 0.45 * text_size, text_size, 0, 1)
    bottom = top - rows * pitch

    # drive strength samples and note
    y = bottom - 0.6 * pitch
    x = die.left
    title = "tree buffer or inverter by drive"
    picture.text(labels, title, x, y, text_size, 0, 1)
    x += (len(title) + 2) * 0.8 * text_size
    for drive in (2, 4, 8, 16):
        half = 0.75 * (1 + math.log2(drive)) * per_pixel
        squares["clk"].insert(db.DBox(db.DPoint(x, y), db.DPoint(x, y)).enlarged(half, half))
        picture.text(labels, str(drive), x + half + 0.4 * text_size, y, text_size, 0, 1)
        x += 4 * text_size
    y -= pitch
    note = (f"{kinds['buffer']:,} tree buffers and inverters, {kinds['gate']} clock gates and "
            f"{sum(registers.values()):,} register clock pins (by branch in brackets), "
            f"wires drawn straight from driver to load")
    picture.text(labels, f"{caption}: {note}" if caption else note, die.left, y, text_size, 0, 1)

    target = db.DBox(die.left - margin, y - 2 * text_size, die.right + margin, die.top + margin)
    picture.save(path, width, target)


def main():
    parser = argparse.ArgumentParser(description="Clock tree picture from clock_tree_picture.tcl's dump.")
    parser.add_argument("tree")
    parser.add_argument("image")
    parser.add_argument("--caption", default="")
    parser.add_argument("--width", type=int, default=2400)
    arguments = parser.parse_args()

    draw(read_tree(arguments.tree), arguments.image, arguments.width, arguments.caption)


if __name__ == "__main__":
    main()
