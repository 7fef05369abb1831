#!/usr/bin/env python3
"""Hold a placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
DEFAULT_LEFS = [
    FLOW_HOME / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
    FLOW_HOME / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
    PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
]

try:
    import odb
except ImportError:
    odb = None


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, passed, detail=""):
        print(f"{'PASS' if passed else 'FAIL'} {name}{': ' + detail if detail else ''}")
        if not passed:
            self.failed += 1


def make_settings(path):
    text = re.sub(r"\\\n", " ", path.read_text())
    found = {}
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(?:\?=|:=|=)\s*(.*?)\s*$", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def plain(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, block):
        self.block = block
        self.micron = block.getDbUnitsPerMicron()
        self.core = block.getCoreArea()
        self.die = block.getDieArea()

    def um(self, value):
        return value / self.micron


def check_settings(report, settings, targets):
    for name, key in (("CORE_AREA", "core_area_um"), ("DIE_AREA", "die_area_um")):
        actual = settings.get(name, "")
        try:
            same = [float(word) for word in actual.split()] == [float(value) for value in targets["core"][key]]
        except ValueError:
            same = False
        report.item(f"setting {name}", same, f"{actual}, target {' '.join(map(str, targets['core'][key]))}")
    expected = {"BVTX_SCAN_CHAINS": targets["scan"]["chains"]}
    for name, value in expected.items():
        actual = settings.get(name)
        try:
            same = actual is not None and float(actual) == float(value)
        except ValueError:
            same = False
        report.item(f"setting {name}", same, f"{actual}, target {value}")
    layer = settings.get("MAX_ROUTING_LAYER")
    report.item("setting MAX_ROUTING_LAYER", layer == targets["routing"]["top_signal_layer"],
                f"{layer}, target {targets['routing']['top_signal_layer']}")
    pattern = settings.get("BVTX_SYNC_FIRST_STAGE")
    report.item("setting BVTX_SYNC_FIRST_STAGE", pattern == targets["scan"]["first_stage"],
                f"{pattern}, target {targets['scan']['first_stage']}")


def check_core(report, layout, targets):
    for name, box, key in (("core", layout.core, "core_area_um"), ("die", layout.die, "die_area_um")):
        actual = [layout.um(value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]
        wanted = [float(value) for value in targets["core"][key]]
        report.item(f"{name} outline", all(abs(a - b) < 0.001 for a, b in zip(actual, wanted)),
                    " ".join(f"{value:.2f}" for value in actual) + f", target {' '.join(f'{value:.2f}' for value in wanted)}")

    area = 0
    for inst in layout.block.getInsts():
        master = inst.getMaster()
        if master.isFiller():
            continue
        area += master.getWidth() * master.getHeight()
    utilization = area / (layout.core.dx() * layout.core.dy())
    low = targets["core"]["utilization"]
    high = targets["core"]["placed_utilization_max"]
    report.item("utilization", low <= utilization <= high,
                f"{100 * utilization:.1f}%, from {100 * low:.0f}% at synthesis to at most {100 * high:.0f}%")


def find_pairs(layout, master):
    pairs = {}
    for inst in layout.block.getInsts():
        if inst.getMaster().getName() != master:
            continue
        match = re.search(r"layer\\?\[(\d+)\\?\]", inst.getName())
        pairs.setdefault(int(match.group(1)) if match else None, []).append(inst)
    return pairs


def check_macros(report, layout, targets):
    plan = targets["macros"]
    pairs = find_pairs(layout, plan["master"])
    unnamed = pairs.pop(None, [])
    low, high = plan["layers"]
    layers = list(range(len(pairs)))
    north_layers = layers[:(len(layers) + 1) // 2]
    report.item("macros found by master and layer", not unnamed and sorted(pairs) == layers
                and low <= len(layers) <= high and all(len(pairs[layer]) == 2 for layer in pairs),
                f"layers {sorted(pairs)}, {sum(len(v) for v in pairs.values())} srams"
                + (f", {len(unnamed)} without a layer index" if unnamed else ""))
    rows = {}
    for layer in layers:
        if len(pairs.get(layer, [])) != 2:
            report.item(f"layer {layer} pair", False, "not two srams")
            continue
        lower, upper = sorted(pairs[layer], key=lambda inst: inst.getBBox().yMin())
        upper_box, lower_box = upper.getBBox(), lower.getBBox()
        row = "north" if layer in north_layers else "south"
        problems = []
        if upper.getOrient() != plan["upper_orientation"]:
            problems.append(f"upper {plain(upper.getName())} is {upper.getOrient()}")
        if lower.getOrient() != plan["lower_orientation"]:
            problems.append(f"lower {plain(lower.getName())} is {lower.getOrient()}")
        if upper_box.xMin() != lower_box.xMin():
            problems.append("the two srams are not aligned")
        channel = upper_box.yMin() - lower_box.yMax()
        if channel <= 0:
            problems.append("no channel between them")
        if row == "north" and upper_box.yMax() != layout.core.yMax():
            problems.append("not flush with the north core edge")
        if row == "south" and lower_box.yMin() != layout.core.yMin():
            problems.append("not flush with the south core edge")
        report.item(f"layer {layer} pair", not problems,
                    "; ".join(problems) if problems else
                    f"{row} row at x {layout.um(upper_box.xMin()):.2f}, upper {upper.getOrient()}, "
                    f"lower {lower.getOrient()}, channel {layout.um(channel):.2f} um")
        rows.setdefault(row, []).append((upper_box, lower_box))

    if "north" in rows and "south" in rows:
        band = min(lower.yMin() for _, lower in rows["north"]) - max(upper.yMax() for upper, _ in rows["south"])
        report.item("middle band free of macros", band > 0, f"{layout.um(band):.2f} um")
        for row, boxes in rows.items():
            same = len({(upper.yMin(), lower.yMin()) for upper, lower in boxes}) == 1
            edges = sorted([layout.core.xMin()] + [b for upper, _ in boxes for b in (upper.xMin(), upper.xMax())]
                           + [layout.core.xMax()])
            gaps = [layout.um(edges[i + 1] - edges[i]) for i in range(0, len(edges), 2)]
            even = max(gaps) - min(gaps) <= 1.0
            report.item(f"{row} row spread over the width", same and even,
                        f"gaps {', '.join(f'{gap:.2f}' for gap in gaps)} um"
                        + ("" if same else ", pairs at different heights"))
    return rows


def check_keepouts(report, layout, targets):
    plan = targets["macros"]
    hard = [b.getBBox() for b in layout.block.getBlockages() if not b.isSoft()]
    soft = [b.getBBox() for b in layout.block.getBlockages() if b.isSoft()]
    halo = round(plan["halo_um"] * layout.micron)
    pin_halo = round(plan["pin_halo_um"] * layout.micron)
    core = layout.core
    missing = []
    keepouts = []
    for inst in layout.block.getInsts():
        if inst.getMaster().getName() != plan["master"]:
            continue
        box = inst.getBBox()
        pins_down = inst.getOrient() == "R0"
        want = (max(box.xMin() - halo, core.xMin()),
                max(box.yMin() - (pin_halo if pins_down else halo), core.yMin()),
                min(box.xMax() + halo, core.xMax()),
                min(box.yMax() + (halo if pins_down else pin_halo), core.yMax()))
        if not any(b.xMin() <= want[0] and b.yMin() <= want[1] and b.xMax() >= want[2] and b.yMax() >= want[3]
                   for b in hard):
            missing.append(plain(inst.getName()))
        keepouts.append(want)
    report.item("macro keep-outs", keepouts and not missing,
                f"{len(keepouts) - len(missing)} of {len(keepouts)} srams covered"
                + (f", missing {', '.join(missing)}" if missing else ""))

    intruders = []
    for inst in layout.block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for x1, y1, x2, y2 in keepouts:
            if box.xMin() < x2 and box.xMax() > x1 and box.yMin() < y2 and box.yMax() > y1:
                intruders.append(plain(inst.getName()))
                break
    report.item("no cell inside a keep-out", not intruders,
                f"{len(intruders)} cells, first {intruders[0]}" if intruders else "")

    pairs = find_pairs(layout, plan["master"])
    mouth = round(plan["mouth_um"] * layout.micron)
    open_mouths = 0
    for layer, insts in pairs.items():
        if layer is None or len(insts) != 2:
            continue
        lower, upper = sorted(insts, key=lambda inst: inst.getBBox().yMin())
        bottom, top = lower.getBBox().yMax(), upper.getBBox().yMin()
        for x1, x2 in ((upper.getBBox().xMin(), upper.getBBox().xMin() + mouth),
                       (upper.getBBox().xMax() - mouth, upper.getBBox().xMax())):
            if not any(b.xMin() <= x1 and b.xMax() >= x2 and b.yMin() <= bottom and b.yMax() >= top for b in soft):
                open_mouths += 1
    report.item("soft blockages over channel mouths", open_mouths == 0,
                f"{open_mouths} mouths without one" if open_mouths else f"{len(soft)} soft blockages")


def pin_boxes(bterm):
    return [box for pin in bterm.getBPins() for box in pin.getBoxes()]


def check_pins(report, layout, targets, rows):
    core, die = layout.core, layout.die
    regions = {}
    if "north" in rows and "south" in rows:
        regions["middle_band"] = (max(upper.yMax() for upper, _ in rows["south"]),
                                  min(lower.yMin() for _, lower in rows["north"]))
        regions["west_of_south_row"] = (core.xMin(), min(upper.xMin() for upper, _ in rows["south"]))
        regions["east_of_south_row"] = (max(upper.xMax() for upper, _ in rows["south"]), core.xMax())
    covered = set()
    for entry in targets["pins"]:
        wrong = []
        count = 0
        for bterm in layout.block.getBTerms():
            name = bterm.getName()
            if bterm.getSigType() in ("POWER", "GROUND") or not matches(name, entry["names"]):
                continue
            covered.add(name)
            count += 1
            boxes = pin_boxes(bterm)
            if not boxes or bterm.getFirstPinPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
                wrong.append(f"{name} unplaced")
                continue
            box = boxes[0]
            center_x = (box.xMin() + box.xMax()) // 2
            center_y = (box.yMin() + box.yMax()) // 2
            edge = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                    "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}[entry["edge"]]
            inside = True
            if "within" in entry:
                low, high = regions.get(entry["within"], (1, 0))
                inside = low <= (center_y if entry["edge"] in ("west", "east") else center_x) <= high
            if not edge or not inside:
                wrong.append(f"{name} at ({layout.um(center_x):.2f}, {layout.um(center_y):.2f})")
        where = entry["edge"] + (f", {entry['within'].replace('_', ' ')}" if "within" in entry else "")
        report.item(f"pins {' '.join(entry['names'])}", count > 0 and not wrong,
                    f"{count} on the {where}" if not wrong else
                    f"{len(wrong)} of {count} off the {where}, first {wrong[0]}" if wrong else "none found")
    loose = [b.getName() for b in layout.block.getBTerms()
             if b.getSigType() not in ("POWER", "GROUND") and b.getName() not in covered]
    report.item("every signal pin has a side", not loose, f"unassigned {', '.join(loose[:5])}" if loose else "")


def is_scan_flop(inst):
    master = inst.getMaster()
    return master.findMTerm("SCD") is not None and master.findMTerm("SCE") is not None


def forward(net, seen):
    """Scan inputs and output ports reached from a net, through buffers, inverters and lockup latches."""
    flops, ports = [], []
    if net is None or net.getId() in seen:
        return flops, ports
    seen.add(net.getId())
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            ports.append(bterm.getName())
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_scan_flop(inst):
            if iterm.getMTerm().getName() == "SCD":
                flops.append(inst)
            continue
        master = inst.getMaster()
        if iterm.getMTerm().getName() == "D" and master.findMTerm("GATE_N") is not None:
            more_flops, more_ports = forward(inst.findITerm("Q").getNet(), seen)
            flops += more_flops
            ports += more_ports
            continue
        inputs = [t for t in inst.getITerms() if t.isInputSignal()]
        outputs = [t for t in inst.getITerms() if t.isOutputSignal()]
        if len(inputs) == 1 and len(outputs) == 1 and re.search(r"_(buf|inv|dlygate\w+)_\d+$", master.getName()):
            more_flops, more_ports = forward(outputs[0].getNet(), seen)
            flops += more_flops
            ports += more_ports
    return flops, ports


def check_scan(report, layout, targets):
    plan = targets["scan"]
    flops = [inst for inst in layout.block.getInsts() if is_scan_flop(inst)]
    chained = set()
    chains = []
    problems = []
    for index in range(plan["chains"]):
        port = layout.block.findBTerm(f"scan_in[{index}]")
        if port is None:
            problems.append(f"scan_in[{index}] missing")
            continue
        hops, _ = forward(port.getNet(), set())
        length = 0
        last = None
        ending = None
        while len(hops) == 1 and hops[0].getId() not in chained:
            last = hops[0]
            chained.add(last.getId())
            length += 1
            hops, ports = forward(last.findITerm("Q").getNet(), set())
            if f"scan_out[{index}]" in ports:
                ending = last
        if ending is None or ending != last:
            problems.append(f"chain {index} stops after {length} flops without reaching scan_out[{index}]")
        elif matches(plain(last.getName()), [plan["first_stage"]]):
            problems.append(f"chain {index} ends on synchronizer first stage {plain(last.getName())}")
        chains.append(length)
    if len(chained) != len(flops):
        problems.append(f"{len(flops) - len(chained)} of {len(flops)} scan flops on no chain")
    report.item(f"{plan['chains']} scan chains stitched", not problems and len(flops) > 0,
                "; ".join(problems[:4]) if problems else
                f"{len(flops)} flops, chains of {min(chains)} to {max(chains)}")


def wire_levels(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    levels = set()
    while True:
        step = decoder.next()
        if step == odb.dbWireDecoder.END_DECODE:
            return levels
        layer = decoder.getLayer()
        if layer is not None and layer.getRoutingLevel() > 0:
            levels.add(layer.getRoutingLevel())


def check_routing(report, layout, targets):
    tech = layout.block.getTech()
    top = tech.findLayer(targets["routing"]["top_signal_layer"])
    if top is None:
        report.item("signal layers", False, "top signal layer unknown")
        return
    limit = top.getRoutingLevel()
    high = []
    for bterm in layout.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        high += [bterm.getName() for box in pin_boxes(bterm)
                 if box.getTechLayer() and box.getTechLayer().getRoutingLevel() > limit]
    for net in layout.block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        if any(level > limit for level in wire_levels(wire)):
            high.append(net.getName())
    report.item(f"signals at or below {top.getName()}", not high,
                f"{len(high)} above, first {high[0]}" if high else "")

    supply_only = targets["routing"]["supply_only_layers"]
    intruders = []
    for net in layout.block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.getTechLayer() and box.getTechLayer().getName() in supply_only:
                    intruders.append(net.getName())
    report.item(f"{', '.join(supply_only)} supply only", not intruders,
                f"signal shapes on {intruders[0]}" if intruders else "")


def check_supply(report, layout, targets):
    plan = targets["supply"]
    for name in plan["nets"]:
        bterm = layout.block.findBTerm(name)
        boxes = pin_boxes(bterm) if bterm else []
        on_layer = [box for box in boxes if box.getTechLayer() and box.getTechLayer().getName() == plan["layer"]]
        north = [box for box in on_layer if box.yMin() >= layout.core.yMax()]
        centers = sorted((box.xMin() + box.xMax()) / 2 for box in north)
        steps = [centers[i + 1] - centers[i] for i in range(len(centers) - 1)]
        even = bool(steps) and max(steps) - min(steps) <= layout.micron
        passed = len(boxes) == plan["pins_per_net"] and len(north) == len(boxes) and even
        report.item(f"{name} pins", passed,
                    f"{len(boxes)} pins, {len(north)} on {plan['layer']} on the {plan['edge']} edge, "
                    f"at x {', '.join(f'{layout.um(x):.1f}' for x in centers)}")


def run(arguments):
    report = Report()
    targets = tomllib.loads(Path(arguments.targets).read_text())
    settings = make_settings(Path(arguments.config))
    settings.update(make_settings(Path(arguments.config).parent / f"layers{arguments.layers}.mk"))
    check_settings(report, settings, targets)

    db = odb.dbDatabase.create()
    if arguments.odb:
        db = odb.read_db(db, arguments.odb)
    else:
        for lef in arguments.lef or DEFAULT_LEFS:
            odb.read_lef(db, str(lef))
        odb.read_def(db.getTech(), arguments.def_file)
    chip = db.getChip() if db else None
    block = chip.getBlock() if chip else None
    if block is None:
        print(f"FAIL read {arguments.odb or arguments.def_file}: no design")
        return 1
    layout = Layout(block)

    check_core(report, layout, targets)
    rows = check_macros(report, layout, targets)
    check_keepouts(report, layout, targets)
    check_pins(report, layout, targets, rows)
    check_scan(report, layout, targets)
    check_routing(report, layout, targets)
    check_supply(report, layout, targets)
    print(f"floorplan check: {report.failed} failed")
    return 1 if report.failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="placed database")
    source.add_argument("--def", dest="def_file", help="placed DEF, read with --lef")
    parser.add_argument("--lef", action="append", help="LEF files for --def (default: the kit's and the SRAM's)")
    parser.add_argument("--layers", type=int, choices=[5, 6], default=5,
                        help="the configuration: 5 for the block, 6 for the six-layer derivative")
    parser.add_argument("--targets", help="default: flow/floorplan.toml, or flow/floorplan6.toml at six layers")
    parser.add_argument("--config", default=str(ROOT / "flow" / "config.mk"),
                        help="the flow's settings, read with layers5.mk or layers6.mk beside it")
    arguments = parser.parse_args()
    if arguments.targets is None:
        name = "floorplan.toml" if arguments.layers == 5 else f"floorplan{arguments.layers}.toml"
        arguments.targets = str(ROOT / "flow" / name)

    if odb is None:
        # odb is only importable inside OpenROAD's Python
        command = ["openroad", "-python", "-no_splash", "-exit", __file__, *sys.argv[1:]]
        return subprocess.call(command)
    try:
        return run(arguments)
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError, AttributeError, TypeError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
