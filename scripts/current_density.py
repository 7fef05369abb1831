#!/usr/bin/env python3
"""Hold the supply nets' segment currents from analyze_power_grid to the technology LEF's DC limits."""

import argparse
import csv
import math
import os
import re
import subprocess
import sys
import tempfile
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
TECH_LEF = FLOW_HOME / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
IR_FOLDER = ROOT / "build/signoff/beaumaris_vtx/ir"
SIGNOFF_CONFIG = ROOT / "signoff/beaumaris_vtx.toml"
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 10.0
# The solver merges the nodes of neighbouring cuts and of cell pins nearby, and spaces
# the nodes of the wide straps by several microns, so a via row's end can lie some
# microns beside the array that it stands for.
VIA_REACH_UM = 10.0

SHAPES_TCL = r"""
read_db $::odb
set block [ord::get_db_block]
set out [open $::table w]
puts $out "units\t[$block getDbUnitsPerMicron]"
proc line {args} { puts $::out [join $args \t] }
set array 0
foreach name $::nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name in the database" }

    # grid wires and vias
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                line wire $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} { set via [$box getTechVia] }
            lassign [$box getViaXY] x y
            incr array
            foreach shape [$via getBoxes] {
                set layer [$shape getTechLayer]
                set kind [expr {[$layer getType] eq "CUT" ? "cut" : "wire"}]
                line $kind $name [$layer getName] [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                    [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}] $array
            }
        }
    }

    # block pins
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                line wire $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }

    # cell and macro pins
    foreach term [$net getITerms] {
        foreach geometry [$term getGeometries] {
            lassign $geometry layer rect
            line wire $name [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        }
    }
}
close $out
"""


class Unreadable(Exception):
    pass


def read_limits(lef):
    """Layer order, kinds and DCCURRENTDENSITY AVERAGE of the routing and cut layers."""
    order, kinds, limits = [], {}, {}
    name, body = None, []
    for line in Path(lef).read_text().splitlines():
        text = line.split("#", 1)[0].strip()
        if name is None:
            match = re.fullmatch(r"LAYER\s+(\S+)", text)
            if match:
                name, body = match.group(1), []
            continue
        if re.fullmatch(rf"END\s+{re.escape(name)}", text):
            statements = [part.split() for part in " ".join(body).split(";")]
            kind = next((words[1] for words in statements if len(words) == 2 and words[0] == "TYPE"), None)
            if kind in ("ROUTING", "CUT"):
                order.append(name)
                kinds[name] = kind
                found = read_layer_limit(name, kind, statements)
                if found is not None:
                    limits[name] = found
            name = None
            continue
        body.append(text)
    if name is not None:
        raise Unreadable(f"{lef}: LAYER {name} has no END")
    if not order:
        raise Unreadable(f"{lef}: no routing or cut layer")
    return order, kinds, limits


def read_layer_limit(name, kind, statements):
    """A routing layer's [(width um, mA per um)], or a cut layer's mA per cut."""
    found = [index for index, words in enumerate(statements) if words and words[0] == "DCCURRENTDENSITY"]
    if not found:
        return None
    if len(found) > 1:
        raise Unreadable(f"layer {name} has {len(found)} DCCURRENTDENSITY statements")
    words = statements[found[0]]
    if len(words) < 3 or words[1] != "AVERAGE":
        raise Unreadable(f"layer {name}: cannot read DCCURRENTDENSITY {' '.join(words[1:])}")
    try:
        # A cut layer's plain value is taken in mA per cut, as the kit means it, where
        # LEF would read mA per square micron.
        if len(words) == 3:
            value = float(words[2])
            return [(0.0, value)] if kind == "ROUTING" else value
        entries = statements[found[0] + 1] if found[0] + 1 < len(statements) else []
        if kind == "ROUTING" and words[2] == "WIDTH" and entries[:1] == ["TABLEENTRIES"]:
            widths, values = [float(word) for word in words[3:]], [float(word) for word in entries[1:]]
            if widths and len(widths) == len(values) and widths == sorted(widths):
                return list(zip(widths, values))
    except ValueError:
        pass
    raise Unreadable(f"layer {name}: cannot read DCCURRENTDENSITY {' '.join(words[1:])}")


def wire_limit(table, width):
    """The limit at a width; between two table widths, the lower of their entries."""
    below = [value for edge, value in table if edge <= width]
    above = [value for edge, value in table if edge > width]
    exact = [value for edge, value in table if math.isclose(edge, width)]
    if exact:
        return exact[0]
    if not below:
        return table[0][1]
    if not above:
        return below[-1]
    return min(below[-1], above[0])


