#!/usr/bin/env python3
"""Clock tree structure, latency and skew by group, and hold buffers of a saved database."""

import argparse
import os
import re
import statistics
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM_DIR = FLOW_HOME / "platforms" / "ihp-sg13g2"
SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"
SRAM_LIB = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lib"
CORNERS = {
    "slow": [PLATFORM_DIR / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib", SRAM_LIB / f"{SRAM}_slow_1p08V_125C.lib"],
    "typ": [PLATFORM_DIR / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib", SRAM_LIB / f"{SRAM}_typ_1p20V_25C.lib"],
    "fast": [PLATFORM_DIR / "lib" / "sg13g2_stdcell_fast_1p32V_m40C.lib", SRAM_LIB / f"{SRAM}_fast_1p32V_m55C.lib"],
}
# spare flops have their clock pins on ties, apart from the tree
SPARE_FLOP = re.compile(r"spare_\d+_flop/CLK")
# spare cells as the floorplan's spare step names them, spare_<cluster>_<kind>
SPARE_CELL = re.compile(r"spare_\d+_\w+")
REGION_COLUMNS = 4
REGION_ROWS = 2

# The tree is walked from every clock port in odb, through buffers, inverters, clock gates
# (CLK to GCLK) and the test clock mux (both data inputs). Arrivals are late ones from the
# rising edge at the port, with the SDC's derates, as in clock_report.py.
TCL = r"""
foreach lib $::env(CLOCK_GROUPS_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_GROUPS_DB)
source $::env(BVTX_ROOT)/flow/layer_rc.tcl
if {$::env(CLOCK_GROUPS_EDIT) ne ""} {
  source $::env(CLOCK_GROUPS_EDIT)
}
set block [ord::get_db_block]
proc emit {args} {
  puts [join $args \t]
}
set ::clock_tree_built 1
read_sdc $::env(BVTX_ROOT)/constraints/beaumaris_vtx_$::env(CLOCK_GROUPS_MODE).sdc

# cell roles
proc role {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  set name [$master getName]
  if {[string match *lgcp* $name]} {
    return gate
  }
  if {[string match *mux2* $name]} {
    return mux
  }
  if {[string match *antenna* $name]} {
    return antenna
  }
  set inputs {}
  set outputs {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {SIGNAL CLOCK}} continue
    if {[$term getIoType] eq "INPUT"} {
      lappend inputs [$term getName]
    } elseif {[$term getIoType] eq "OUTPUT"} {
      lappend outputs [$term getName]
    }
  }
  if {[llength $inputs] == 1 && [llength $outputs] == 1} {
    return [expr {[string match *inv* $name] ? "inverter" : "buffer"}]
  }
  return other
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc output_of {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [[$pin getMTerm] getSigType] in {SIGNAL CLOCK}} {
      return $pin
    }
  }
  return NULL
}

set die [$block getDieArea]
emit DIE [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]

# tree walk from each clock port
# A node's path holds the tree cells from the port down to it. Clock gates and the test
# clock mux count as levels, like buffers, since each is a stage of clock delay.
proc walk {net root level path} {
  global seen_nets
  if {[dict exists $seen_nets [list $root [$net getName]]]} return
  dict set seen_nets [list $root [$net getName]] $net
  set driver [$net getFirstOutput]
  set from [expr {$driver eq "NULL" ? [list $root 0 0] : [list [[$driver getInst] getName] {*}[center [$driver getInst]]]}]
  set routed [expr {[$net getWire] ne "NULL"}]
  emit NET $root [$net getName] $level [expr {[llength [$net getITerms]] - ($driver ne "NULL")}] $routed [lindex $from 0]
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set kind [role $inst]
    set name [$inst getName]
    set term [[$pin getMTerm] getName]
    lassign [center $inst] x y
    set distance [expr {abs($x - [lindex $from 1]) + abs($y - [lindex $from 2])}]
    if {$kind in {buffer inverter} || ($kind eq "gate" && $term eq "CLK") || ($kind eq "mux" && $term in {A0 A1})} {
      set output [output_of $inst]
      set load [expr {$output eq "NULL" || [$output getNet] eq "NULL"}]
      emit CELL $root $name [[$inst getMaster] getName] $kind $term [expr {$level + 1}] $x $y $distance $load [join $path ,]
      if {!$load} {
        walk [$output getNet] $root [expr {$level + 1}] [concat $path [list $name]]
      }
    } else {
      emit SINK $root $name/$term [[$inst getMaster] getName] $kind $level $x $y $distance [join $path ,]
    }
  }
}

set seen_nets {}
set roots {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      emit ERROR "clock [get_name $clock] has no port [get_full_name $source] in the database"
      continue
    }
    if {[get_full_name $source] ni $roots} {
      lappend roots [get_full_name $source]
      walk [$port getNet] [get_full_name $source] 0 {}
    }
  }
}

# wire length of the tree nets
set tree_nets [lsort -unique [dict values $seen_nets]]
set routed {}
foreach net $tree_nets {
  if {[$net getWire] ne "NULL"} {
    lappend routed [$net getName]
  }
}
set routed_nets {}
foreach name $routed {
  lappend routed_nets [get_nets $name]
}
if {[llength $routed_nets]} {
  report_wire_length -net $routed_nets -detailed_route -file $::env(CLOCK_GROUPS_WIRE)
}

# buffers outside the clock tree, with their loads
foreach inst [$block getInsts] {
  if {[role $inst] ne "buffer"} continue
  set input [$inst findITerm A]
  set output [output_of $inst]
  if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getSigType] eq "CLOCK"} continue
  set loads {}
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    foreach pin [[$output getNet] getITerms] {
      if {[$pin isInputSignal]} {
        lappend loads "[[$pin getInst] getName]/[[$pin getMTerm] getName]:[[[$pin getInst] getMaster] getName]"
      }
    }
    foreach port [[$output getNet] getBTerms] {
      lappend loads "[$port getName]:port"
    }
  }
  set driver ""
  if {[[$input getNet] getFirstOutput] ne "NULL"} {
    set driver [[[[$input getNet] getFirstOutput] getInst] getName]
  }
  set area [expr {[ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
  emit BUFFER [$inst getName] [[$inst getMaster] getName] $area {*}[center $inst] $driver [join $loads ,]
}

# every register clock pin, clocked or not
foreach pin [all_registers -clock_pins] {
  emit REGISTER [get_full_name $pin]
}

if {$::env(CLOCK_GROUPS_TIMING) eq "0"} {
  emit DONE
  exit
}

# arrivals
if {$::env(CLOCK_GROUPS_SPEF) ne ""} {
  read_spef $::env(CLOCK_GROUPS_SPEF)
  emit PARASITICS spef
} elseif {[grt::have_routes]} {
  # a globally routed database: its wires on the layers that the router gave them
  source $::env(BVTX_ROOT)/flow/routing_layers.tcl
  estimate_parasitics -global_routing
  emit PARASITICS global_routing
} else {
  estimate_parasitics -placement
  emit PARASITICS placement
}

# registers on port paths; resets, scan enable and test mode reach every register
set quiet_ports {rst_n presetn scan_en test_mode}
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni $quiet_ports} {
    lappend inputs $port
  }
}
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  emit PORTREG [get_full_name $cell]
}

set pins {}
foreach net $tree_nets {
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    lappend pins $pin
  }
}
foreach pin [concat [all_registers -clock_pins] $pins] {
  foreach clock [get_property $pin clocks] {
    emit ARRIVAL [get_name $clock] [get_full_name $pin] [get_property $pin arrival_max_rise] \
      [get_property $pin arrival_min_rise] [get_property $pin slew_max]
  }
}
emit DONE
"""


def fail(message):
    sys.exit(f"clock groups: {message}")


def clean(name):
    return name.replace("\\", "")


def unit_of(name):
    head = clean(name).split("/")
    return head[0] if len(head) > 2 else "top"


def run_openroad(database, mode, corner, spef, edit, timing, threads):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(TCL)
        script = handle.name
    wire = script[:-4] + "_wire.csv"
    environment = dict(os.environ, BVTX_ROOT=str(ROOT), PLATFORM_DIR=str(PLATFORM_DIR),
                       CLOCK_GROUPS_LIBS=" ".join(str(path) for path in CORNERS[corner]),
                       CLOCK_GROUPS_DB=str(database), CLOCK_GROUPS_MODE=mode, BVTX_RC_CORNER=corner,
                       CLOCK_GROUPS_SPEF=str(spef or ""), CLOCK_GROUPS_EDIT=str(edit or ""),
                       CLOCK_GROUPS_TIMING="1" if timing else "0", CLOCK_GROUPS_WIRE=wire)
    try:
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", script],
                             env=environment, capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        fail(f"openroad timed out at the {corner} corner")
    finally:
        os.unlink(script)
    tail = "\n".join((run.stdout + run.stderr).splitlines()[-15:])
    if run.returncode != 0 or not run.stdout.rstrip().endswith("DONE"):
        fail(f"openroad failed at the {corner} corner:\n{tail}")
    data = parse(run.stdout, corner)

    # routed length of the tree nets, none on a database before routing
    if os.path.exists(wire):
        with open(wire) as handle:
            for line in handle.read().splitlines()[1:]:
                words = line.split()
                if len(words) < 3 or words[0] != "drt:":
                    fail(f"unparsed wire length line: {line}")
                data["wire"][clean(words[1])] = float(words[2])
        os.unlink(wire)
    routed = [key for key, net in data["nets"].items() if net["routed"]]
    if routed and not data["wire"]:
        fail(f"no wire length of the {len(routed)} routed tree nets")
    return data


def parse(text, corner):
    data = {"die": None, "nets": {}, "cells": {}, "sinks": [], "wire": {}, "buffers": [],
            "port_cells": set(), "registers": set(), "spares": set(), "arrivals": {}, "parasitics": None}
    for line in text.splitlines():
        if line.startswith("[ERROR") or line.startswith("[WARNING STA-0361]"):
            fail(f"openroad at the {corner} corner: {line}")
        if line.startswith("[") or not line.strip():
            continue
        fields = line.split("\t")
        tag = fields[0]
        try:
            if tag == "DIE":
                data["die"] = (float(fields[1]), float(fields[2]))
            elif tag == "NET":
                root, name, level, fanout, routed, driver = fields[1:7]
                data["nets"][(root, clean(name))] = {"level": int(level), "fanout": int(fanout),
                                                     "routed": routed == "1", "driver": clean(driver)}
            elif tag == "CELL":
                root, name, master, kind, term, level, x, y, distance, load, path = fields[1:12]
                data["cells"][(root, clean(name))] = {
                    "master": master, "kind": kind, "term": term, "level": int(level), "x": float(x),
                    "y": float(y), "distance": float(distance), "dummy": load == "1",
                    "path": [clean(item) for item in path.split(",") if item]}
            elif tag == "SINK":
                root, pin, master, kind, level, x, y, distance, path = fields[1:10]
                data["sinks"].append({
                    "root": root, "pin": clean(pin), "master": master, "kind": kind, "level": int(level),
                    "x": float(x), "y": float(y), "distance": float(distance),
                    "path": [clean(item) for item in path.split(",") if item]})
            elif tag == "BUFFER":
                name, master, area, x, y, driver, loads = fields[1:8]
                data["buffers"].append({
                    "name": clean(name), "master": master, "area": float(area), "x": float(x), "y": float(y),
                    "driver": clean(driver),
                    "loads": [tuple(clean(item).rsplit(":", 1)) for item in loads.split(",") if item]})
            elif tag == "PARASITICS":
                data["parasitics"] = fields[1]
            elif tag == "PORTREG":
                data["port_cells"].add(clean(fields[1]))
            elif tag == "REGISTER":
                pin = clean(fields[1])
                data["spares" if SPARE_FLOP.fullmatch(pin) else "registers"].add(pin)
            elif tag == "ARRIVAL":
                clock, pin, late, early, slew = fields[1:6]
                data["arrivals"][(clock, clean(pin))] = (float(late), float(early), float(slew))
            elif tag == "ERROR":
                fail(f"{fields[1]} ({corner} corner)")
            elif tag != "DONE":
                raise ValueError(tag)
        except ValueError:
            fail(f"unparsed line from openroad at the {corner} corner: {line}")
    if data["die"] is None or not data["sinks"]:
        fail(f"no clock tree found from the clock ports at the {corner} corner")
    return data


def region(data, x, y):
    width, height = data["die"]
    column = min(int(x / width * REGION_COLUMNS), REGION_COLUMNS - 1)
    row = min(int(y / height * REGION_ROWS), REGION_ROWS - 1)
    return f"x{column}y{row}"


def check_tree(data, timing):
    walked = {sink["pin"] for sink in data["sinks"]}
    clocked_spares = sorted(data["spares"] & walked)
    if clocked_spares:
        fail(f"{len(clocked_spares)} spare flops are on the clock tree, such as {', '.join(clocked_spares[:5])}")
    missing = sorted(data["registers"] - walked)
    if missing:
        fail(f"{len(missing)} register clock pins are not reached from a clock port, "
             f"such as {', '.join(missing[:5])}")
    if timing and data["parasitics"] is None:
        fail("openroad did not say which parasitics it timed with")
    if timing:
        clocked = {pin for _, pin in data["arrivals"]}
        unclocked = sorted(data["registers"] - clocked)
        if unclocked:
            fail(f"{len(unclocked)} register clock pins have no clock arrival, such as {', '.join(unclocked[:5])}")


def structure(data):
    lines = ["clock tree structure"]
    trunk_drivers = defaultdict(set)
    for (root, name), cell in data["cells"].items():
        if cell["path"]:
            trunk_drivers[root].add(cell["path"][-1])
    for root in sorted({root for root, _ in data["nets"]}):
        cells = {name: cell for (owner, name), cell in data["cells"].items() if owner == root}
        nets = {name: net for (owner, name), net in data["nets"].items() if owner == root}
        sinks = [sink for sink in data["sinks"] if sink["root"] == root]
        families = Counter()
        for name, cell in cells.items():
            if cell["dummy"]:
                families["dummy loads"] += 1
            elif cell["kind"] in ("gate", "mux"):
                families[{"gate": "clock gates", "mux": "test clock mux"}[cell["kind"]]] += 1
            elif name.startswith("clkbuf_far_"):
                families["own leaf buffers"] += 1
            elif name.startswith("delaybuf_"):
                families["delay buffers"] += 1
            else:
                families["tree buffers"] += 1
        kinds = Counter(sink["kind"] if sink["kind"] != "other" else "registers" for sink in sinks)
        lines.append(f"from port {root}: " + ", ".join(f"{count} {family}" for family, count in sorted(families.items()))
                     + "; sinks " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
        routed = any(net["routed"] for net in nets.values())
        lines.append(f"{'level':>5} {'cells':>6} {'masters':34} {'nets':>5} {'fanout':>11} {'wire um':>10}"
                     f" {'longest':>8} {'sinks':>6}")
        for level in sorted({net["level"] for net in nets.values()}):
            here = [cell for cell in cells.values() if cell["level"] == level and not cell["dummy"]]
            masters = Counter(cell["master"].replace("sg13g2_", "") for cell in here)
            driven = [name for name, net in nets.items() if net["level"] == level]
            fanouts = [nets[name]["fanout"] for name in driven]
            wires = [data["wire"].get(name, 0.0) for name in driven]
            ending = sum(1 for sink in sinks if sink["level"] == level)
            text = " ".join(f"{master}:{count}" for master, count in masters.most_common(3))
            wire = f"{sum(wires):10.0f} {max(wires):8.0f}" if routed else f"{'unrouted':>10} {'':>8}"
            lines.append(f"{level:5d} {len(here):6d} {text:34} {len(driven):5d} "
                         f"{statistics.mean(fanouts):5.1f} {max(fanouts):5d} {wire} {ending:6d}")
    return lines


def register_groups(data, sink):
    """The groups that a register clock pin belongs to."""
    path = sink["path"]
    gates = [name for name in path if data["cells"][(sink["root"], name)]["kind"] == "gate"]
    groups = ["registers"]
    if sink["pin"].rsplit("/", 1)[0] in data["port_cells"]:
        groups.append("port registers")
    groups.append("gate " + gates[-1].rsplit("/u_cell", 1)[0] if gates else "ungated")
    if any(data["cells"][(sink["root"], name)]["kind"] == "mux" for name in path):
        groups.append("test clock mux branch")
    leaf = path[-1] if path else ""
    if leaf.startswith("clkbuf_far_"):
        groups.append("leaf: own buffer")
    elif leaf and any(cell["path"] and cell["path"][-1] == leaf and not cell["dummy"]
                      for (root, _), cell in data["cells"].items() if root == sink["root"]):
        groups.append("leaf: trunk net")
    else:
        groups.append("leaf: leaf net")
    groups.append(f"depth {len(path)}")
    groups.append("unit " + unit_of(sink["pin"]))
    groups.append("region " + region(data, sink["x"], sink["y"]))
    return groups


def latency(data, corner):
    """Rows of (clock, group, corner, pins, min, mean, max, skew, slew) and the register details."""
    trunk_leaves = defaultdict(set)
    for (root, _), cell in data["cells"].items():
        if cell["path"] and not cell["dummy"]:
            trunk_leaves[root].add(cell["path"][-1])
    members = defaultdict(list)
    details = []
    seen = set()
    for sink in data["sinks"]:
        if sink["kind"] == "macro":
            for (clock, pin), values in data["arrivals"].items():
                if pin == sink["pin"] and (clock, pin) not in seen:
                    seen.add((clock, pin))
                    members[(clock, "sram clock pins")].append(values + (sink["pin"],))
            continue
        if sink["pin"] not in data["registers"]:
            continue
        for clock in sorted({clock for clock, pin in data["arrivals"] if pin == sink["pin"]}):
            if (clock, sink["pin"]) in seen:
                continue
            seen.add((clock, sink["pin"]))
            values = data["arrivals"][(clock, sink["pin"])]
            groups = register_groups(data, sink)
            for group in groups:
                members[(clock, group)].append(values + (sink["pin"],))
            leaf = sink["path"][-1] if sink["path"] else None
            leaf_input = None
            if leaf:
                cell = data["cells"][(sink["root"], leaf)]
                leaf_input = data["arrivals"].get((clock, f"{leaf}/{cell['term']}"), (None,))[0]
            details.append({"clock": clock, "pin": sink["pin"], "arrival": values[0], "leaf": leaf,
                            "leaf_input": leaf_input, "distance": sink["distance"], "groups": groups})
    rows = []
    order = ["registers", "port registers", "sram clock pins", "ungated", "gate", "test clock mux branch",
             "leaf", "depth", "unit", "region"]
    def rank(key):
        clock, group = key
        first = next(index for index, prefix in enumerate(order) if group.startswith(prefix))
        number = group.split()[-1]
        return (clock, first, int(number) if number.isdigit() else 0, group)
    for clock, group in sorted(members, key=rank):
        pins = members[(clock, group)]
        values = [late for late, _, _, _ in pins]
        rows.append((clock, group, corner, len(values), min(values), statistics.mean(values), max(values),
                     max(values) - min(values), max(slew for _, _, slew, _ in pins)))
    return rows, details, members


def sources(details):
    """Skew of each branch split into the arrival at the leaf buffers and the leaf stage."""
    lines = [f"{'clock':6} {'branch':44} {'pins':>5} {'leaf in min':>11} {'max':>7} {'spread':>7}"
             f" {'stage min':>9} {'max':>7} {'spread':>7}"]
    branches = defaultdict(list)
    for item in details:
        if item["leaf_input"] is None:
            continue
        branch = next(group for group in item["groups"] if group.startswith(("gate ", "ungated")))
        branches[(item["clock"], branch)].append(item)
    for (clock, branch), items in sorted(branches.items()):
        inputs = [item["leaf_input"] for item in items]
        stages = [item["arrival"] - item["leaf_input"] for item in items]
        lines.append(f"{clock:6} {branch:44} {len(items):5d} {min(inputs):11.3f} {max(inputs):7.3f}"
                     f" {max(inputs) - min(inputs):7.3f} {min(stages):9.3f} {max(stages):7.3f}"
                     f" {max(stages) - min(stages):7.3f}")
    return lines


def extremes(details, count=5):
    lines = []
    for clock in sorted({item["clock"] for item in details}):
        ordered = sorted((item for item in details if item["clock"] == clock), key=lambda item: item["arrival"])
        for label, chosen in (("earliest", ordered[:count]), ("latest", ordered[-count:])):
            for item in chosen:
                branch = next(group for group in item["groups"] if group.startswith(("gate ", "ungated")))
                kind = next(group for group in item["groups"] if group.startswith("leaf:"))
                depth = next(group for group in item["groups"] if group.startswith("depth"))
                lines.append(f"{clock:6} {label:8} {item['arrival']:7.3f} {item['pin']} ({branch}, {depth}, "
                             f"{kind[6:]} {item['leaf']}, {item['distance']:.0f} um)")
    return lines


def hold_buffers(data, sram_master=SRAM):
    buffers = {item["name"]: item for item in data["buffers"]}
    named = {name for name in buffers if re.fullmatch(r"hold\d+", name.rsplit("/", 1)[-1])}
    # the spare kit's delay cells are no repair, and are counted apart
    spares = {name for name, item in buffers.items() if SPARE_CELL.fullmatch(name) and "dlygate" in item["master"]}
    delay_cells = {name for name, item in buffers.items() if "dlygate" in item["master"]} - spares
    counted = named | delay_cells

    # endpoints past any chain of buffers
    def endpoints(name, depth=0):
        found = []
        for pin, master in buffers[name]["loads"]:
            cell = pin.rsplit("/", 1)[0]
            if cell in buffers and depth < 100:
                found += endpoints(cell, depth + 1)
            else:
                found.append((pin, master))
        return found

    def kind(pin, master):
        term = pin.rsplit("/", 1)[-1].split("[")[0]
        if master == "port":
            return "output port"
        if master == sram_master:
            return f"SRAM {term}"
        if "dfr" in master or "dll" in master:
            return f"register {term}"
        return f"logic {master.replace('sg13g2_', '')}"

    by_kind, by_unit, by_region, by_master = Counter(), Counter(), Counter(), Counter()
    area = 0.0
    for name in sorted(counted):
        item = buffers[name]
        area += item["area"]
        by_master[item["master"]] += 1
        ends = endpoints(name)
        kinds = {kind(pin, master) for pin, master in ends}
        by_kind[kinds.pop() if len(kinds) == 1 else ("several" if kinds else "no load")] += 1
        units = {unit_of(pin) if master != "port" else "ports" for pin, master in ends}
        by_unit[units.pop() if len(units) == 1 else "several"] += 1
        by_region[region(data, item["x"], item["y"])] += 1
    chains = Counter()
    for name in counted:
        if buffers[name]["driver"] in counted:
            continue
        length, current = 1, name
        while True:
            following = [pin.rsplit("/", 1)[0] for pin, _ in buffers[current]["loads"]
                         if pin.rsplit("/", 1)[0] in counted]
            if len(following) != 1 or length > 100:
                break
            current = following[0]
            length += 1
        chains[length] += 1

    families = Counter()
    family_area = Counter()
    for item in data["buffers"]:
        family = re.sub(r"[\d_]+$", "", item["name"].rsplit("/", 1)[-1]) or item["name"]
        families[family] += 1
        family_area[family] += item["area"]

    lines = ["hold buffers",
             f"{len(counted)} cells, {area:.0f} um2: {len(named)} named hold<N> by repair_timing, "
             f"{len(delay_cells)} delay cells (dlygate), {len(named & delay_cells)} both; "
             f"{len(spares)} spare delay cells apart"]
    lines.append("masters: " + ", ".join(f"{master} {count}" for master, count in by_master.most_common()))
    lines.append("chains of hold buffers in series: " + ", ".join(
        f"{length} deep {count}" for length, count in sorted(chains.items())))
    for title, table in (("by the endpoint they delay", by_kind), ("by unit of the endpoint", by_unit),
                         (f"by region of the die ({REGION_COLUMNS} x {REGION_ROWS}, x0y0 lower left)", by_region)):
        lines.append(title)
        for key, count in table.most_common():
            lines.append(f"  {key:48} {count:6d}")
    lines.append("buffers outside the clock tree by name, as repair_design and repair_timing give them")
    for family, count in families.most_common():
        lines.append(f"  {family:48} {count:6d} {family_area[family]:10.0f} um2")
    figures = {"hold_buffers": len(counted), "hold_buffer_area_um2": round(area),
               "buffers_outside_clock_tree": len(data["buffers"])}
    return lines, figures


def extract(database, folder, threads):
    folder.mkdir(parents=True, exist_ok=True)
    stem = folder / database.stem
    environment = dict(os.environ, BVTX_DB_PATH=str(database), BVTX_SPEF_STEM=str(stem),
                       PLATFORM_DIR=str(PLATFORM_DIR))
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
                          str(ROOT / "flow" / "extract.tcl")], env=environment, capture_output=True, text=True)
    if run.returncode != 0:
        fail("extraction failed:\n" + "\n".join((run.stdout + run.stderr).splitlines()[-15:]))
    return str(stem)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("db", help="saved database, such as 4_cts.odb or 6_final.odb")
    parser.add_argument("--mode", choices=["func", "shift"], default="func")
    parser.add_argument("--corner", nargs="+", choices=list(CORNERS), default=["slow"])
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--spef-stem", help="STEM_<corner>.spef as flow/extract.tcl writes them")
    source.add_argument("--extract", metavar="FOLDER", help="extract the corners' parasitics into FOLDER first")
    parser.add_argument("--edit", help="Tcl sourced on the database before it is measured")
    parser.add_argument("--hold-only", action="store_true", help="tree structure and hold buffers, no timing")
    parser.add_argument("--threads", default="2")
    parser.add_argument("--out", help="also write the report here")
    parser.add_argument("--max-skew", type=float, help="target for clk over every register at the slow corner, ns")
    parser.add_argument("--max-mean", type=float, help="target for clk's mean register latency at the slow corner, ns")
    arguments = parser.parse_args()
    targets = {"clock_skew_ns_slow": arguments.max_skew, "clock_latency_ns_slow": arguments.max_mean}
    targets = {name: value for name, value in targets.items() if value is not None}
    if targets and ("slow" not in arguments.corner or arguments.hold_only):
        fail("the targets are for the slow corner: measure it with timing")
    database = Path(arguments.db).resolve()
    if not database.is_file():
        fail(f"{database} does not exist")
    for corner in arguments.corner:
        for path in CORNERS[corner]:
            if not path.is_file():
                fail(f"no Liberty file {path}")

    stem = arguments.spef_stem
    if arguments.extract:
        stem = extract(database, Path(arguments.extract), arguments.threads)
    parasitics = {}
    for corner in arguments.corner:
        parasitics[corner] = f"{stem}_{corner}.spef" if stem else None
        if stem and not Path(parasitics[corner]).is_file():
            fail(f"no parasitics {parasitics[corner]}")

    timing = not arguments.hold_only
    runs = {}
    for corner in (arguments.corner if timing else arguments.corner[:1]):
        runs[corner] = run_openroad(database, arguments.mode, corner, parasitics[corner], arguments.edit,
                                    timing, arguments.threads)
        check_tree(runs[corner], timing)
    first = runs[next(iter(runs))]

    lines = [f"clock groups of {database}, {arguments.mode} mode"]
    if arguments.edit:
        lines.append(f"edited first by {arguments.edit}")
    if timing:
        for corner in arguments.corner:
            estimate = {"global_routing": "global-routing estimates of the parasitics",
                        "placement": "placement estimates of the parasitics"}
            lines.append(f"{corner} corner: " + (f"parasitics {parasitics[corner]}" if parasitics[corner]
                                                 else estimate[runs[corner]["parasitics"]]))
    else:
        lines.append("no timing run (--hold-only): latency and skew not measured")
    lines.append("")
    lines += structure(first)
    figures = {}
    if timing:
        lines += ["", "clock latency, ns, late arrivals from the clock port, and worst clock pin slew",
                  f"{'clock':6} {'group':48} {'corner':6} {'pins':>5} {'min':>7} {'mean':>7} {'max':>7}"
                  f" {'skew':>7} {'slew':>7}"]
        for corner in arguments.corner:
            rows, details, members = latency(runs[corner], corner)
            for clock, group, _, count, low, mean, high, skew, slew in rows:
                lines.append(f"{clock:6} {group:48} {corner:6} {count:5d} {low:7.3f} {mean:7.3f} {high:7.3f}"
                             f" {skew:7.3f} {slew:7.3f}")
                if group in ("registers", "port registers") and clock == rows[0][0]:
                    figures[f"{'clock' if group == 'registers' else 'port'}_skew_ns_{corner}"] = round(skew, 3)
                    if group == "registers":
                        figures[f"clock_latency_ns_{corner}"] = round(mean, 3)
            register_mean = {clock: statistics.mean(values[0] for values in members[(clock, "registers")])
                             for clock, group in members if group == "registers"}
            lines += ["", f"SRAM clock pins ahead of the mean register ({corner} corner)"]
            for (clock, group), pins in sorted(members.items()):
                if group == "sram clock pins":
                    for late, _, _, pin in sorted(pins, key=lambda values: values[3]):
                        lines.append(f"{clock:6} {pin:52} {late:7.3f} lead {register_mean[clock] - late:6.3f}")
            lines += ["", f"skew within each branch: arrival at the leaf buffer input and the leaf stage"
                          f" ({corner} corner)"] + sources(details)
            lines += ["", f"earliest and latest registers ({corner} corner)"] + extremes(details)
    hold_lines, hold_figures = hold_buffers(first)
    figures.update(hold_figures)
    lines += [""] + hold_lines + ["", "figures"] + [f"{name} {value}" for name, value in figures.items()]
    missed = []
    if targets:
        lines += ["", "targets (clk, slow corner)"]
        for name, limit in targets.items():
            if name not in figures:
                fail(f"no figure {name} to hold to its target")
            verdict = "met" if figures[name] <= limit else "missed"
            lines.append(f"{name} {figures[name]} at most {limit}: {verdict}")
            if verdict == "missed":
                missed.append(name)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.out:
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.out).write_text(text)
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
