#!/usr/bin/env python3
"""Pictures of each rail's static drop over the block, from a sign-off run's ir folder."""

import argparse
import csv
import math
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
EMPTY = (225, 225, 225)
BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)

# viridis at nine points
COLOURS = numpy.array([
    (68, 1, 84), (71, 44, 122), (59, 81, 139), (44, 113, 142), (33, 144, 141),
    (39, 173, 129), (92, 200, 99), (170, 220, 50), (253, 231, 37)], dtype=float)

GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    " ": ["00000"] * 7,
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "u": ["00000", "00000", "10001", "10001", "10001", "10011", "01101"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "D": ["11100", "10010", "10001", "10001", "10001", "10010", "11100"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
}


class Unreadable(Exception):
    pass


def read_supply(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"Supply voltage\s*:\s*(\S+) V", line.strip())
        if match:
            return float(match.group(1))
    raise Unreadable(f"{path}: no supply voltage")


def read_die(path):
    """Die width and height in um from a DEF's header."""
    if not path.is_file():
        raise Unreadable(f"{path} is missing (or give --die)")
    units = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if match and units:
                box = [int(value) / units for value in match.groups()]
                if box[0] != 0 or box[1] != 0:
                    raise Unreadable(f"{path}: the die does not start at the origin")
                return box[2], box[3]
            if number > 200:
                break
    raise Unreadable(f"{path}: no UNITS and DIEAREA in its header")


def read_nodes(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    points = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [field.strip() for field in header] != HEADER:
            raise Unreadable(f"{path}: the header is not {','.join(HEADER)}")
        for fields in reader:
            try:
                if len(fields) != 6:
                    raise ValueError
                point = (float(fields[3]), float(fields[4]), float(fields[5]))
                if not all(math.isfinite(value) for value in point):
                    raise ValueError
            except ValueError:
                raise Unreadable(f"{path} line {reader.line_num}: cannot read '{','.join(fields)}'") from None
            points.append(point)
    if not points:
        raise Unreadable(f"{path}: no nodes")
    return numpy.array(points)


def raster(points, supply, extent, pixel):
    """Worst drop in volts per pixel, north up; NaN where no node falls."""
    columns, rows = math.ceil(extent[0] / pixel), math.ceil(extent[1] / pixel)
    column = numpy.clip((points[:, 0] / pixel).astype(int), 0, columns - 1)
    row = numpy.clip(rows - 1 - (points[:, 1] / pixel).astype(int), 0, rows - 1)
    worst = numpy.full(rows * columns, -numpy.inf)
    numpy.maximum.at(worst, row * columns + column, numpy.abs(points[:, 2] - supply))
    worst[numpy.isinf(worst)] = numpy.nan
    return worst.reshape(rows, columns)


def colour(values, top):
    share = numpy.clip(numpy.nan_to_num(values / top), 0, 1) * (len(COLOURS) - 1)
    low = numpy.minimum(share.astype(int), len(COLOURS) - 2)
    fraction = (share - low)[..., None]
    image = COLOURS[low] * (1 - fraction) + COLOURS[low + 1] * fraction
    image[numpy.isnan(values)] = EMPTY
    return image.astype(numpy.uint8)


def write_text(image, text, x, y, size=2, anchor="left"):
    width = len(text) * 6 * size - size
    if anchor == "right":
        x -= width
    elif anchor == "centre":
        x -= width // 2
    for index, character in enumerate(text):
        glyph = GLYPHS[character]
        for line, bits in enumerate(glyph):
            for bit, on in enumerate(bits):
                if on == "1":
                    left = x + (index * 6 + bit) * size
                    top = y + line * size
                    image[top:top + size, left:left + size] = INK


def nice_step(top):
    for step in (0.1, 0.2, 0.25, 0.5, 1, 2, 2.5, 5, 10, 20, 50):
        if top / step <= 6:
            return step
    return 100


def picture(values, net, top_mv, pixel, zoom):
    rows, columns = values.shape
    left, upper, gap, bar, right, lower = 80, 40, 24, 24, 90, 40
    height, width = rows * zoom, columns * zoom
    image = numpy.full((upper + height + lower, left + width + gap + bar + right, 3), BACKGROUND, numpy.uint8)

    # map
    block = colour(values * 1e3, top_mv).repeat(zoom, axis=0).repeat(zoom, axis=1)
    image[upper:upper + height, left:left + width] = block
    image[upper - 1, left - 1:left + width + 1] = INK
    image[upper + height, left - 1:left + width + 1] = INK
    image[upper - 1:upper + height + 1, left - 1] = INK
    image[upper - 1:upper + height + 1, left + width] = INK

    # axes in um, every 500
    for microns in range(0, int(columns * pixel) + 1, 500):
        x = left + round(microns / pixel * zoom)
        image[upper + height:upper + height + 6, x] = INK
        write_text(image, str(microns), x, upper + height + 10, anchor="centre")
    for microns in range(0, int(rows * pixel) + 1, 500):
        y = upper + height - round(microns / pixel * zoom)
        image[y, left - 6:left] = INK
        write_text(image, str(microns), left - 10, y - 7, anchor="right")
    write_text(image, "um", left + width, upper + height + 10, anchor="right")
    write_text(image, net, left, 12)

    # colour bar in mV
    start = left + width + gap
    scale = numpy.linspace(top_mv, 0, height)[:, None].repeat(bar, axis=1)
    image[upper:upper + height, start:start + bar] = colour(scale, top_mv)
    step = nice_step(top_mv)
    for index in range(int(top_mv / step + 1e-9) + 1):
        level = index * step
        y = upper + height - 1 - round(level / top_mv * (height - 1))
        image[y, start + bar:start + bar + 6] = INK
        write_text(image, f"{level:g}", start + bar + 10, y - 7)
    write_text(image, "mV", start, 12)
    return image


def write_png(path, image, notes):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    height, width, _ = image.shape
    rows = numpy.hstack([numpy.zeros((height, 1), numpy.uint8), image.reshape(height, width * 3)])
    data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    for key, text in notes.items():
        data += chunk(b"tEXt", key.encode("latin-1") + b"\0" + text.encode("latin-1"))
    data += chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(data)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="ir folder with NET.voltage.csv and NET.log")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--out", default="doc/images", help="folder for ir_NET.png")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um (default: from the run's layout/final.def)")
    parser.add_argument("--pixel", type=float, default=8.0,
                        help="um per map pixel; above the 7.56 um pitch of one rail's row rails, so no rail falls between pixels")
    parser.add_argument("--zoom", type=int, default=4)
    parser.add_argument("--max-mv", type=float, help="top of the colour scale (default: the worst drop)")
    parser.add_argument("--run", default="", help="run named in the files' text chunks")
    arguments = parser.parse_args()
    folder = Path(arguments.folder)
    try:
        die = arguments.die or read_die(folder.parent / "layout/final.def")
        maps = {}
        for net in arguments.nets:
            supply = read_supply(folder / f"{net}.log")
            maps[net] = raster(read_nodes(folder / f"{net}.voltage.csv"), supply, die, arguments.pixel)
        worst = max(float(numpy.nanmax(values)) for values in maps.values()) * 1e3
        if worst <= 0:
            raise Unreadable("no drop to draw")
        top = arguments.max_mv or math.ceil(worst / nice_step(worst)) * nice_step(worst)
        for net, values in maps.items():
            path = Path(arguments.out) / f"ir_{net.lower()}.png"
            notes = {"Title": f"static drop of {net}", "Software": "scripts/ir_picture.py"}
            if arguments.run:
                notes["Source"] = arguments.run
            write_png(path, picture(values, net, top, arguments.pixel, arguments.zoom), notes)
            print(f"{path}: {net} worst {float(numpy.nanmax(values)) * 1e3:.2f} mV, scale 0 to {top:.2f} mV, "
                  f"{path.stat().st_size // 1024} kB")
    except (Unreadable, OSError, KeyError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
