#!/usr/bin/env python3
"""Worst port slack by group of ports, from the port tables that make views writes.

Reads VIEWS/work/ports_{mode}_{corner}.tsv (port, setup slack, hold slack; INF where no
path is timed) and prints the table of the integration notes, section Port timing: setup
at the slow corner and hold at the fast one, in func and shift. Fails on a missing table,
an unreadable line, a port in no group or a group with no timed slack.
"""

import argparse
import re
import sys

# groups in the order of the table; the clock and supply ports and test_mode (held by
# case analysis in both modes) are left out by name
GROUPS = [
    ("``hit_*``, ``seed_*``", re.compile(r"(hit|seed)_\w+(\[\d+\])?")),
    ("``dec_*``", re.compile(r"dec_\w+(\[\d+\])?")),
    ("``apb_*``, ``presetn``", re.compile(r"apb_\w+(\[\d+\])?|presetn")),
    ("``scan_in``, ``scan_en``", re.compile(r"scan_in(\[\d+\])?|scan_en")),
    ("``scan_out``", re.compile(r"scan_out(\[\d+\])?")),
    ("``rst_n``", re.compile(r"rst_n")),
]
LEFT_OUT = {"clk", "pclk", "test_mode", "VDD", "VSS"}
COLUMNS = [("func", "slow", 0), ("func", "fast", 1), ("shift", "slow", 0), ("shift", "fast", 1)]


def fail(message):
    sys.exit(f"port_slack_table: {message}")


def read(path):
    table = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                fail(f"{path}:{number}: expected port, setup and hold, got {line.strip()!r}")
            try:
                table[fields[0]] = tuple(None if value == "INF" else float(value) for value in fields[1:])
            except ValueError:
                fail(f"{path}:{number}: cannot read {line.strip()!r}")
    if not table:
        fail(f"{path} holds no port")
    return table


def group_of(port):
    for label, pattern in GROUPS:
        if pattern.fullmatch(port):
            return label
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", help="the views folder of make views, such as build/views")
    args = parser.parse_args()

    worst = {}
    for mode, corner, side in COLUMNS:
        table = read(f"{args.views}/work/ports_{mode}_{corner}.tsv")
        for port, values in table.items():
            if port in LEFT_OUT:
                continue
            label = group_of(port)
            if label is None:
                fail(f"port {port} is in no group")
            value = values[side]
            if value is None:
                continue
            key = (label, mode, corner)
            if key not in worst or value < worst[key]:
                worst[key] = value

    heads = ["setup, func (ns)", "hold, func (ns)", "setup, shift (ns)", "hold, shift (ns)"]
    rule = "  ".join(["=" * 26] + ["=" * 19] * 4)
    print(rule)
    print("  ".join([f"{'ports':26}"] + [f"{head:19}" for head in heads]).rstrip())
    print(rule)
    for label, _ in GROUPS:
        cells = []
        for mode, corner, _ in COLUMNS:
            key = (label, mode, corner)
            if key not in worst:
                fail(f"no timed slack for {label} in {mode} at the {corner} corner")
            cells.append(f"{worst[key]:<19.3f}")
        print("  ".join([f"{label:26}"] + cells).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
