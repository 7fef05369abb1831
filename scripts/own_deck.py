"""Runs one of the project's own KLayout decks (signoff/decks) on a GDS file, as
sign-off's drc check does, and prints each marker.

Exit 0: the deck ran to its end with no marker. Exit 1: it ran and found markers.
Exit 2: it could not run, or its report is missing, unreadable or lacks the deck's rules.

    python3 scripts/own_deck.py --deck signoff/decks/topmetal2_wide_space.drc \
        --gds LAYOUT.gds --top CELL --report OUT.lyrdb --rules TM2.bR
"""
import argparse
import pathlib
import subprocess
import sys
import xml.etree.ElementTree as ET


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--deck", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--rules", nargs="+", required=True, help="the rules that the deck declares")
    args = parser.parse_args()

    report = pathlib.Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.unlink(missing_ok=True)
    run = subprocess.run(["klayout", "-b", "-r", args.deck, "-rd", f"input={pathlib.Path(args.gds).resolve()}",
                          "-rd", f"top_cell={args.top}", "-rd", f"report={report.resolve()}"],
                         capture_output=True, text=True)
    if run.returncode != 0:
        print(run.stdout + run.stderr)
        print(f"the deck stopped with exit {run.returncode}")
        return 2
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as problem:
        print(f"no readable report: {problem}")
        return 2
    if root.findtext("top-cell") != args.top:
        print(f"the report is of cell {root.findtext('top-cell')!r}, not {args.top!r}")
        return 2
    declared = {category.findtext("name") for category in root.find("categories")}
    missing = set(args.rules) - declared
    if missing:
        print(f"the report lacks the rules {sorted(missing)}")
        return 2

    markers = 0
    for item in root.find("items"):
        rule = item.findtext("category").strip("'")
        for value in item.find("values"):
            print(f"{rule}: {value.text}")
        markers += 1
    print(f"{args.deck} on {args.top}: {markers} markers")
    return 1 if markers else 0


if __name__ == "__main__":
    sys.exit(main())
