#!/usr/bin/env python3
"""Generator of runs/congestion_map.png, the global router's overflow over the L.

    congestion_map.py CONGESTION_RPT DEF OUT.png --lef MACROS.lef ...

The L is dark grey with a grey outline, the notch is black, macros are
outlined in light blue and the signal pins are light grey dots. Every
overflowing gcell is filled by its overflow (1, 2 to 3, 4 and more), from
yellow to red for horizontal overflow and from cyan to violet for vertical
overflow, and is drawn at least 3 x 3 pixels. A gcell with both shows the
horizontal colour on its left and the vertical on its right. Each cluster
of gcells is framed in white. The legend along the bottom edge holds the
three horizontal swatches, then the three vertical ones.

The clusters, their overflow and their most frequent nets are printed.
"""

import argparse
import collections
import re

import numpy

from drop_map import fail, macro_sizes, read_def, write_png

SCALE = 5  # pixels per micron
SMALLEST = 3  # pixels per gcell side
JOIN = 3.0  # microns between gcells of one cluster
LEGEND = 14

HORIZONTAL = ((255, 225, 60), (255, 140, 0), (230, 20, 20))
VERTICAL = ((90, 230, 255), (40, 110, 255), (190, 60, 255))
BLOCK = (45, 45, 50)
NOTCH = (0, 0, 0)
OUTLINE = (150, 150, 150)
MACRO = (150, 170, 230)
PIN = (200, 200, 200)
FRAME = (255, 255, 255)

ITEM_LINES = (
    ("type", re.compile(r"violation type: (Horizontal|Vertical) congestion$")),
    ("srcs", re.compile(r"srcs:((?: net:\S+)*)$")),
    ("comment", re.compile(r"comment: capacity:(\d+) usage:(\d+) congestion:(-?\d+)$")),
    ("bbox", re.compile(r"bbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) on Layer \S+$")),
)


def overflow_class(overflow):
    return 0 if overflow == 1 else 1 if overflow <= 3 else 2


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    items = []
    fields = {}
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text:
            continue
        step = len(fields)
        kind, pattern = ITEM_LINES[step]
        match = pattern.match(text)
        if not match:
            fail(f"{path} line {number}: cannot parse, expected the item's {kind} line: {text[:80]}")
        fields[kind] = match.groups()
        if step == 0:
            start = number
        if len(fields) == len(ITEM_LINES):
            capacity, usage, congestion = (int(v) for v in fields["comment"])
            if congestion < 1:
                fail(f"{path} line {start}: item has no overflow (congestion:{congestion})")
            items.append({
                "line": start,
                "direction": fields["type"][0][0],
                "nets": [name[4:] for name in fields["srcs"][0].split()],
                "capacity": capacity,
                "usage": usage,
                "overflow": congestion,
                "box": tuple(float(v) for v in fields["bbox"]),
            })
            fields = {}
    if fields:
        fail(f"{path}: the last item (line {start}) ends before its bbox line")
    if not items:
        fail(f"{path} holds no congestion items")
    return items


