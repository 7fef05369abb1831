#!/usr/bin/env python3
"""Trace every scan chain in the gate netlist and shift a pattern through all of them."""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HERE = os.path.join("tests", "scan")
RESULTS = os.path.join("build", "flow", "results", "ihp-sg13g2", "beaumaris_vtx", "base")
DEFAULT_DESIGNS = [os.path.join(RESULTS, "6_final.odb"), os.path.join(RESULTS, "3_place.odb")]
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_FILES = [
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
    os.path.join(KIT, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
]
SRAM_CORE = os.path.join(KIT, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
SCAN_PORTS = ("test_mode", "scan_en", "scan_in", "scan_out")
CHAINS = 8
PERIOD_NS = 1000.0 / 30.0
CLOCK_TO_Q_NS = 1.0
SIM_TIMEOUT_S = 900

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


class NetlistError(Exception):
    pass


def net_name(token):
    if token.startswith("\\") and SIMPLE_NAME.match(token[1:]):
        return token[1:]
    return token


def constant_bits(token):
    width, _, value = token.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join("xxxx" if digit == "x" else "zzzz" if digit == "z" else format(int(digit, 16), "04b")
                       for digit in digits)
    elif base == "o":
        text = "".join(format(int(digit, 8), "03b") for digit in digits)
    else:
        text = format(int(digits), "b")
    width = int(width) if width else len(text)
    text = text.rjust(width, "0")[-width:]
    return ["1'b" + bit for bit in text]


class Netlist:
    """One flat module as openroad's write_verilog writes it."""

    def __init__(self, path, cell_pins):
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.cell_pins = cell_pins
        self.name = None
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.statements = []
        self.parse()
        self.kinds = [cell_kind(cell, cell_pins.get(cell, {})) for _, cell, _, _ in self.instances]

    def parse(self):
        tokens = self.tokens
        position = 0
        start = 0
        while position < len(tokens):
            if tokens[position] == "endmodule":
                self.statements.append((start, position + 1, None))
                position += 1
                start = position
                continue
            if tokens[position] != ";":
                position += 1
                continue
            self.statement(start, position)
            position += 1
            start = position
        if self.name is None:
            raise NetlistError("no module in the netlist")

    def statement(self, start, end):
        words = self.tokens[start:end]
        kind = words[0]
        record = None
        if kind == "module":
            if self.name is not None:
                raise NetlistError(f"a second module {words[1]}: the netlist must be flat")
            self.name = words[1]
        elif kind in ("input", "output", "inout", "wire"):
            position = 1
            bounds = None
            if words[position] == "[":
                bounds = (int(words[position + 1]), int(words[position + 3]))
                position += 5
            for word in words[position:]:
                if word == ",":
                    continue
                name = net_name(word)
                if bounds:
                    self.ranges[name] = bounds
                if kind != "wire":
                    self.ports[name] = kind
        elif kind == "assign":
            equals = words.index("=")
            left, _ = self.expression(words, 1)
            right, _ = self.expression(words, equals + 1)
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)}: {' '.join(words)}")
            self.assigns.extend(zip(left, right))
        else:
            record = self.instance(words, start)
        self.statements.append((start, end + 1, record))

    def instance(self, words, start):
        cell = words[0]
        position = 1
        if words[position] == "#":
            position = self.skip_parentheses(words, position + 1)
        name = words[position].lstrip("\\")
        if words[position + 1] != "(":
            raise NetlistError(f"cannot read the statement: {' '.join(words[:8])}")
        position += 2
        pins = {}
        spans = {}
        while words[position] != ")":
            if words[position] == ",":
                position += 1
                continue
            if words[position] != ".":
                raise NetlistError(f"positional connection on {name}")
            pin = words[position + 1]
            if words[position + 2] != "(":
                raise NetlistError(f"cannot read pin {pin} of {name}")
            if words[position + 3] == ")":
                position += 4
                continue
            bits, after = self.expression(words, position + 3)
            pins[pin] = bits
            spans[pin] = (start + position + 3, start + after)
            position = after + 1
        index = len(self.instances)
        self.instances.append((name, cell, pins, spans))
        return index

    def skip_parentheses(self, words, position):
        depth = 0
        while True:
            if words[position] == "(":
                depth += 1
            elif words[position] == ")":
                depth -= 1
                if depth == 0:
                    return position + 1
            position += 1

    def expression(self, words, position):
        """Bits of one connection, most significant first, and the position after it."""
        word = words[position]
        if word == "{":
            bits = []
            position += 1
            while words[position] != "}":
                if words[position] == ",":
                    position += 1
                    continue
                part, position = self.expression(words, position)
                bits.extend(part)
            return bits, position + 1
        if "'" in word:
            return constant_bits(word), position + 1
        name = net_name(word)
        if position + 1 < len(words) and words[position + 1] == "[":
            high = int(words[position + 2])
            if words[position + 3] == ":":
                low = int(words[position + 4])
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position + 6
            return [f"{name}[{high}]"], position + 4
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position + 1
        return [name], position + 1

    def port_bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
        return [name]


