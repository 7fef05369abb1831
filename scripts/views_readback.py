#!/usr/bin/env python3
"""Reads every hand-off view back and fails on a mismatch."""
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
ROUTING = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# The stand-alone constraints must give the committed constraints' port slacks to the
# digits they are written with. The model is compared with the block timed as the model
# was written, and its arcs are written to 0.01 ps. An output of the model may further
# differ from the block by what a model cannot hold, for each port: its table gives the
# driver's delay at the net's whole capacitance with the wire folded in, where the
# block's delay calculation reads the driver at the wire's effective capacitance and adds
# the wire's own delay, so the two differ by a share of that wire delay; and it holds one
# clock-to-output delay for each edge, the late one, which a hold check at the top also
# reads, so its hold slack may be larger by the block's late less its early arrival at
# the port, which the block's own timing gives.
SDC_TOLERANCE = 0.0005
MODEL_TOLERANCE = 0.001

THREADS = "4"
TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "views_readback.tcl")
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def run(tool, step, out, **env):
    command = [tool, "-no_init", "-no_splash", "-threads", THREADS, "-exit", TCL]
    settings = dict(os.environ, BVTX_STEP=step, BVTX_OUT=out,
                    **{f"BVTX_{key.upper()}": value for key, value in env.items()})
    log = out + ".log"
    with open(log, "w") as handle:
        result = subprocess.run(command, env=settings, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0 or re.search(r"^(\[ERROR|Error)", text, re.M):
        fail(f"{step} session failed, see {log}")
        return []
    with open(out) as handle:
        return [line.rstrip("\n").split("\t") for line in handle if line.strip()]


def netlist_ports(path):
    ports = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", line)
            if match:
                direction, high, low, name = match.groups()
                ports[name] = (direction, None if high is None else (int(high), int(low)))
            elif line.startswith("endmodule") or re.match(r"\s*wire\b", line):
                break
    return ports


def bits(ports):
    names = {}
    for name, (direction, width) in ports.items():
        if width is None:
            names[name] = direction
        else:
            high, low = width
            for index in range(min(high, low), max(high, low) + 1):
                names[f"{name}[{index}]"] = direction
    return names


def slacks(rows):
    table = {}
    for row in rows:
        if row[0] == "slack":
            table[row[1]] = tuple(None if value == "INF" else float(value) for value in row[2:4])
    return table


def reference_slacks(views, mode, corner):
    path = os.path.join(views, "work", f"ports_{mode}_{corner}.tsv")
    with open(path) as handle:
        return slacks(["slack"] + line.rstrip("\n").split("\t") for line in handle if line.strip())


def compare(label, got, expected, tolerance, allowances=None, spreads=None):
    """Port slacks against the expected ones. A port may further differ by its measured
    allowance (setup, hold), and a bounded reset's setup may read pessimistic by its
    latency spread."""
    worst = 0.0
    checked = 0
    for port, reference in sorted(expected.items()):
        if port not in got:
            fail(f"{label}: no slack for {port}")
            continue
        extra = (allowances or {}).get(port, (0.0, 0.0))
        for kind, want, have, allowed in zip(("setup", "hold"), reference, got[port], extra):
            if want is None and have is None:
                continue
            if want is None or have is None:
                fail(f"{label}: {port} {kind} constrained on one side only ({want}, {have})")
                continue
            checked += 1
            limit = tolerance + allowed
            difference = have - want
            if kind == "setup" and port in (spreads or {}):
                difference = max(0.0, difference, -difference - spreads[port])
            worst = max(worst, abs(difference))
            if abs(difference) > limit:
                fail(f"{label}: {port} {kind} slack {have:.4f} against {want:.4f}, "
                     f"limit {limit * 1000:.1f} ps")
    print(f"{label}: {checked} port slacks, largest difference {worst * 1000:.1f} ps "
          f"(limit {tolerance * 1000:.1f} ps{' and the measured allowance' if allowances else ''})")


def allowance(corner, own, model, path):
    """Writes how much the block's own slack at each input falls below the model's."""
    worst = {"setup": (0.0, ""), "hold": (0.0, "")}
    with open(path, "w") as handle:
        handle.write("port\tsetup\thold\n")
        for port, reference in sorted(model.items()):
            terms = []
            for kind, want, have in zip(("setup", "hold"), reference, own.get(port, (None, None))):
                if want is None or have is None:
                    terms.append("")
                    continue
                term = want - have
                terms.append(f"{term:.4f}")
                if term > worst[kind][0]:
                    worst[kind] = (term, port)
            handle.write(f"{port}\t{terms[0]}\t{terms[1]}\n")
    print(f"{corner} model allowance at the inputs: setup {worst['setup'][0] * 1000:.0f} ps ({worst['setup'][1]}), "
          f"hold {worst['hold'][0] * 1000:.0f} ps ({worst['hold'][1]})")


def check_lef(views, work, ports):
    rows = run("openroad", "lef", f"{work}/lef.tsv", file=f"{views}/beaumaris_vtx.lef")
    if not rows:
        return
    pins = {row[1]: row for row in rows if row[0] == "pin"}
    expected = bits(ports)
    for name in sorted(set(expected) | set(SUPPLIES)):
        if name not in pins:
            fail(f"LEF: no pin {name}")
        elif not pins[name][4]:
            fail(f"LEF: pin {name} has no shape")
        elif name in SUPPLIES and pins[name][2] != SUPPLIES[name]:
            fail(f"LEF: {name} is {pins[name][2]}, not {SUPPLIES[name]}")
    for name in sorted(set(pins) - set(expected) - set(SUPPLIES)):
        fail(f"LEF: pin {name} is not a port of the netlist")
    obstructed = {row[1] for row in rows if row[0] == "obstruction"}
    for layer in ROUTING:
        if layer not in obstructed:
            fail(f"LEF: no obstruction on {layer}")
    kind = [row[1] for row in rows if row[0] == "class"]
    if kind != ["BLOCK"]:
        fail(f"LEF: class {kind}, not BLOCK")
    print(f"LEF: {len(pins)} pins, obstructions on {', '.join(sorted(obstructed))}")


def check_liberty(path, corner, ports, constrained):
    rows = run("sta", "liberty", f"{path}.tsv", file=path)
    if not rows:
        return None
    pins = {row[1]: row for row in rows if row[0] == "pin"}
    arcs = {(row[1], row[2], row[3]) for row in rows if row[0] == "arc"}
    expected = bits(ports)
    clocks = {"clk", "pclk"}
    for name in sorted(expected):
        if name not in pins:
            fail(f"{corner} Liberty: no pin {name}")
    for name in sorted(clocks):
        if name in pins and pins[name][3] != "1":
            fail(f"{corner} Liberty: {name} is not a clock")
        for role in ("min clock tree path", "max clock tree path"):
            if ("", name, role) not in arcs:
                fail(f"{corner} Liberty: no {role} arc on {name}")
    for name, direction in sorted(expected.items()):
        if name in clocks or name not in constrained:
            continue
        related = {(arc[0], arc[2]) for arc in arcs if arc[1] == name}
        if direction == "input":
            for role in ("setup", "hold"):
                if not any(source in clocks and kind == role for source, kind in related):
                    fail(f"{corner} Liberty: no {role} arc on {name}")
        elif not any(source in clocks and kind == "Reg Clk to Q" for source, kind in related):
            fail(f"{corner} Liberty: no clock to output arc on {name}")
    print(f"{corner} Liberty: {len(pins)} pins, {len(arcs)} arcs")
    return arcs


def write_top(path, ports):
    with open(path, "w") as handle:
        handle.write(f"module beaumaris_vtx_top ({', '.join(ports)});\n")
        for name, (direction, width) in ports.items():
            bus = "" if width is None else f"[{width[0]}:{width[1]}] "
            handle.write(f"  {direction} {bus}{name};\n")
        connections = ", ".join(f".{name}({name})" for name in ports)
        handle.write(f"  beaumaris_vtx u_block ({connections});\n")
        handle.write("endmodule\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--replace", action="append", default=[],
                        help="NAME=PATH reads PATH in place of the view NAME")
    args = parser.parse_args()
    global THREADS
    THREADS = args.threads
    start = time.time()
    views = os.path.abspath(args.views)
    work = os.path.join(views, "readback")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    # views under test, with any replacement
    files = {name: os.path.join(views, name) for name in os.listdir(views)}
    for item in args.replace:
        name, path = item.split("=", 1)
        files[name] = os.path.abspath(path)
        print(f"note: {name} is read from {path}")
    wanted = ["beaumaris_vtx.gds", "beaumaris_vtx.lef", "beaumaris_vtx.v", "beaumaris_vtx_pg.v"]
    wanted += [f"beaumaris_vtx_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    wanted += [f"beaumaris_vtx_{mode}_{corner}.sdc" for mode in MODES for corner in CORNERS]
    for name in wanted:
        if name not in files or os.path.getsize(files[name]) == 0:
            fail(f"missing or empty view {name}")
    if failures:
        return 1

    ports = netlist_ports(files["beaumaris_vtx.v"])
    if not {"clk", "pclk"} <= set(ports):
        fail("netlist: no clk or pclk port")
        return 1
    if netlist_ports(files["beaumaris_vtx_pg.v"]).keys() - ports.keys() != {"VDD", "VSS"}:
        fail("netlist with supplies: ports other than the plain netlist's and VDD, VSS")

    check_lef(views, work, ports)

    # A port is expected to have arcs where the block's own timing in func constrains it
    # (ports held by case analysis and unused bus bits have none).
    arcs = {}
    for corner in CORNERS:
        table = reference_slacks(views, "func", corner)
        constrained = {port for port, value in table.items() if value != (None, None)}
        arcs[corner] = check_liberty(files[f"beaumaris_vtx_{corner}.lib"], corner, ports,
                                     constrained)
    for corner in CORNERS[1:]:
        if arcs[corner] is not None and arcs[CORNERS[0]] is not None:
            if arcs[corner] != arcs[CORNERS[0]]:
                fail(f"{corner} Liberty: arcs differ from the {CORNERS[0]} model's")

    # A clock port's slack is the worst register path inside the block, which no model has.
    data_ports = set(bits(ports)) - {"clk", "pclk"}
    top_verilog = os.path.join(work, "beaumaris_vtx_top.v")
    write_top(top_verilog, ports)
    for corner in CORNERS:
        for mode in MODES:
            sdc = files[f"beaumaris_vtx_{mode}_{corner}.sdc"]
            with open(sdc) as handle:
                text = handle.read()
            if re.search(r"^\s*source\b|at_mean_arrival|/opt/signoff", text, re.M):
                fail(f"{mode} {corner} constraints are not stand-alone")
                continue
            rows = run("openroad", "constraints", os.path.join(work, f"sdc_{mode}_{corner}.tsv"),
                       corner=corner, file=sdc, odb=args.odb,
                       spef=files[f"beaumaris_vtx_{corner}.spef"])
            own = reference_slacks(views, mode, corner)
            compare(f"{mode} {corner} stand-alone constraints", slacks(rows), own, SDC_TOLERANCE)
            if mode != "func":
                continue
            top_sdc = os.path.join(work, f"top_{corner}.sdc")
            rows = run("openroad", "block", os.path.join(work, f"block_{corner}.tsv"),
                       corner=corner, file=os.path.join(views, "work", f"model_{corner}.sdc"),
                       odb=args.odb, top_sdc=top_sdc, spef=files[f"beaumaris_vtx_{corner}.spef"])
            if not rows:
                continue
            expected = {port: value for port, value in slacks(rows).items()
                        if port in data_ports}
            wires = {row[1]: float(row[2]) for row in rows if row[0] == "wire"}
            early = {row[1]: float(row[2]) for row in rows if row[0] == "early"}
            spreads = {row[1]: float(row[2]) for row in rows if row[0] == "spread"}

            # what a model cannot hold, for each output
            allowances = {}
            worst = {"wire": (0.0, ""), "early": (0.0, "")}
            for port in early:
                allowances[port] = (wires.get(port, 0.0), wires.get(port, 0.0) + early[port])
                for kind, value in (("wire", wires.get(port, 0.0)), ("early", early[port])):
                    if value > worst[kind][0]:
                        worst[kind] = (value, port)
            print(f"{corner} outputs: wire delay to the port up to "
                  f"{worst['wire'][0] * 1000:.1f} ps ({worst['wire'][1]}), the early arrival "
                  f"comes up to {worst['early'][0] * 1000:.1f} ps before the late one "
                  f"({worst['early'][1]})")
            rows = run("sta", "top", os.path.join(work, f"top_{corner}.tsv"), corner=corner,
                       file=files[f"beaumaris_vtx_{corner}.lib"], top_v=top_verilog,
                       top_sdc=top_sdc)
            compare(f"{corner} model in a top", slacks(rows), expected, MODEL_TOLERANCE,
                    allowances, spreads)
            allowance(corner, own, {port: value for port, value in expected.items()
                                    if bits(ports)[port] == "input"},
                      os.path.join(work, f"allowance_{corner}.tsv"))

    print(f"read-back took {time.time() - start:.0f} s")
    if failures:
        print(f"views read-back: {len(failures)} mismatches")
        return 1
    print("views read-back: every view matches")
    return 0


if __name__ == "__main__":
    sys.exit(main())
