#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

CLOCK_PREFIXES = ("clkbuf", "clkload", "delaybuf", "test_leg_delay")

UNIT_COLOURS = {
    "u_cluster_decision": 0xD62728,
    "u_recenter": 0x9467BD,
    "u_event_control": 0xE6AB02,
    "u_seed_buffer": 0x17BECF,
    "u_apb_regs": 0xE377C2,
    "u_config_cdc": 0x8C564B,
}

# one hue per unit of a layer, lighter with the layer index
LAYER_UNIT_SHADES = {
    "u_cone": [0x08519C, 0x2171B5, 0x4292C6, 0x6BAED6, 0x9ECAE1, 0xC6DBEF],
    "u_map": [0x006D2C, 0x238B45, 0x41AB5D, 0x74C476, 0xA1D99B, 0xC7E9C0],
    "u_ingest": [0xA63603, 0xD94801, 0xF16913, 0xFD8D3C, 0xFDAE6B, 0xFDD0A2],
}

SPARE_COLOURS = [0xBCBD22, 0x393B79, 0x637939, 0x843C39, 0x7B4173]

OTHER_GROUPS = {
    "top level": 0x404040,
    "clock tree": 0x000000,
    "hold buffers and delay cells": 0xFF00FF,
    "repair buffers and ties": 0xA8A8A8,
    "antenna diodes": 0x5C5C00,
    "spare cells and their ties": 0x00B050,
}

# spare cells and ties as the floorplan's spare step names them, spare_<cluster>_<kind>
SPARE_NAME = re.compile(r"spare_\d+_\w+")

SMALL_UNIT = 50
SMALL_UNIT_COLOUR = 0x7F7F7F

MACRO_FILL = 0xE4E4E4
MACRO_FRAME = 0x303030
SIGNAL_PIN = 0xC00000
SUPPLY_PIN = 0x0044CC


class Geometry:
    def __init__(self):
        self.die = None
        self.core = None
        self.cells = []
        self.macros = []
        self.pins = []
        self.fillers = None


def read_geometry(path):
    geometry = Geometry()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            try:
                if kind in ("die", "core") and len(fields) == 5:
                    setattr(geometry, kind, db.DBox(*map(float, fields[1:])))
                elif kind == "cell" and len(fields) == 9:
                    name, master, master_type, source = fields[1:5]
                    box = db.DBox(*map(float, fields[5:]))
                    if master_type.startswith("BLOCK"):
                        geometry.macros.append((name, master, box))
                    else:
                        geometry.cells.append((group_of(name, master, master_type, source), box))
                elif kind == "pin" and len(fields) == 8:
                    geometry.pins.append((fields[1], fields[2], db.DBox(*map(float, fields[4:]))))
                elif kind == "fillers" and len(fields) == 2:
                    geometry.fillers = int(fields[1])
                else:
                    raise ValueError("unknown record")
            except ValueError as error:
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}' ({error})")
    if geometry.die is None or geometry.core is None or geometry.fillers is None:
        sys.exit(f"{path}: die, core or filler count missing")
    if not geometry.cells or not geometry.pins:
        sys.exit(f"{path}: no cells or no pins")
    return geometry


def group_of(name, master, master_type, source):
    name = name.replace("\\", "")
    if name.startswith(CLOCK_PREFIXES):
        return "clock tree"
    if SPARE_NAME.fullmatch(name):
        return "spare cells and their ties"
    # hold buffers at any level and delay cells of any name, as clock_groups.py counts them
    if re.fullmatch(r"hold\d+", name.rsplit("/", 1)[-1]) or "dlygate" in master:
        return "hold buffers and delay cells"
    if "/" in name:
        return name.split("/")[0]
    if master_type == "CORE_ANTENNACELL":
        return "antenna diodes"
    # repair keeps the names of the cells it resizes, so only its own numbered names count
    if source == "TIMING" and re.fullmatch(r"[a-z_]+\d+", name):
        return "repair buffers and ties"
    return "top level"


def unit_colours(units):
    colours = {}
    spare = iter(SPARE_COLOURS * 4)
    for unit in units:
        match = re.fullmatch(r"g_layer\[(\d+)\]\.(\w+)", unit)
        if unit in UNIT_COLOURS:
            colours[unit] = UNIT_COLOURS[unit]
        elif match and match.group(2) in LAYER_UNIT_SHADES:
            shades = LAYER_UNIT_SHADES[match.group(2)]
            colours[unit] = shades[int(match.group(1)) % len(shades)]
        else:
            colours[unit] = next(spare)
    return colours


def unit_order(unit):
    match = re.fullmatch(r"g_layer\[(\d+)\]\.(\w+)", unit)
    if match:
        return (1, match.group(2), int(match.group(1)))
    return (0, unit, 0)


def pin_edge(box, die):
    centre = box.center()
    distances = {
        "south": centre.y - die.bottom,
        "north": die.top - centre.y,
        "west": centre.x - die.left,
        "east": die.right - centre.x,
    }
    return min(distances, key=distances.get)


