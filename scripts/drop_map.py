#!/usr/bin/env python3
"""Picture of one rail's static drop from sign-off's voltage file.

    drop_map.py VOLTAGE_CSV DEF OUT.png --net VDD [--supply 0.7] [--limit-mv 14]

Each pixel shows the largest drop of the cell pins in it, from dark blue
(none) through green and yellow to red at the limit; pins over the limit
are white. Macros are filled with the colour of their own pin's drop and
outlined in grey, and the die outline is grey. A colour bar from 0 to the
limit runs along the bottom edge.
"""

import argparse
import csv
import re
import struct
import sys
import zlib

import numpy

SCALE = 3  # pixels per micron


def fail(message):
    print(f"drop_map: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def colour(fraction):
    """Blue, cyan, green, yellow, red for 0 to 1; white above 1."""
    stops = [(0.0, (20, 20, 90)), (0.25, (0, 140, 220)), (0.5, (0, 190, 80)),
             (0.75, (240, 220, 0)), (1.0, (220, 30, 30))]
    if fraction > 1.0:
        return (255, 255, 255)
    fraction = max(fraction, 0.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                  chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{path} has no UNITS or DIEAREA line")
    scale = float(units.group(1))
    die = [int(v) / scale for v in die.groups()]
    macros = {}
    pattern = r"- (\S+) (fake\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)"
    for name, master, x, y, orient in re.findall(pattern, text):
        macros[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orient)
    return die, macros


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE (\S+) BY (\S+) ;", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltage_csv")
    parser.add_argument("def_file")
    parser.add_argument("out_png")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit-mv", type=float, default=14.0)
    parser.add_argument("--lef", action="append", default=[], help="LEF with the macros' sizes")
    args = parser.parse_args()

    die, macros = read_def(args.def_file)
    sizes = macro_sizes(args.lef)
    width = int((die[2] - die[0]) * SCALE) + 1
    height = int((die[3] - die[1]) * SCALE) + 1
    bar = 12
    drop = numpy.full((height, width), -1.0)
    macro_drop = {}
    try:
        rows = csv.DictReader(open(args.voltage_csv))
        count = 0
        for row in rows:
            volts = float(row["Voltage"])
            millivolts = 1000 * ((args.supply - volts) if args.net == "VDD" else volts)
            name = row["Instance"].replace("\\", "")
            if name in macros:
                macro_drop[name] = max(macro_drop.get(name, 0.0), millivolts)
                continue
            x = int((float(row["X location"]) - die[0]) * SCALE)
            y = int((float(row["Y location"]) - die[1]) * SCALE)
            if 0 <= x < width and 0 <= y < height and millivolts > drop[y, x]:
                drop[y, x] = millivolts
            count += 1
    except (OSError, KeyError, ValueError) as error:
        fail(f"{args.voltage_csv}: {error}")
    if count == 0:
        fail(f"{args.voltage_csv} holds no cell pins")

    image = numpy.zeros((height + bar, width, 3), dtype=numpy.uint8)
    image[:, :] = (40, 40, 40)
    # grow each pin to a 2 x 2 patch so that the rows read as a surface
    grown = drop.copy()
    grown[1:, :] = numpy.maximum(grown[1:, :], drop[:-1, :])
    grown[:, 1:] = numpy.maximum(grown[:, 1:], grown[:, :-1])
    table = numpy.array([colour(i / 255) for i in range(256)] + [colour(2.0)], dtype=numpy.uint8)
    filled = grown >= 0
    index = numpy.clip((grown / args.limit_mv * 255).astype(int), 0, 256)
    index[grown > args.limit_mv] = 256
    image[bar:][filled] = table[index[filled]]

    grey = (150, 150, 150)
    for name, (master, x, y, orient) in macros.items():
        if master not in sizes:
            fail(f"no size for macro {master}: give its LEF with --lef")
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x1 = int((x - die[0]) * SCALE)
        y1 = int((y - die[1]) * SCALE) + bar
        x2 = int((x + w - die[0]) * SCALE)
        y2 = int((y + h - die[1]) * SCALE) + bar
        if name in macro_drop:
            image[y1:y2, x1:x2] = colour(macro_drop[name] / args.limit_mv)
        image[y1:y2, x1] = grey
        image[y1:y2, x2 - 1] = grey
        image[y1, x1:x2] = grey
        image[y2 - 1, x1:x2] = grey
    image[bar:, 0] = grey
    image[bar:, -1] = grey
    image[bar, :] = grey
    image[-1, :] = grey
    for x in range(width):
        image[2:bar - 2, x] = colour(x / (width - 1))

    write_png(args.out_png, image)
    worst = max(float(drop.max()), max(macro_drop.values(), default=0.0))
    print(f"drop_map: {args.net} {count} cell pins, {len(macro_drop)} macros, worst {worst:.1f} mV, "
          f"limit {args.limit_mv:.1f} mV, {args.out_png}")


if __name__ == "__main__":
    main()
