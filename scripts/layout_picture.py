#!/usr/bin/env python3
"""Picture of a routed layout without its supply mesh.

    layout_picture.py DEF OUT.png --lef MACROS.lef ...

Cell area per pixel is shown in grey, macros in dark blue with a light
outline, the routed clock nets in white, and the three scheduled groups'
nets and cells in colour: buffer group orange, histogram group green,
decision carry magenta. Spare cells are cyan, with a cyan frame around each
cluster. Supply nets are left out.
"""

import argparse
import re
import sys

import numpy

from drop_map import fail, macro_sizes, write_png

SCALE = 4  # pixels per micron
GROUPS = (("clock_group_buffer", (255, 150, 0)),
          ("clock_group_histogram", (40, 220, 60)),
          ("clock_group_decision_carry", (255, 60, 255)))
CLOCK = (235, 235, 235)
SPARE = (0, 230, 230)
SPARE_NAME = re.compile(r"spare_(c\d+r\d+)_")


def group_colour(name):
    for prefix, colour in GROUPS:
        if prefix in name:
            return colour
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("out_png")
    parser.add_argument("--lef", action="append", default=[], help="LEF with macro or cell sizes")
    args = parser.parse_args()

    try:
        text = open(args.def_file).read()
    except OSError as error:
        fail(f"cannot read {args.def_file}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{args.def_file} has no UNITS or DIEAREA line")
    unit = float(units.group(1))
    x0, y0, x1, y1 = [int(v) / unit for v in die.groups()]
    width = int((x1 - x0) * SCALE) + 1
    height = int((y1 - y0) * SCALE) + 1
    sizes = macro_sizes(args.lef)

    def pixel(x, y):
        return int((x / unit - x0) * SCALE), int((y / unit - y0) * SCALE)

    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        fail(f"{args.def_file} has no COMPONENTS section")
    density = numpy.zeros((height, width))
    macros = []
    group_cells = []
    clusters = {}
    pattern = r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)"
    for name, master, x, y, orient in re.findall(pattern, text[start:end]):
        px, py = pixel(int(x), int(y))
        if master in sizes:
            w, h = sizes[master]
            macros.append((px, py, int(w * SCALE), int(h * SCALE)))
            continue
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        if 0 <= px < width and 0 <= py < height:
            density[py, px] += 1
        colour = group_colour(name)
        if colour:
            group_cells.append((px, py, colour))
        spare = SPARE_NAME.match(name)
        if spare:
            clusters.setdefault(spare.group(1), []).append((px, py))

    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    shade = numpy.clip(density / 3.0, 0, 1)
    for channel in range(3):
        image[:, :, channel] = (25 + 90 * shade).astype(numpy.uint8)
    for px, py, w, h in macros:
        image[py:py + h, px:px + w] = (30, 40, 110)
        image[py:py + h, px] = (150, 170, 230)
        image[py:py + h, px + w - 1] = (150, 170, 230)
        image[py, px:px + w] = (150, 170, 230)
        image[py + h - 1, px:px + w] = (150, 170, 230)

    start = text.find("\nNETS")
    end = text.find("END NETS")
    if start < 0 or end < 0:
        fail(f"{args.def_file} has no NETS section")
    clock_nets = 0
    for block in text[start:end].split("\n    - ")[1:]:
        if "+ USE CLOCK" not in block:
            continue
        clock_nets += 1
        name = block.split(None, 1)[0]
        colour = group_colour(name) or CLOCK
        for layer, ax, ay, bx, by in re.findall(
                r"(?:ROUTED|NEW) (M\d) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", block):
            bx = ax if bx == "*" else bx
            by = ay if by == "*" else by
            if not bx.lstrip("-").isdigit() or not by.lstrip("-").isdigit():
                continue
            (pa, qa), (pb, qb) = pixel(int(ax), int(ay)), pixel(int(bx), int(by))
            if layer in ("M1", "M2", "M3"):
                continue
            xs = slice(max(min(pa, pb), 0), min(max(pa, pb) + 1, width))
            ys = slice(max(min(qa, qb), 0), min(max(qa, qb) + 1, height))
            image[ys, xs] = colour
    if clock_nets == 0:
        fail(f"{args.def_file} has no routed clock nets")
    for px, py, colour in group_cells:
        image[max(py - 2, 0):py + 3, max(px - 2, 0):px + 3] = colour
    for cells in clusters.values():
        xs = [px for px, _ in cells]
        ys = [py for _, py in cells]
        left, right = max(min(xs) - 6, 0), min(max(xs) + 6, width - 1)
        bottom, top = max(min(ys) - 6, 0), min(max(ys) + 6, height - 1)
        image[bottom, left:right + 1] = image[top, left:right + 1] = SPARE
        image[bottom:top + 1, left] = image[bottom:top + 1, right] = SPARE
        for px, py in cells:
            image[py, px] = SPARE

    image[0, :] = image[-1, :] = (150, 150, 150)
    image[:, 0] = image[:, -1] = (150, 150, 150)
    write_png(args.out_png, image)
    print(f"layout_picture: {len(macros)} macros, {clock_nets} clock nets, "
          f"{len(group_cells)} group cells, {len(clusters)} spare clusters, {args.out_png}")


if __name__ == "__main__":
    main()