def pin_labels(pins, die):
    bases = collections.defaultdict(set)
    for name, kind, box in pins:
        base = re.sub(r"\[\d+\]$", "", name)
        bases[base.split("_")[0]].add(base)

    def short(name):
        base = re.sub(r"\[\d+\]$", "", name)
        family = base.split("_")[0]
        return f"{family}_*" if len(bases[family]) > 1 else base

    # one label for each run of pins along an edge whose names overlap in span
    spans = collections.defaultdict(lambda: [float("inf"), float("-inf")])
    for name, kind, box in pins:
        edge = pin_edge(box, die)
        along = box.center().x if edge in ("south", "north") else box.center().y
        span = spans[(edge, short(name))]
        span[0] = min(span[0], along)
        span[1] = max(span[1], along)
    labels = []
    for edge in ("south", "north", "west", "east"):
        runs = sorted((low, high, name) for (side, name), (low, high) in spans.items() if side == edge)
        merged = []
        for low, high, name in runs:
            if merged and low <= merged[-1][1] + 0.03 * die.width():
                merged[-1][1] = max(merged[-1][1], high)
                merged[-1][2].append(name)
            else:
                merged.append([low, high, [name]])
        labels.extend((edge, (low + high) / 2, ", ".join(names)) for low, high, names in merged)
    return labels


def pin_marker(box, edge, die, depth):
    width = max(box.width(), box.height(), depth / 3)
    centre = box.center()
    if edge == "south":
        return db.DBox(centre.x - width / 2, die.bottom, centre.x + width / 2, die.bottom + depth)
    if edge == "north":
        return db.DBox(centre.x - width / 2, die.top - depth, centre.x + width / 2, die.top)
    if edge == "west":
        return db.DBox(die.left, centre.y - width / 2, die.left + depth, centre.y + width / 2)
    return db.DBox(die.right - depth, centre.y - width / 2, die.right, centre.y + width / 2)


class Picture:
    def __init__(self):
        self.view = lay.LayoutView()
        self.index = self.view.create_layout(False)
        self.layout = self.view.cellview(self.index).layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, name, fill, frame=None, hollow=False, width=1):
        number = len(self.styles) + 1
        index = self.layout.layer(number, 0, name)
        self.styles.append((number, fill, fill if frame is None else frame, hollow, width))
        return self.top.shapes(index)

    def text(self, shapes, string, x, y, size, halign=0, valign=0, upright=False):
        rotation = db.DTrans.R90 if upright else db.DTrans.R0
        text = db.DText(string, db.DTrans(rotation, db.DVector(x, y)))
        text.size = size
        text.halign = halign
        text.valign = valign
        shapes.insert(text)

    def save(self, path, width, target):
        view = self.view
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "2")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-color", "#000000")
        view.set_config("no-stipple", "false")
        view.select_cell(self.top.cell_index(), self.index)
        view.max_hier()
        for number, fill, frame, hollow, line in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = 1 if hollow else 0
            node.width = line
            view.insert_layer(view.end_layers(), node)
        height = round(width * target.height() / target.width())
        view.save_image_with_options(path, width, height, 0, 1, 0, target, False)


