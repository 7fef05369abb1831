#!/usr/bin/env python3
"""Spare clusters of a placed or final database: kits, ties, open outputs and reach."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = {
    "inv2": "sg13g2_inv_2",
    "inv4": "sg13g2_inv_4",
    "buf2": "sg13g2_buf_2",
    "buf4": "sg13g2_buf_4",
    "nand2": "sg13g2_nand2_1",
    "nor2": "sg13g2_nor2_1",
    "and2": "sg13g2_and2_1",
    "or2": "sg13g2_or2_1",
    "xor2": "sg13g2_xor2_1",
    "a21oi": "sg13g2_a21oi_1",
    "o21ai": "sg13g2_o21ai_1",
    "mux2": "sg13g2_mux2_1",
    "delay": "sg13g2_dlygate4sd3_1",
    "flop": "sg13g2_dfrbp_1",
}
TIES = {"0": "sg13g2_tielo", "1": "sg13g2_tiehi"}
TIE_FANOUT = 8
NAME = re.compile(r"spare_(\d+)_(tie([01])_\d+|[a-z0-9]+)$")


class DumpError(Exception):
    pass


def read_dump(path):
    design = {"units": None, "spares": {}, "pins": {}, "logic": [], "nets": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            kind = fields[0]
            try:
                if kind == "units" and len(fields) == 2:
                    design["units"] = int(fields[1])
                elif kind == "spare" and len(fields) == 9:
                    name, master = fields[1], fields[2]
                    box = tuple(int(value) for value in fields[3:7])
                    design["spares"][name] = {"master": master, "box": box, "status": fields[7],
                                              "dont_touch": fields[8] == "1"}
                elif kind == "pin" and len(fields) == 5:
                    design["pins"].setdefault(fields[1], []).append((fields[2], fields[3], fields[4]))
                elif kind == "logic" and len(fields) == 7:
                    design["logic"].append((fields[1], int(fields[3]), int(fields[4]), int(fields[5]), fields[6]))
                elif kind == "net" and len(fields) == 3:
                    design["nets"].setdefault(fields[1], [])
                elif kind == "conn" and len(fields) == 5:
                    design["nets"].setdefault(fields[1], []).append((fields[2], fields[3], fields[4]))
                elif kind == "port" and len(fields) == 3:
                    design["nets"].setdefault(fields[1], []).append(("port", fields[2], "INOUT"))
                else:
                    raise ValueError
            except ValueError:
                raise DumpError(f"{path}:{number}: cannot read: {line.strip()}")
    if design["units"] is None:
        raise DumpError(f"{path}: no units line")
    for name in design["pins"]:
        if name not in design["spares"]:
            raise DumpError(f"{path}: pins of {name}, which is not listed as a spare")
    return design


def dump_database(database, dump):
    environment = dict(os.environ, BVTX_ODB=str(database), BVTX_SPARE_DUMP=str(dump))
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit",
                          str(ROOT / "scripts" / "spare_report.tcl")],
                         env=environment, capture_output=True, text=True, timeout=900)
    if run.returncode != 0 or not dump.exists():
        raise DumpError(f"openroad could not dump {database}:\n"
                        + "\n".join((run.stdout + run.stderr).splitlines()[-10:]))


def check(design, reach_um):
    failures = []
    micron = design["units"]
    um = lambda value: value / micron

    # clusters by name
    clusters = {}
    for name, spare in design["spares"].items():
        match = NAME.match(name)
        if not match:
            failures.append(f"{name}: not a spare name of the form spare_<cluster>_<kind>")
            continue
        clusters.setdefault(int(match.group(1)), {})[match.group(2)] = name
        spare["cluster"] = int(match.group(1))
        spare["kind"] = match.group(2)
        spare["level"] = match.group(3)
    if not clusters:
        failures.append("no spare cells in the design")
        return failures

    # kits
    for cluster in sorted(clusters):
        members = clusters[cluster]
        missing = [kind for kind in KIT if kind not in members]
        if missing:
            failures.append(f"cluster {cluster} lacks {', '.join(missing)}")
        for kind, name in members.items():
            spare = design["spares"][name]
            wanted = TIES[spare["level"]] if spare["level"] else KIT.get(kind)
            if wanted is None:
                failures.append(f"{name}: kind {kind} is not in the kit")
            elif spare["master"] != wanted:
                failures.append(f"{name} is a {spare['master']}, expected {wanted}")

    # ties, inputs and outputs
    nets = design["nets"]
    for name, spare in sorted(design["spares"].items()):
        if "cluster" not in spare:
            continue
        pins = design["pins"].get(name, [])
        if not pins:
            failures.append(f"{name} has no signal pins in the dump")
        for pin, direction, net in pins:
            members = [member for member in nets.get(net, []) if member[:2] != (name, pin)]
            if spare["level"]:
                if direction != "OUTPUT":
                    continue
                loads = [member for member in members if member[2] == "INPUT"]
                strangers = [member for member in members
                             if member[0] == "port" or design["spares"].get(member[0], {}).get("cluster") != spare["cluster"]]
                if len(loads) > TIE_FANOUT:
                    failures.append(f"{name} drives {len(loads)} pins, more than {TIE_FANOUT}")
                if strangers:
                    failures.append(f"{name} drives {' '.join(strangers[0][:2])} outside its cluster")
            elif direction == "INPUT":
                drivers = [member for member in members if member[2] in ("OUTPUT", "INOUT")]
                held = (len(drivers) == 1 and drivers[0][0] != "port"
                        and design["spares"].get(drivers[0][0], {}).get("cluster") == spare["cluster"]
                        and design["spares"][drivers[0][0]]["level"] is not None)
                if net == "-" or not held:
                    source = "nothing" if not drivers else ", ".join(" ".join(driver[:2]) for driver in drivers)
                    failures.append(f"{name}/{pin} is not held by a tie of cluster {spare['cluster']}: {source}")
            elif direction == "OUTPUT" and net != "-" and members:
                failures.append(f"{name}/{pin} drives {' '.join(members[0][:2])}")

    # cluster centers and reach
    centers = {}
    for cluster, members in clusters.items():
        boxes = [design["spares"][name]["box"] for name in members.values()]
        centers[cluster] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)
        unfixed = [name for name in members.values() if design["spares"][name]["status"] not in ("FIRM", "LOCKED")]
        if unfixed:
            failures.append(f"cluster {cluster}: {len(unfixed)} cells not fixed, such as {unfixed[0]}")
    for cluster in sorted(clusters):
        x, y = centers[cluster]
        ties = sorted(kind for kind in clusters[cluster] if kind.startswith("tie"))
        kit = sum(1 for kind in clusters[cluster] if kind in KIT)
        print(f"cluster {cluster}: at ({um(x):.2f}, {um(y):.2f}) um, {kit} of {len(KIT)} kit cells, "
              f"ties {' '.join(ties)}")

    logic = design["logic"]
    unplaced = [cell for cell in logic if cell[4] not in ("PLACED", "FIRM", "LOCKED", "COVER")]
    if unplaced:
        failures.append(f"{len(unplaced)} cells not placed, such as {unplaced[0][0]}: the database is not placed")
    if not logic:
        failures.append("no standard cells in the design")
    worst = (-1.0, None, None)
    points = sorted(centers.items(), key=lambda item: item[1][0])
    for cell, x, y, _, _ in logic:
        nearest, owner = min((abs(x - cx) + abs(y - cy), cluster) for cluster, (cx, cy) in points)
        if nearest > worst[0]:
            worst = (nearest, cell, owner, x, y)

    spare_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in
                     (spare["box"] for spare in design["spares"].values()))
    logic_area = sum(cell[3] for cell in logic)
    dont_touch = sum(1 for spare in design["spares"].values() if spare["dont_touch"])
    print(f"kit: {', '.join(f'{kind} {master}' for kind, master in KIT.items())}, ties of at most {TIE_FANOUT} pins")
    print(f"spares: {len(clusters)} clusters, {len(design['spares'])} cells ({dont_touch} dont_touch), "
          f"{spare_area / micron ** 2:.0f} um2, "
          f"{100 * spare_area / logic_area if logic_area else 0:.2f}% of {logic_area / micron ** 2:.0f} um2 "
          f"of {len(logic)} standard cells")
    if worst[1] is not None:
        distance = um(worst[0])
        print(f"farthest cell: {worst[1]} at ({um(worst[3]):.2f}, {um(worst[4]):.2f}) um, "
              f"{distance:.2f} um from cluster {worst[2]}, reach {reach_um:g} um")
        if distance > reach_um:
            failures.append(f"{worst[1]} is {distance:.2f} um from the nearest cluster, beyond {reach_um:g} um")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="placed or final database")
    source.add_argument("--dump", help="a dump as scripts/spare_report.tcl writes it")
    parser.add_argument("--reach", type=float, default=150.0,
                        help="largest Manhattan distance in um from a cell to a cluster's center")
    arguments = parser.parse_args()
    try:
        if arguments.odb:
            database = Path(arguments.odb).resolve()
            if not database.exists():
                raise DumpError(f"{database} does not exist")
            with tempfile.TemporaryDirectory() as folder:
                dump = Path(folder) / "spares.txt"
                dump_database(database, dump)
                design = read_dump(dump)
        else:
            design = read_dump(arguments.dump)
        failures = check(design, arguments.reach)
    except (OSError, DumpError, subprocess.TimeoutExpired) as error:
        failures = [str(error)]
    for failure in failures:
        print(f"FAIL {failure}")
    print("SPARE REPORT FAIL" if failures else "SPARE REPORT PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
