"""Writes the test layouts of the TopMetal2 wide-line spacing deck
(signoff/decks/topmetal2_wide_space.drc): good.gds, which keeps the rule, and bad.gds,
which breaks it in three places. TopMetal2 is drawn on layer 134/0.

    python3 tests/cases/topmetal2/layouts.py OUT_FOLDER
"""
import pathlib
import sys

import klayout.db as db

# (x0, y0, x1, y1) in um
GOOD = [
    # two 10 um lines 5.0 um apart over 200 um, as the rails of the supply ring
    (0, 0, 200, 10), (0, 15, 200, 25),
    # two 10 um lines 2.0 um apart over a run of exactly 50 um
    (300, 0, 350, 10), (300, 12, 350, 22),
    # two 2 um lines 2.0 um apart over 100 um: neither is wider than 5.0 um
    (400, 0, 500, 2), (400, 4, 500, 6),
    # a 2 um line 5.0 um beside a 10 um line over 100 um
    (600, 0, 700, 10), (600, 15, 700, 17),
]
BAD = [
    # two 10 um lines 2.0 um apart over 200 um: the supply ring as it was (two markers,
    # one from each line's side, since both are wide)
    (0, 0, 200, 10), (0, 12, 200, 22),
    # a 2 um line 4.0 um beside a 10 um line over 100 um (one marker)
    (300, 0, 400, 10), (300, 14, 400, 16),
]


def write(path, name, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(name)
    layer = layout.layer(134, 0)
    for x0, y0, x1, y1 in boxes:
        top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))
    layout.write(str(path))


def main():
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    write(out / "good.gds", "good", GOOD)
    write(out / "bad.gds", "bad", BAD)


if __name__ == "__main__":
    main()