def draw(geometry, path, width, caption, full):
    die = geometry.die
    per_pixel = die.width() / (width * 0.94)
    text_size = 13 * per_pixel
    character = 0.8 * text_size

    # units too small to see share one colour
    counts = collections.Counter(group for group, box in geometry.cells)
    small = sorted(group for group in counts if group not in OTHER_GROUPS and counts[group] < SMALL_UNIT)
    small_name = f"{len(small)} small units"
    cells = [(small_name if group in small else group, box) for group, box in geometry.cells]
    counts = collections.Counter(group for group, box in cells)
    units = sorted((group for group in counts if group not in OTHER_GROUPS and group != small_name),
                   key=unit_order)
    colours = unit_colours(units)
    colours.update(OTHER_GROUPS)
    others = list(OTHER_GROUPS)
    if small:
        colours[small_name] = SMALL_UNIT_COLOUR
        others.insert(0, small_name)

    picture = Picture()
    picture.layer("die", 0x000000, hollow=True, width=2).insert(die)
    picture.layer("core", 0x909090, hollow=True).insert(geometry.core)

    groups = {}
    for group in units + others:
        groups[group] = picture.layer(group, colours[group])
    for group, box in cells:
        groups[group].insert(box)

    macros = picture.layer("macros", MACRO_FILL, MACRO_FRAME, width=2)
    for name, master, box in geometry.macros:
        macros.insert(box)

    signal = picture.layer("signal pins", SIGNAL_PIN)
    supply = picture.layer("supply pins", SUPPLY_PIN)
    depth = 6 * per_pixel
    for name, kind, box in geometry.pins:
        if kind == "supply":
            supply.insert(box.enlarged(2 * per_pixel, 2 * per_pixel))
        else:
            signal.insert(pin_marker(box, pin_edge(box, die), die, depth))

    margin = 0.03 * die.width()
    target = db.DBox(die.left - margin, die.bottom - margin, die.right + margin, die.top + margin)
    if not full:
        picture.save(path, width, target)
        return

    backing = picture.layer("label backing", 0xFFFFFF, 0x606060)
    labels = picture.layer("labels", 0x000000)

    placed = []

    def boxed(string, x, y):
        half = db.DVector(0.5 * character * len(string) + 0.4 * text_size, 0.75 * text_size)
        for step in (0, 1, -1, 2, -2, 3, -3, 4, -4):
            centre = db.DPoint(x, y + step * 1.6 * text_size)
            box = db.DBox(centre - half, centre + half)
            if not any(box.overlaps(other) for other in placed):
                break
        placed.append(box)
        backing.insert(box)
        picture.text(labels, string, centre.x, centre.y, text_size, 1, 1)

    for name, master, box in geometry.macros:
        short = name.replace("\\", "").replace("/u_macro", "").replace(".u_map/u_", " ")
        picture.text(labels, short, box.center().x, box.center().y, text_size, 1, 1)

    # unit names at the median of their cells
    spread = collections.defaultdict(list)
    for group, box in cells:
        spread[group].append(box.center())
    for unit in units:
        xs = sorted(point.x for point in spread[unit])
        ys = sorted(point.y for point in spread[unit])
        boxed(unit, xs[len(xs) // 2], ys[len(ys) // 2])

    signals = [pin for pin in geometry.pins if pin[1] == "signal"]
    gap = 0.4 * margin
    for edge, along, string in pin_labels(signals, die):
        if edge == "south":
            picture.text(labels, string, along, die.bottom - gap, text_size, 1, 0)
        elif edge == "north":
            picture.text(labels, string, along, die.top + gap, text_size, 1, 2)
        elif edge == "west":
            picture.text(labels, string, die.left - gap, along, text_size, 1, 0, upright=True)
        else:
            picture.text(labels, string, die.right + gap, along, text_size, 1, 2, upright=True)
    supplies = [box for name, kind, box in geometry.pins if kind == "supply"]
    if supplies:
        first = min(supplies, key=lambda box: box.left)
        picture.text(labels, "VDD, VSS", first.right + 4 * per_pixel, first.center().y, text_size, 0, 1)

    # legend and scale bar below the die
    entries = [(unit, colours[unit], f"{unit} ({counts[unit]:,})") for unit in units]
    entries += [(group, colours[group], f"{group} ({counts[group]:,})") for group in others if counts[group]]
    entries.append(("macros", MACRO_FILL, f"SRAM macro ({len(geometry.macros)})"))
    entries.append(("signal pins", SIGNAL_PIN, "signal pin"))
    entries.append(("supply pins", SUPPLY_PIN, "supply pin (TopMetal2)"))
    columns = 5
    rows = -(-len(entries) // columns)
    pitch = 1.7 * text_size
    column_width = die.width() / columns
    top = die.bottom - 2.2 * margin
    swatches = {}
    right = target.right
    for position, (group, colour, string) in enumerate(entries):
        column, row = divmod(position, rows)
        x = die.left + column * column_width
        y = top - row * pitch
        if group not in swatches:
            frame = MACRO_FRAME if group == "macros" else None
            swatches[group] = picture.layer(f"legend {group}", colour, frame)
        swatches[group].insert(db.DBox(x, y - 0.9 * text_size, x + 1.6 * text_size, y))
        picture.text(labels, string, x + 2.2 * text_size, y - 0.45 * text_size, text_size, 0, 1)
        right = max(right, x + 3.2 * text_size + character * len(string))
    bottom = top - rows * pitch

    bar = 10 ** len(str(int(die.width() / 5))) / 10
    bar *= 5 if bar * 5 < die.width() / 4 else 1
    y = bottom - 0.6 * pitch
    picture.layer("scale", 0x000000).insert(db.DBox(die.left, y - 0.3 * text_size, die.left + bar, y))
    picture.text(labels, f"{bar:g} um", die.left + bar + 0.8 * text_size, y - 0.15 * text_size, text_size, 0, 1)
    note = f"{sum(counts.values()):,} cells without the {geometry.fillers:,} fillers"
    picture.text(labels, f"{caption}, {note}" if caption else note, die.right, y - 0.15 * text_size,
                 text_size, 2, 1)
    # the picture widens where a legend entry of the last column would be cut off
    target = db.DBox(target.left, y - 2 * text_size, right, die.top + margin)
    picture.save(path, width, target)


def main():
    parser = argparse.ArgumentParser(description="Layout picture by unit from layout_picture.tcl's geometry.")
    parser.add_argument("geometry")
    parser.add_argument("image")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--caption", default="")
    parser.add_argument("--small", help="also a picture without labels and legend")
    parser.add_argument("--small-width", type=int, default=600)
    arguments = parser.parse_args()

    geometry = read_geometry(arguments.geometry)
    draw(geometry, arguments.image, arguments.width, arguments.caption, True)
    if arguments.small:
        draw(geometry, arguments.small, arguments.small_width, "", False)


if __name__ == "__main__":
    main()
