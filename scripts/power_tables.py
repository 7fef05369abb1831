#!/usr/bin/env python3
"""Power by group, static drop per rail and current per supply tap, from a sign-off output folder."""

import argparse
import csv
import json
import math
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_LIBERTY = FLOW_HOME / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib"
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
GROUPS = ["SRAMs", "clock tree", "registers", "logic"]

PINS_TCL = r"""
read_db $::odb
set block [ord::get_db_block]
set out [open $::table w]
puts $out "units\t[$block getDbUnitsPerMicron]"
foreach name $::nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name in the database" }
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                puts $out [join [list pin $name [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
            }
        }
    }
}
close $out
"""


class Unreadable(Exception):
    pass


def need(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    return path


def read_classes(cell_liberty, sram_liberty):
    """Masters by class: registers (flip-flops and latches), clock gates, all cells, SRAMs."""
    registers, gates, cells, srams = set(), set(), set(), set()
    for path, memories in ((cell_liberty, False), (sram_liberty, True)):
        name = None
        for line in need(Path(path)).read_text(errors="replace").splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                name = match.group(1)
                cells.add(name)
                continue
            if name is None:
                continue
            if re.match(r"\s*(ff|latch)\s*\(", line):
                registers.add(name)
            elif re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                gates.add(name)
            elif memories and re.match(r"\s*memory\s*\(", line):
                srams.add(name)
        if memories and not srams:
            raise Unreadable(f"{path}: no cell with a memory group")
    if not registers:
        raise Unreadable(f"{cell_liberty}: no flip-flop or latch")
    return registers - gates, gates, cells, srams


def read_instances(path):
    rows = []
    with open(need(path), newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        if next(reader, None) != INSTANCE_HEADER:
            raise Unreadable(f"{path}: the header is not {' '.join(INSTANCE_HEADER)}")
        for fields in reader:
            try:
                if len(fields) != 6 or not fields[0] or not fields[1]:
                    raise ValueError
                watts = [float(value) for value in fields[2:]]
                # internal power may be a little below zero (antenna diodes)
                if not all(math.isfinite(value) for value in watts) or min(watts[1:3]) < 0:
                    raise ValueError
                if not math.isclose(sum(watts[:3]), watts[3], rel_tol=1e-6, abs_tol=1e-15):
                    raise ValueError
            except ValueError:
                raise Unreadable(f"{path} line {reader.line_num}: cannot read '{chr(9).join(fields)}'") from None
            rows.append((fields[0], fields[1], *watts))
    if not rows:
        raise Unreadable(f"{path}: no instances")
    return rows


def read_clock_drivers(path):
    """Instances with an output on a clock net, as the timer propagated the SDC's clocks."""
    drivers, finished = set(), False
    with open(need(path)) as stream:
        for number, line in enumerate(stream, 1):
            text = line.rstrip("\n")
            words = text.split(" ", 2)
            if words[0] == "GROUP" and len(words) == 3 and words[1] in ("clock", "sequential"):
                if words[1] == "clock":
                    drivers.add(words[2])
            elif words[0] == "CLOCK" and len(text.split()) == 4:
                pass
            elif text == "SCRIPT FINISHED":
                finished = True
            else:
                raise Unreadable(f"{path} line {number}: cannot read '{text}'")
    if not finished:
        raise Unreadable(f"{path}: the clock listing did not finish")
    if not drivers:
        raise Unreadable(f"{path}: no instance drives a clock")
    return drivers


def group_power(rows, classes, drivers):
    registers, gates, cells, srams = classes
    totals = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    for name, cell, internal, switching, leakage, total in rows:
        if cell not in cells:
            raise Unreadable(f"instance {name}: master {cell} is in neither Liberty file")
        if cell in srams:
            group = "SRAMs"
        elif name in drivers or cell in gates or name.startswith(("clkbuf_", "clkload")):
            group = "clock tree"
        elif cell in registers:
            group = "registers"
        else:
            group = "logic"
        entry = totals[group]
        entry[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), 1):
            entry[index] += value
    return totals


def read_report(path):
    try:
        report = json.loads(need(path).read_text())
        figures = report["figures"]
        power = report["checks"]["power"]
        total = float(figures["power_mw"])
        items = {item["name"]: item["text"] for item in power["items"]}
        notes = power.get("notes", [])
        length = float(figures["workload_ns"])
    except (KeyError, TypeError, ValueError) as error:
        raise Unreadable(f"{path}: no power figures ({error})") from None
    match = re.fullmatch(r"([\d.]+) mW on the run (.+), mode (\S+), corner (\S+)", items.get("total", ""))
    if not match:
        raise Unreadable(f"{path}: cannot read the power item '{items.get('total')}'")
    window = "the whole run"
    for note in notes:
        found = re.fullmatch(r"activity is counted from ([\d.]+) to ([\d.]+) ns of the run's ([\d.]+)", note)
        if found:
            window = f"{float(found.group(1)):,.0f} to {float(found.group(2)):,.0f} ns of the run's " \
                     f"{float(found.group(3)):,.0f} ns"
    return {"power_mw": total, "workload": match.group(2), "mode": match.group(3), "corner": match.group(4),
            "window": window, "length_ns": length, "verdict": report.get("verdict")}


def read_log(path):
    """Supply voltage, total power and worst drop of one rail's solver log."""
    keys = {"Supply voltage": "volts", "Total power": "watts", "Worstcase IR drop": "drop"}
    found, finished = {}, False
    with open(need(path)) as stream:
        for line in stream:
            match = re.fullmatch(r"([A-Za-z ]+?)\s*:\s*(\S+)(?: [A-Z])?", line.strip())
            if match and match.group(1) in keys:
                try:
                    found[keys[match.group(1)]] = float(match.group(2))
                except ValueError:
                    raise Unreadable(f"{path}: cannot read '{line.strip()}'") from None
            finished |= line.strip() == "SCRIPT FINISHED"
    if not finished or len(found) != len(keys):
        raise Unreadable(f"{path}: the solver log is incomplete")
    return found


def read_voltages(path):
    """Per node: (x um, y um, volts)."""
    nodes = []
    with open(need(path), newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != VOLTAGE_HEADER:
            raise Unreadable(f"{path}: the header is not {','.join(VOLTAGE_HEADER)}")
        for fields in reader:
            try:
                if len(fields) != 6:
                    raise ValueError
                node = (fields[0], float(fields[3]), float(fields[4]), float(fields[5]))
                if not all(math.isfinite(value) for value in node[1:]):
                    raise ValueError
            except ValueError:
                raise Unreadable(f"{path} line {reader.line_num}: cannot read '{','.join(fields)}'") from None
            nodes.append(node)
    if not nodes:
        raise Unreadable(f"{path}: no nodes")
    return nodes


def read_segments(path):
    rows = []
    with open(need(path), newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != CURRENT_HEADER:
            raise Unreadable(f"{path}: the header is not {','.join(CURRENT_HEADER)}")
        for fields in reader:
            try:
                if len(fields) != 7 or not fields[0].strip() or not fields[3].strip():
                    raise ValueError
                row = (fields[0].strip(), float(fields[1]), float(fields[2]),
                       fields[3].strip(), float(fields[4]), float(fields[5]), abs(float(fields[6])))
                if not all(math.isfinite(value) for value in row[1:3] + row[4:]):
                    raise ValueError
            except ValueError:
                raise Unreadable(f"{path} line {reader.line_num}: cannot read '{','.join(fields)}'") from None
            rows.append(row)
    if not rows:
        raise Unreadable(f"{path}: no segments")
    return rows


def dump_pins(odb, nets, folder):
    script, table = Path(folder) / "pins.tcl", Path(folder) / "pins.tsv"
    settings = f"set odb {{{odb}}}\nset table {{{table}}}\nset nets {{{' '.join(nets)}}}\n"
    script.write_text(settings + PINS_TCL)
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not table.exists():
        raise Unreadable(f"openroad could not list the supply pins of {odb}:\n{result.stdout}{result.stderr}")
    return read_pins(table, nets)


def read_pins(path, nets):
    units, pins = None, defaultdict(list)
    with open(need(path)) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            try:
                if fields[0] == "units" and len(fields) == 2:
                    units = int(fields[1])
                    continue
                if fields[0] == "pin" and len(fields) == 7 and fields[1] in nets:
                    box = tuple(int(value) for value in fields[3:7])
                    if box[0] >= box[2] or box[1] >= box[3]:
                        raise ValueError
                    pins[fields[1]].append((fields[2], box))
                    continue
            except (ValueError, IndexError):
                pass
            raise Unreadable(f"{path} line {number}: cannot read '{line.rstrip()}'")
    if not units:
        raise Unreadable(f"{path}: no units line")
    for net in nets:
        if not pins[net]:
            raise Unreadable(f"{path}: {net} has no pin")
    return {net: [(layer, tuple(value / units for value in box)) for layer, box in sorted(
        boxes, key=lambda pin: (pin[1][0], pin[1][1]))] for net, boxes in pins.items()}


def tap_currents(net, pins, segments):
    """Amps through each pin: the segments with exactly one end on the pin's shape."""
    def on(pin, layer, x, y):
        box = pin[1]
        return layer == pin[0] and box[0] - 1e-3 <= x <= box[2] + 1e-3 and box[1] - 1e-3 <= y <= box[3] + 1e-3

    amps = [0.0] * len(pins)
    for row in segments:
        for index, pin in enumerate(pins):
            if on(pin, *row[0:3]) != on(pin, *row[3:6]):
                amps[index] += row[6]
    for index, value in enumerate(amps):
        if value <= 0:
            box = pins[index][1]
            raise Unreadable(f"{net}: no current leaves the pin at ({box[0]:.2f}, {box[1]:.2f})")
    return amps


def worst_drop(nodes, supply):
    worst = max(nodes, key=lambda node: abs(node[3] - supply))
    return abs(worst[3] - supply), worst


def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headings, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def run(arguments):
    folder = Path(arguments.folder)
    scale = arguments.scale
    if scale <= 0 or arguments.budget <= 0:
        raise Unreadable("the scale and the budget must be positive")

    # power by group
    report = read_report(folder / "report.json")
    classes = read_classes(arguments.liberty, arguments.sram_liberty)
    rows = read_instances(folder / "power/instances.tsv")
    drivers = read_clock_drivers(folder / "power/clocks.log")
    totals = group_power(rows, classes, drivers)
    total_w = sum(entry[4] for entry in totals.values())
    if not math.isclose(total_w * 1e3, report["power_mw"], rel_tol=1e-3):
        raise Unreadable(f"the instances add up to {total_w * 1e3:.3f} mW, the report says "
                         f"{report['power_mw']:.3f} mW")

    # rails
    logs = {net: read_log(folder / f"ir/{net}.log") for net in arguments.nets}
    supplies = {entry["volts"] for entry in logs.values() if entry["volts"] > 0}
    if len(supplies) != 1:
        raise Unreadable(f"the rails give {len(supplies)} supply voltages, not one")
    volts = supplies.pop()
    drops = {}
    for net in arguments.nets:
        drop, node = worst_drop(read_voltages(folder / f"ir/{net}.voltage.csv"), logs[net]["volts"])
        if abs(drop - logs[net]["drop"]) > max(5e-3 * logs[net]["drop"], 1e-5):
            raise Unreadable(f"{net}: the nodes give a worst drop of {drop * 1e3:.3f} mV, the solver log "
                             f"{logs[net]['drop'] * 1e3:.3f} mV")
        if not math.isclose(logs[net]["watts"] * 1e3, report["power_mw"], rel_tol=5e-3):
            raise Unreadable(f"{net}: the solver ran at {logs[net]['watts'] * 1e3:.2f} mW, the report says "
                             f"{report['power_mw']:.2f} mW")
        drops[net] = (drop, node)

    # taps
    with tempfile.TemporaryDirectory() as scratch:
        if arguments.pins:
            pins = read_pins(arguments.pins, set(arguments.nets))
        else:
            odb = Path(arguments.odb)
            pins = dump_pins(need(odb).resolve(), arguments.nets, scratch)
    taps = {}
    for net in arguments.nets:
        amps = tap_currents(net, pins[net], read_segments(folder / f"ir/{net}.current.csv"))
        expected = report["power_mw"] / volts
        if not math.isclose(sum(amps) * 1e3, expected, rel_tol=0.01):
            raise Unreadable(f"{net}: the pins carry {sum(amps) * 1e3:.2f} mA, the power needs {expected:.2f} mA")
        taps[net] = amps

    print(f"activity: {report['workload']}, {report['window']}; mode {report['mode']}, "
          f"corner {report['corner']}, {volts:g} V")
    print()
    print("Power by group")
    print()
    lines = [[group, f"{entry[0]:,}", f"{entry[1] * 1e3:.2f}", f"{entry[2] * 1e3:.2f}",
              f"{entry[3] * 1e3:.3f}", f"{entry[4] * 1e3:.2f}", f"{entry[4] / total_w:.1%}"]
             for group, entry in totals.items()]
    lines.append(["total", f"{sum(entry[0] for entry in totals.values()):,}",
                  f"{sum(entry[1] for entry in totals.values()) * 1e3:.2f}",
                  f"{sum(entry[2] for entry in totals.values()) * 1e3:.2f}",
                  f"{sum(entry[3] for entry in totals.values()) * 1e3:.3f}", f"{total_w * 1e3:.2f}", "100%"])
    print(table(["group", "instances", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)", "share"],
                lines))
    print()
    print(f"Static drop per rail, at the analysed power and at {scale:g} times (the drop scales linearly)")
    print()
    lines = []
    for net, (drop, node) in drops.items():
        lines.append([net, f"{drop * 1e3:.2f}", f"{drop / volts:.3%}", f"{drop * scale * 1e3:.2f}",
                      f"{drop * scale / volts:.3%}", f"{drop * scale / volts / (arguments.budget / 100):.0%}",
                      f"({node[1]:.2f}, {node[2]:.2f})"])
    print(table(["rail", "drop (mV)", "of supply", f"x{scale:g} (mV)", f"x{scale:g}", f"of {arguments.budget:g}%",
                 "worst node (um)"], lines))
    print()
    print(f"Current per supply pin, west to east, at the analysed power and at {scale:g} times")
    print()
    lines = []
    for net, amps in taps.items():
        for index, (pin, value) in enumerate(zip(pins[net], amps), 1):
            box = pin[1]
            lines.append([net, str(index), pin[0], f"{(box[0] + box[2]) / 2:.2f}", f"{(box[1] + box[3]) / 2:.2f}",
                          f"{box[2] - box[0]:.2f} x {box[3] - box[1]:.2f}", f"{value * 1e3:.2f}",
                          f"{value * scale * 1e3:.2f}", f"{value / sum(amps):.1%}"])
        lines.append([net, "all", "", "", "", "", f"{sum(amps) * 1e3:.2f}", f"{sum(amps) * scale * 1e3:.2f}", "100%"])
    print(table(["net", "pin", "layer", "x (um)", "y (um)", "size (um)", "current (mA)", f"x{scale:g} (mA)", "share"],
                lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="sign-off output folder, with report.json, power/ and ir/")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="database the sign-off run read, for the supply pins")
    source.add_argument("--pins", help="table of the supply pins, as written from the database")
    parser.add_argument("--liberty", default=str(CELL_LIBERTY), help="standard-cell Liberty, for the cell classes")
    parser.add_argument("--sram-liberty", default=str(SRAM_LIBERTY), help="SRAM Liberty")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the analysed power")
    parser.add_argument("--budget", type=float, default=2.0, help="allowed drop at the scaled power, percent")
    arguments = parser.parse_args()
    try:
        run(arguments)
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