def read_cell_pins(paths):
    pins = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for module, body in re.findall(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            directions = {}
            for direction, names in re.findall(r"\b(input|output|inout)\b\s*(?:\[[^\]]*\]\s*)?([\w\s,]+);", body):
                for name in re.findall(r"\w+", names):
                    directions[name] = direction
            pins[module] = directions
    return pins


def cell_kind(cell, pins):
    names = set(pins)
    if "GCLK" in names:
        return "clock_gate"
    if {"SCD", "SCE", "CLK", "D"} <= names:
        return "scan_flop"
    if {"CLK", "D"} <= names:
        return "flop"
    if "D" in names and ({"GATE"} & names or {"GATE_N"} & names):
        return "latch"
    if names == {"A", "X"} and ("buf" in cell or "dlygate" in cell):
        return "buffer"
    if names == {"A", "Y"} and "inv" in cell:
        return "inverter"
    return "other"


class Connectivity:
    def __init__(self, netlist):
        self.netlist = netlist
        self.parent = {}
        for left, right in netlist.assigns:
            self.join(left, right)
        self.drivers = {}
        self.conflicts = set()
        for name, direction in netlist.ports.items():
            if direction == "input":
                for bit in netlist.port_bits(name):
                    self.drive(bit, ("port", bit))
        for index, (name, cell, pins, _) in enumerate(netlist.instances):
            directions = netlist.cell_pins.get(cell)
            if directions is None:
                raise NetlistError(f"no model for cell {cell} of {name}")
            for pin, bits in pins.items():
                if directions.get(pin) == "output":
                    for bit in bits:
                        self.drive(bit, (index, pin))

    def root(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, left, right):
        left, right = self.root(left), self.root(right)
        if left != right:
            if right.startswith("1'b"):
                left, right = right, left
            self.parent[right] = left

    def drive(self, bit, driver):
        net = self.root(bit)
        if net in self.drivers:
            self.conflicts.add(net)
        self.drivers[net] = driver

    def pin_net(self, index, pin):
        bits = self.netlist.instances[index][2].get(pin)
        return self.root(bits[0]) if bits else None

    def describe(self, driver):
        if driver is None:
            return "nothing"
        if driver[0] == "port":
            return f"port {driver[1]}"
        name, cell, _, _ = self.netlist.instances[driver[0]]
        return f"{cell} {name}/{driver[1]}"

    def source_port(self, net):
        """The port behind a net through buffers and inverters, and the inversion on the way."""
        inverted = False
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "port":
                return (driver[1] if driver else None), inverted
            kind = self.netlist.kinds[driver[0]]
            if kind not in ("buffer", "inverter"):
                return self.describe(driver), inverted
            inverted ^= kind == "inverter"
            net = self.pin_net(driver[0], "A")
        return None, inverted


def trace_chain(connectivity, chain):
    """Walk back from scan_out through Q, SCD, buffers and lockup latches to scan_in."""
    netlist = connectivity.netlist
    net = connectivity.root(f"scan_out[{chain}]")
    flops = []
    latches = []
    inverted = False
    seen = set()
    while True:
        if net in seen:
            return flops[::-1], latches, inverted, f"the trace loops back on net {net}"
        seen.add(net)
        if net in connectivity.conflicts:
            return flops[::-1], latches, inverted, f"net {net} has more than one driver"
        driver = connectivity.drivers.get(net)
        if driver is None:
            return flops[::-1], latches, inverted, f"net {net} has no driver"
        if driver[0] == "port":
            if driver[1] == f"scan_in[{chain}]":
                return flops[::-1], latches, inverted, None
            return flops[::-1], latches, inverted, f"the trace reaches port {driver[1]}"
        index, pin = driver
        kind = netlist.kinds[index]
        if kind == "buffer":
            net = connectivity.pin_net(index, "A")
        elif kind == "inverter":
            inverted = not inverted
            net = connectivity.pin_net(index, "A")
        elif kind == "scan_flop" and pin in ("Q", "Q_N"):
            flops.append(index)
            inverted ^= pin == "Q_N"
            net = connectivity.pin_net(index, "SCD")
        elif kind == "latch" and pin in ("Q", "Q_N"):
            latches.append(index)
            inverted ^= pin == "Q_N"
            net = connectivity.pin_net(index, "D")
        else:
            return flops[::-1], latches, inverted, f"the trace reaches {connectivity.describe(driver)}"
        if net is None:
            return flops[::-1], latches, inverted, f"{connectivity.describe(driver)} has no input net"


def write_simulation_netlist(netlist, path):
    """The netlist again, with every flop and latch output delayed by CLOCK_TO_Q_NS."""
    # outputs lag the clock edge, since with zero-delay cells a flop a few buffers down
    # the clock tree would otherwise take its neighbour's new value
    tokens = netlist.tokens
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        delayed = 0
        for start, end, record in netlist.statements:
            words = tokens[start:end]
            if record is not None and netlist.kinds[record] in ("scan_flop", "flop", "latch"):
                spans = netlist.instances[record][3]
                outputs = [pin for pin in ("Q", "Q_N") if pin in spans]
                for pin in sorted(outputs, key=lambda pin: spans[pin][0], reverse=True):
                    first, last = spans[pin]
                    wire = f"scan_flush_q{delayed}"
                    delayed += 1
                    handle.write(f"wire {wire};\n")
                    handle.write(f"assign #{CLOCK_TO_Q_NS} {' '.join(tokens[first:last])} = {wire};\n")
                    words = words[:first - start] + [wire] + words[last - start:]
            handle.write(" ".join(words) + "\n")


def write_instance(netlist, path, clock, resets):
    connections = []
    for name, direction in netlist.ports.items():
        if name == clock:
            connections.append(f".{name}(clk)")
        elif name in resets:
            connections.append(f".{name}({'!' if resets[name] == 'low' else ''}reset)")
        elif name in SCAN_PORTS:
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    with open(path, "w") as handle:
        handle.write(f"{netlist.name} dut (\n  " + ",\n  ".join(connections) + "\n);\n")


def make_patterns(length):
    """0011 repeated, with a lone one in a quiet window placed apart for each chain."""
    patterns = []
    for chain in range(CHAINS):
        bits = [(position >> 1) & 1 for position in range(length)]
        window = 16 + 20 * chain
        for position in range(window, window + 17):
            bits[position] = 0
        bits[window + 8] = 1
        patterns.append(bits)
    return patterns


def find_latency(column, pattern):
    for latency in range(len(column) - len(pattern) + 1):
        if all(column[latency + position] == str(bit) for position, bit in enumerate(pattern)):
            return latency
    return None


def netlist_from_database(database, edit, out):
    stem = os.path.splitext(os.path.basename(database))[0]
    copy = os.path.join(out, "db", stem + ".odb")
    os.makedirs(os.path.dirname(copy), exist_ok=True)
    if os.path.abspath(database) != os.path.abspath(copy):
        shutil.copyfile(database, copy)
    if edit:
        stem += "_" + os.path.splitext(os.path.basename(edit))[0]
    netlist = os.path.join(out, stem + ".v")
    environment = dict(os.environ, SCAN_DB=copy, SCAN_NETLIST=netlist, SCAN_EDIT=edit or "")
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit",
                          os.path.join(HERE, "write_netlist.tcl")],
                         env=environment, capture_output=True, text=True, timeout=600)
    with open(os.path.join(out, stem + "_netlist.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    if run.returncode != 0 or not os.path.exists(netlist):
        raise NetlistError(f"openroad could not write the netlist of {database}:\n"
                           + "\n".join((run.stdout + run.stderr).splitlines()[-10:]))
    for line in run.stdout.splitlines():
        if line.startswith("scan case:"):
            print(line)
    return netlist, stem


def simulate(netlist, image_stem, out, patterns, cycles, clock, resets):
    simulation_netlist = os.path.join(out, image_stem + "_sim.v")
    write_simulation_netlist(netlist, simulation_netlist)
    include = os.path.join(out, image_stem + "_include")
    os.makedirs(include, exist_ok=True)
    write_instance(netlist, os.path.join(include, "scan_flush_dut.svh"), clock, resets)
    stimulus = os.path.join(out, image_stem + "_pattern.mem")
    with open(stimulus, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[chain][cycle]) if cycle < len(patterns[chain]) else "0"
                                 for chain in reversed(range(CHAINS))) + "\n")

    sram_models = sorted({cell for _, cell, _, _ in netlist.instances if cell.startswith("RM_IHPSG13")})
    sources = CELL_FILES + [SRAM_CORE] + [
        os.path.join(KIT, "sg13g2_sram", "verilog", cell + ".v") for cell in sram_models
    ] + [simulation_netlist, os.path.join(HERE, "scan_flush_tb.sv")]
    image = os.path.join(out, image_stem + ".vvp")
    build = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-I", include, "-s", "scan_flush_tb",
                            "-o", image] + sources, capture_output=True, text=True, timeout=SIM_TIMEOUT_S)
    with open(os.path.join(out, image_stem + "_iverilog.log"), "w") as handle:
        handle.write(build.stdout + build.stderr)
    if build.returncode != 0:
        raise NetlistError("the netlist does not compile in Icarus:\n"
                           + "\n".join((build.stdout + build.stderr).splitlines()[-10:]))

    run = subprocess.run(["vvp", "-n", image, f"+pattern={stimulus}", f"+cycles={cycles}",
                          f"+period_ns={PERIOD_NS}"],
                         capture_output=True, text=True, timeout=SIM_TIMEOUT_S)
    with open(os.path.join(out, image_stem + "_sim.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    samples = {}
    for line in run.stdout.splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "SCAN":
            samples[int(fields[1])] = fields[2][::-1].lower()
    if run.returncode != 0 or sorted(samples) != list(range(cycles)):
        raise NetlistError(f"the simulation ended after {len(samples)} of {cycles} cycles:\n"
                           + "\n".join((run.stdout + run.stderr).splitlines()[-10:]))
    return [samples[cycle] for cycle in range(cycles)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", nargs="?", help="database (.odb) or gate netlist (.v)")
    parser.add_argument("--edit", help="Tcl that openroad sources on the database before the netlist is written")
    parser.add_argument("--out", default=os.path.join("build", "scan"))
    args = parser.parse_args()
    design = os.path.abspath(args.design) if args.design else None
    edit = os.path.abspath(args.edit) if args.edit else None
    out = os.path.abspath(args.out)

    os.chdir(ROOT)
    started = time.time()
    os.makedirs(out, exist_ok=True)
    design = design or next((path for path in DEFAULT_DESIGNS if os.path.exists(path)), None)
    if design is None:
        raise NetlistError("no database given and the flow has none: " + ", ".join(DEFAULT_DESIGNS))
    if not os.path.exists(design):
        raise NetlistError(f"{design} does not exist")
    if edit and not os.path.exists(edit):
        raise NetlistError(f"{edit} does not exist")
    print(f"design: {os.path.relpath(design)}" + (f", edited by {os.path.relpath(edit)}" if edit else ""))
    if design.endswith(".odb"):
        netlist_path, stem = netlist_from_database(design, edit, out)
    elif edit:
        raise NetlistError("--edit needs a database")
    else:
        netlist_path, stem = design, os.path.splitext(os.path.basename(design))[0]

    cell_pins = read_cell_pins(CELL_FILES + [
        os.path.join(KIT, "sg13g2_sram", "verilog", name)
        for name in sorted(os.listdir(os.path.join(KIT, "sg13g2_sram", "verilog")))
    ])
    netlist = Netlist(netlist_path, cell_pins)
    for port in SCAN_PORTS:
        if port not in netlist.ports:
            raise NetlistError(f"the netlist has no port {port}")
    connectivity = Connectivity(netlist)
    failures = []

    # connectivity
    # spare flops of the ECO base are on no chain by design
    spare_flops = [index for index, kind in enumerate(netlist.kinds)
                   if kind in ("scan_flop", "flop") and netlist.instances[index][0].startswith("spare_")]
    scan_flops = [index for index, kind in enumerate(netlist.kinds)
                  if kind == "scan_flop" and index not in spare_flops]
    other_flops = [index for index, kind in enumerate(netlist.kinds)
                   if kind == "flop" and index not in spare_flops]
    chains = []
    owner = {}
    for chain in range(CHAINS):
        flops, latches, inverted, fault = trace_chain(connectivity, chain)
        chains.append((flops, latches, inverted, fault))
        for index in flops:
            owner.setdefault(index, []).append(chain)
        if fault:
            failures.append(f"chain {chain}")
    shared = [index for index, members in owner.items() if len(members) > 1]
    unchained = [index for index in scan_flops + other_flops if index not in owner]

    enables = {}
    for index in scan_flops:
        source = connectivity.source_port(connectivity.pin_net(index, "SCE"))
        if source != ("scan_en", False):
            enables.setdefault(source, []).append(index)

    # shift
    longest = max([len(flops) for flops, _, _, _ in chains] + [-(-len(scan_flops) // CHAINS)])
    length = longest + 48
    cycles = length + longest + 8
    patterns = make_patterns(length)
    with open("design.json") as handle:
        design_json = json.load(handle)
    clock = design_json["clocks"][0]["port"]
    resets = {design_json["reset"]["port"]: design_json["reset"]["active"]}
    resets.update({reset["port"]: reset["active"] for reset in design_json.get("more_resets") or []})
    samples = simulate(netlist, stem, out, patterns, cycles, clock, resets)

    for chain, (flops, latches, inverted, fault) in enumerate(chains):
        expected = [bit ^ inverted for bit in patterns[chain]]
        column = [sample[chain] for sample in samples]
        latency = find_latency(column, expected)
        if fault:
            text = f"chain {chain}: broken {len(flops)} flops back from scan_out[{chain}], {fault}"
        else:
            text = f"chain {chain}: {len(flops)} flops"
        if latches:
            text += f" and {len(latches)} lockup latches"
        if inverted:
            text += ", inverting"
        window = column[len(flops):len(flops) + length]
        wrong = sum(1 for position, bit in enumerate(expected) if window[position] != str(bit))
        unknown = sum(1 for value in column[len(flops):len(flops) + length] if value not in "01")
        if latency is None:
            text += f"; shift: pattern not found, {wrong} of {length} bits wrong and {unknown} unknown"
            text += f" after {len(flops)} cycles"
        else:
            text += f"; shift: pattern out after {latency} cycles, {length} bits"
        passed = fault is None and latency == len(flops)
        if not passed and f"chain {chain}" not in failures:
            failures.append(f"chain {chain}")
        print(text + (": PASS" if passed else ": FAIL"))

    total = sum(len(flops) for flops, _, _, _ in chains)
    print(f"scan flops: {len(scan_flops)} in the netlist, {total} on chains, "
          f"{len(other_flops)} flops without scan, {len(spare_flops)} spare flops apart")
    for label, indices in (("on no chain", unchained), ("on two chains", shared)):
        if indices:
            failures.append(f"{len(indices)} flops {label}")
            names = ", ".join(netlist.instances[index][0] for index in indices[:5])
            print(f"{len(indices)} flops {label}: {names}" + (", ..." if len(indices) > 5 else ""))
    for (source, inverted), indices in enables.items():
        failures.append(f"{len(indices)} scan enables from {source}")
        print(f"{len(indices)} scan flops take SCE from {source}{' inverted' if inverted else ''}, "
              f"such as {netlist.instances[indices[0]][0]}")
    print(f"time: {time.time() - started:.0f} s")
    return failures


if __name__ == "__main__":
    try:
        failures = main()
    except Exception as error:
        print(f"scan flush: {error}")
        failures = ["error"]
    print("SCAN FLUSH FAIL" if failures else "SCAN FLUSH PASS")
    sys.exit(1 if failures else 0)