def dump_shapes(odb, nets, folder):
    script, table = Path(folder) / "shapes.tcl", Path(folder) / "shapes.tsv"
    settings = f"set odb {{{odb}}}\nset table {{{table}}}\nset nets {{{' '.join(nets)}}}\n"
    script.write_text(settings + SHAPES_TCL)
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not table.exists():
        raise Unreadable(f"openroad could not list the supply shapes of {odb}:\n{result.stdout}{result.stderr}")
    return table


class Index:
    """Boxes on a grid of buckets, for the boxes around a point."""

    def __init__(self, bucket):
        self.bucket, self.cells = bucket, defaultdict(list)

    def add(self, box, item, reach=0):
        size = self.bucket
        for column in range((box[0] - reach) // size, (box[2] + reach) // size + 1):
            for row in range((box[1] - reach) // size, (box[3] + reach) // size + 1):
                self.cells[column, row].append(item)

    def near(self, x, y):
        return self.cells.get((int(x // self.bucket), int(y // self.bucket)), ())


class Array:
    def __init__(self):
        self.cuts, self.hull, self.rows = [], None, []

    def add(self, box):
        self.cuts.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        hull = self.hull or box
        self.hull = (min(hull[0], box[0]), min(hull[1], box[1]), max(hull[2], box[2]), max(hull[3], box[3]))


def read_shapes(path, nets):
    units, wires, arrays = None, defaultdict(list), defaultdict(dict)
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            try:
                if fields[0] == "units" and len(fields) == 2:
                    units = int(fields[1])
                    continue
                if fields[0] in ("wire", "cut") and len(fields) in (7, 8) and fields[1] in nets:
                    box = tuple(int(value) for value in fields[3:7])
                    if box[0] > box[2] or box[1] > box[3]:
                        raise ValueError
                    if fields[0] == "wire":
                        wires[fields[1], fields[2]].append(box)
                    elif len(fields) == 8:
                        arrays[fields[1], fields[2]].setdefault(fields[7], Array()).add(box)
                    else:
                        raise ValueError
                    continue
                if fields[0] in ("wire", "cut") and len(fields) in (7, 8):
                    continue
            except (ValueError, IndexError):
                pass
            raise Unreadable(f"{path} line {number}: cannot read '{line.rstrip()}'")
    if not units:
        raise Unreadable(f"{path}: no units line")
    return units, wires, arrays


def read_segments(path, units):
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != HEADER:
            raise Unreadable(f"{path}: the header is not {','.join(HEADER)}")
        for fields in reader:
            number = reader.line_num
            try:
                if len(fields) != 7:
                    raise ValueError
                points = [(fields[0].strip(), round(float(fields[1]) * units), round(float(fields[2]) * units)),
                          (fields[3].strip(), round(float(fields[4]) * units), round(float(fields[5]) * units))]
                amps = float(fields[6])
                if not math.isfinite(amps) or not points[0][0] or not points[1][0]:
                    raise ValueError
            except ValueError:
                raise Unreadable(f"{path} line {number}: cannot read '{','.join(fields)}'") from None
            rows.append((number, *points, abs(amps)))
    if not rows:
        raise Unreadable(f"{path}: no segments")
    return rows


def um(value, units):
    return f"{value / units:.3f}"


def place(point, units):
    return f"({um(point[1], units)}, {um(point[2], units)})"


def distance(point, box):
    dx = max(box[0] - point[0], 0, point[0] - box[2])
    dy = max(box[1] - point[1], 0, point[1] - box[3])
    return math.hypot(dx, dy)


def holds(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def check_wires(net, layer, rows, boxes, table, units, scale, allowed_share):
    """The worst (ratio, words) over the wire segments of one layer."""
    index = Index(round(BUCKET_UM * units))
    for box in boxes:
        index.add(box, box)
    worst = None
    for number, start, end, amps in rows:
        # The width is the widest short side among the net's shapes on the layer that hold
        # both ends, or the middle where no one shape does (a cell pin's finger).
        shapes = [box for box in index.near(start[1], start[2])
                  if holds(box, start[1], start[2]) and holds(box, end[1], end[2])]
        if not shapes:
            middle = ((start[1] + end[1]) / 2, (start[2] + end[2]) / 2)
            shapes = [box for box in index.near(*middle) if holds(box, *middle)]
        if not shapes:
            raise Unreadable(f"{net}.current.csv line {number}: no {layer} shape of {net} holds the segment "
                             f"{place(start, units)} to {place(end, units)}")
        width = max(min(box[2] - box[0], box[3] - box[1]) for box in shapes) / units
        if width <= 0:
            raise Unreadable(f"{net}.current.csv line {number}: the {layer} shape under the segment has no width")
        density = amps * 1e3 * scale / width
        limit = wire_limit(table, width)
        ratio = density / (allowed_share * limit)
        if worst is None or ratio > worst[0]:
            worst = (ratio, f"{density:.4g} mA/um of {allowed_share * limit:.4g}",
                     f"{amps * 1e3:.4g} mA on {width:.3f} um from {place(start, units)} to {place(end, units)}",
                     {"amps": amps * scale, "size": f"{width:.3f} um", "density": density, "unit": "mA/um",
                      "limit": limit, "x": (start[1] + end[1]) / 2 / units, "y": (start[2] + end[2]) / 2 / units})
    return worst


def check_vias(net, layer, rows, arrays, limit, units, scale, allowed_share):
    """The worst (ratio, words) over the via arrays of one cut layer."""
    reach = VIA_REACH_UM * units
    index = Index(round(BUCKET_UM * units))
    for array in arrays:
        index.add(array.hull, array, reach=round(reach))

    # rows onto the nearest array
    for row in rows:
        _, start, end, _ = row
        near = [(max(distance(start[1:], array.hull), distance(end[1:], array.hull)), position, array)
                for position, array in enumerate(index.near(start[1], start[2]))]
        if not near or min(near)[0] > reach:
            raise Unreadable(f"{net}.current.csv line {row[0]}: no {layer} via of {net} within {VIA_REACH_UM:g} um "
                             f"of {place(start, units)} to {place(end, units)}")
        min(near)[2].rows.append(row)

    # The solver gives one current for the cuts merged onto each pair of nodes, not how
    # many cuts that is. So each node of an array takes the cuts nearest to it, and the
    # current through a node is shared by its cuts; a node nearest to none counts one.
    worst = None
    for array in arrays:
        if not array.rows:
            continue
        for side in (1, 2):
            amps, cuts = defaultdict(float), defaultdict(int)
            for row in array.rows:
                amps[row[side]] += row[3]
            nodes = sorted(amps)
            for x, y in array.cuts:
                cuts[min(nodes, key=lambda node: ((node[1] - x) ** 2 + (node[2] - y) ** 2, node))] += 1
            for node in nodes:
                share = amps[node] * 1e3 * scale / max(cuts[node], 1)
                ratio = share / (allowed_share * limit)
                if worst is None or ratio > worst[0]:
                    center = ((array.hull[0] + array.hull[2]) / 2, (array.hull[1] + array.hull[3]) / 2)
                    worst = (ratio, f"{share:.4g} mA/cut of {allowed_share * limit:.4g}",
                             f"{amps[node] * 1e3:.4g} mA over {max(cuts[node], 1)} of {len(array.cuts)} cuts "
                             f"at the {node[0]} node {place(node, units)}, array at "
                             f"({um(center[0], units)}, {um(center[1], units)})",
                             {"amps": amps[node] * scale, "size": f"{max(cuts[node], 1)} of {len(array.cuts)} cuts",
                              "density": share, "unit": "mA/cut", "limit": limit,
                              "x": node[1] / units, "y": node[2] / units})
    return worst


def check_net(net, rows, order, kinds, limits, wires, arrays, units, scale, allowed_share):
    """Per layer: (segments, worst ratio, words)."""

    # wires by layer, vias by cut layer
    groups = defaultdict(list)
    for row in rows:
        number, start, end, _ = row
        for point in (start, end):
            if point[0] not in kinds or kinds[point[0]] != "ROUTING":
                raise Unreadable(f"{net}.current.csv line {number}: {point[0]} is no routing layer "
                                 f"of the technology LEF")
        if start[0] == end[0]:
            groups[start[0]].append(row)
            continue
        low, high = sorted((order.index(start[0]), order.index(end[0])))
        if high - low != 2 or kinds[order[low + 1]] != "CUT":
            raise Unreadable(f"{net}.current.csv line {number}: no single cut layer joins {start[0]} and {end[0]}")
        groups[order[low + 1]].append(row if order.index(start[0]) == low else (number, end, start, row[3]))

    # worst of each layer
    results = {}
    for layer in sorted(groups, key=order.index):
        if layer not in limits:
            raise Unreadable(f"layer {layer} carries {net} but has no DCCURRENTDENSITY in the technology LEF")
        if kinds[layer] == "ROUTING":
            worst = check_wires(net, layer, groups[layer], wires.get((net, layer), []), limits[layer],
                                units, scale, allowed_share)
        else:
            worst = check_vias(net, layer, groups[layer], list(arrays.get((net, layer), {}).values()),
                               limits[layer], units, scale, allowed_share)
        results[layer] = (len(groups[layer]), *worst)
    return results


def default_odb():
    files = tomllib.loads(SIGNOFF_CONFIG.read_text()).get("files", {})
    if "odb" not in files:
        raise Unreadable(f"{SIGNOFF_CONFIG} names no [files] odb")
    return ROOT / os.path.expandvars(files["odb"])


def run(arguments):
    if arguments.scale <= 0 or not 0 < arguments.fraction <= 1:
        raise Unreadable("the scale must be positive and the fraction within (0, 1]")

    # inputs
    folder = Path(arguments.folder)
    paths = {net: folder / (re.sub(r"[^\w.!-]", "_", net) + ".current.csv") for net in arguments.nets}
    for path in paths.values():
        if not path.is_file():
            raise Unreadable(f"{path} is missing")
    order, kinds, limits = read_limits(arguments.lef)

    with tempfile.TemporaryDirectory() as scratch:
        if arguments.shapes:
            table = Path(arguments.shapes)
        else:
            odb = Path(arguments.odb) if arguments.odb else default_odb()
            if not odb.is_file():
                raise Unreadable(f"{odb} is missing")
            table = dump_shapes(odb.resolve(), arguments.nets, scratch)
        units, wires, arrays = read_shapes(table, set(arguments.nets))

    # per net and layer
    print(f"current {arguments.scale:g} times the analysed, against {arguments.fraction:.0%} of the DC limits "
          f"of {arguments.lef}")
    print(f"{'net':<6}{'layer':<11}{'segments':>9}{'ratio':>8}  {'density of allowed':<28}place")
    failed = False
    worst = {}
    for net, path in paths.items():
        rows = read_segments(path, units)
        results = check_net(net, rows, order, kinds, limits, wires, arrays, units,
                            arguments.scale, arguments.fraction)
        for layer, (count, ratio, density, where, figures) in results.items():
            verdict = "" if ratio < 1 else "  FAIL"
            failed |= ratio >= 1
            print(f"{net:<6}{layer:<11}{count:>9}{ratio:>8.3f}  {density:<28}{where}{verdict}")
            if layer not in worst or ratio > worst[layer][0]:
                worst[layer] = (ratio, net, figures)
    if arguments.layers:
        print_layers(worst, order, kinds, arguments.scale, arguments.fraction)
    return failed


def print_layers(worst, order, kinds, scale, fraction):
    """The worst segment of each layer over all nets, as a table."""
    headings = ["layer", "net", f"current x{scale:g} (mA)", "width or cuts", "density", "LEF limit",
                "of limit", f"of {fraction:.0%}", "x (um)", "y (um)"]
    lines = []
    for layer in sorted(worst, key=lambda name: (kinds[name] == "CUT", order.index(name))):
        ratio, net, figures = worst[layer]
        lines.append([layer, net, f"{figures['amps'] * 1e3:.4g}", figures["size"],
                      f"{figures['density']:.4g} {figures['unit']}", f"{figures['limit']:.4g}",
                      f"{figures['density'] / figures['limit']:.1%}", f"{ratio:.1%}",
                      f"{figures['x']:.2f}", f"{figures['y']:.2f}"])
    widths = [max(len(cell) for cell in column) for column in zip(headings, *lines)]
    rule = "  ".join("=" * width for width in widths)
    print()
    print(rule)
    for line in [headings, None, *lines]:
        print(rule if line is None else "  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    print(rule)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", nargs="?", default=str(IR_FOLDER),
                        help="folder with NET.current.csv (default: the sign-off run's ir folder)")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--odb", help="database the currents were solved on (default: sign-off's [files] odb)")
    source.add_argument("--shapes", help="table of the supply shapes, as written from the database")
    parser.add_argument("--lef", default=str(TECH_LEF), help="technology LEF")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the analysed current")
    parser.add_argument("--fraction", type=float, default=0.70, help="share of the LEF's limit allowed")
    parser.add_argument("--layers", action="store_true", help="also print the worst segment of each layer")
    arguments = parser.parse_args()
    try:
        failed = run(arguments)
    except (Unreadable, OSError, tomllib.TOMLDecodeError) as error:
        print(f"error: {error}")
        failed = True
    print("CURRENT DENSITY FAIL" if failed else "CURRENT DENSITY PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