def read_outline(path, die):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # notch: the blockage on M1 to M9 at the die's northeast corner
    start = text.find("\nBLOCKAGES")
    end = text.find("END BLOCKAGES")
    if start < 0 or end < 0:
        fail(f"{path} has no BLOCKAGES section, so the notch is unknown")
    layers = collections.defaultdict(set)
    for layer, *rect in re.findall(r"- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                   text[start:end]):
        layers[tuple(int(v) / unit for v in rect)].add(layer)
    routing = {f"M{number}" for number in range(1, 10)}
    notches = [rect for rect, on in layers.items()
               if on >= routing and rect[2] == die[2] and rect[3] == die[3]]
    if not notches:
        fail(f"{path} has no blockage over M1 to M9 at the die's northeast corner")
    notch = max(notches, key=lambda r: (r[2] - r[0]) * (r[3] - r[1]))

    start = text.find("\nPINS")
    end = text.find("END PINS")
    if start < 0 or end < 0:
        fail(f"{path} has no PINS section")
    pins = []
    for block in text[start:end].split("\n    - ")[1:]:
        if "+ SPECIAL" in block:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if place:
            pins.append((int(place.group(1)) / unit, int(place.group(2)) / unit))
    return notch, pins


def clusters_of(items):
    parent = list(range(len(items)))

    def root(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    for i, a in enumerate(items):
        for j in range(i):
            b = items[j]["box"]
            gap_x = max(b[0] - a["box"][2], a["box"][0] - b[2], 0.0)
            gap_y = max(b[1] - a["box"][3], a["box"][1] - b[3], 0.0)
            if max(gap_x, gap_y) <= JOIN:
                parent[root(i)] = root(j)
    groups = collections.defaultdict(list)
    for i, item in enumerate(items):
        groups[root(i)].append(item)
    return sorted(groups.values(), key=lambda group: -sum(item["overflow"] for item in group))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("def_file")
    parser.add_argument("out_png")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the macros' sizes")
    args = parser.parse_args()

    items = read_report(args.report)
    die, macros = read_def(args.def_file)
    notch, pins = read_outline(args.def_file, die)
    sizes = macro_sizes(args.lef)
    clusters = clusters_of(items)

    width = int((die[2] - die[0]) * SCALE) + 1
    height = int((die[3] - die[1]) * SCALE) + 1

    def pixel(x, y):
        return (min(max(int((x - die[0]) * SCALE), 0), width - 1),
                min(max(int((y - die[1]) * SCALE), 0), height - 1) + LEGEND)

    def frame(x1, y1, x2, y2, colour):
        (a, b), (c, d) = pixel(x1, y1), pixel(x2, y2)
        image[b:d + 1, a] = image[b:d + 1, c] = colour
        image[b, a:c + 1] = image[d, a:c + 1] = colour

    # outline and notch
    image = numpy.zeros((height + LEGEND, width, 3), dtype=numpy.uint8)
    image[LEGEND:] = BLOCK
    (a, b), (c, d) = pixel(notch[0], notch[1]), pixel(notch[2], notch[3])
    image[b:d + 1, a:c + 1] = NOTCH
    image[LEGEND:b + 1, -1] = OUTLINE
    image[LEGEND:, 0] = OUTLINE
    image[LEGEND, :] = OUTLINE
    image[-1, :a + 1] = OUTLINE
    image[b, a:] = OUTLINE
    image[b:, a] = OUTLINE

    # macros and pins
    for name, (master, x, y, orient) in macros.items():
        if master not in sizes:
            fail(f"no size for macro {master}: give its LEF with --lef")
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        frame(x, y, x + w, y + h, MACRO)
    for x, y in pins:
        px, py = pixel(x, y)
        image[max(py - 1, LEGEND):py + 1, max(px - 1, 0):px + 1] = PIN

    # overflowing gcells, hottest last
    for item in sorted(items, key=lambda item: item["overflow"]):
        x1, y1, x2, y2 = item["box"]
        (a, b), (c, d) = pixel(x1, y1), pixel(x2, y2)
        c, d = max(c, a + SMALLEST), max(d, b + SMALLEST)
        palette = HORIZONTAL if item["direction"] == "H" else VERTICAL
        image[b:d, a:c] = palette[overflow_class(item["overflow"])]
    shared = collections.defaultdict(dict)
    for item in items:
        shared[item["box"]][item["direction"]] = item["overflow"]
    for box, both in shared.items():
        if len(both) < 2:
            continue
        (a, b), (c, d) = pixel(box[0], box[1]), pixel(box[2], box[3])
        c, d = max(c, a + SMALLEST), max(d, b + SMALLEST)
        middle = (a + c) // 2
        image[b:d, a:middle] = HORIZONTAL[overflow_class(both["H"])]
        image[b:d, middle:c] = VERTICAL[overflow_class(both["V"])]

    for group in clusters:
        frame(min(i["box"][0] for i in group) - 1.5, min(i["box"][1] for i in group) - 1.5,
              max(i["box"][2] for i in group) + 1.5, max(i["box"][3] for i in group) + 1.5, FRAME)

    # legend
    swatch = 30
    for index, colour in enumerate(HORIZONTAL + VERTICAL):
        left = 4 + index * (swatch + 4) + (12 if index >= 3 else 0)
        image[2:LEGEND - 2, left:left + swatch] = colour

    write_png(args.out_png, image)

    # summary
    total = sum(item["overflow"] for item in items)
    by_direction = {d: [i for i in items if i["direction"] == d] for d in "HV"}
    mismatched = sum(1 for item in items if item["usage"] - item["capacity"] != item["overflow"])
    print(f"congestion_map: {len(items)} items ({len(by_direction['H'])} H, {len(by_direction['V'])} V), "
          f"overflow {total} (H {sum(i['overflow'] for i in by_direction['H'])}, "
          f"V {sum(i['overflow'] for i in by_direction['V'])}), {len(clusters)} clusters, {args.out_png}")
    # The router's congestion figure is the overflow. Its usage minus capacity
    # can differ from it and even be negative, so that difference is only counted.
    print(f"congestion_map: usage minus capacity differs from the router's overflow on {mismatched} items")
    print(f"{'cluster':<8} {'bbox (um)':<34} {'items':>5} {'overflow':>8} {'H/V':>7}  top nets (items)")
    for number, group in enumerate(clusters, 1):
        box = (min(i["box"][0] for i in group), min(i["box"][1] for i in group),
               max(i["box"][2] for i in group), max(i["box"][3] for i in group))
        horizontal = sum(i["overflow"] for i in group if i["direction"] == "H")
        vertical = sum(i["overflow"] for i in group if i["direction"] == "V")
        # nets by items, ties by the overflow of those items
        nets = collections.defaultdict(lambda: [0, 0])
        for item in group:
            for net in item["nets"]:
                nets[net][0] += 1
                nets[net][1] += item["overflow"]
        ranked = sorted(nets.items(), key=lambda pair: (-pair[1][0], -pair[1][1], pair[0]))
        top = ", ".join(f"{net} ({count})" for net, (count, _) in ranked[:5])
        bbox = f"({box[0]:.2f}, {box[1]:.2f})-({box[2]:.2f}, {box[3]:.2f})"
        print(f"{number:<8} {bbox:<34} {len(group):>5} {horizontal + vertical:>8} "
              f"{f'{horizontal}/{vertical}':>7}  {top}")


if __name__ == "__main__":
    main()
