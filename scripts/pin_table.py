#!/usr/bin/env python3
"""Pin table of the block for the integration notes, from the final DEF."""

import argparse
import re
import sys
import textwrap

EDGE_TOLERANCE_UM = 0.2
NOTCH_LAYERS = {f"M{index}" for index in range(1, 10)}
SIDES = ("west", "north", "notch west edge", "notch south edge", "east", "south", "over the block")

# Shape corners under a pin's orientation (LEF/DEF orientations)
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


def fail(message):
    print(f"pin_table: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        fail(f"{path} has no {name} section")
    return int(match.group(1)), match.group(2)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        fail(f"{path} has no UNITS line or no rectangular DIEAREA")
    scale = float(units.group(1))
    die = tuple(int(value) / scale for value in die.groups())
    count, pins = section(text, "PINS", path)
    blockages = section(text, "BLOCKAGES", path)[1] if re.search(r"^BLOCKAGES ", text, re.M) else ""
    return scale, die, count, pins, blockages


# The notch is the rectangle that every routing layer from M1 to M9 keeps
# out, reaching the die's northeast corner
def find_notch(blockages, scale, die):
    layers_of = {}
    pattern = r"- LAYER (\S+)[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
    for layer, *corners in re.findall(pattern, blockages):
        box = tuple(int(value) / scale for value in corners)
        layers_of.setdefault(box, set()).add(layer)
    for box, layers in layers_of.items():
        if NOTCH_LAYERS <= layers and box[2] == die[2] and box[3] == die[3]:
            return box
    fail("no notch: no blockage on M1 to M9 reaches the die's northeast corner")


def parse_pins(count, pins, scale):
    entries = [entry.strip() for entry in pins.split(";") if entry.strip()]
    if len(entries) != count:
        fail(f"PINS section announces {count} pins and holds {len(entries)}")
    parsed = []
    for entry in entries:
        name = re.match(r"- (\S+)", entry)
        if not name:
            fail(f"unreadable pin entry: {entry[:60]}")
        name = name.group(1)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        # every PORT brings its own shapes and placement
        ports = re.split(r"\+ PORT\b", entry)
        ports = ports[1:] if len(ports) > 1 else ports
        shapes = []
        for port in ports:
            placement = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not placement:
                fail(f"pin {name} is not placed")
            origin_x, origin_y, orientation = placement.groups()
            if orientation not in ORIENTATIONS:
                fail(f"pin {name} has an unknown orientation {orientation}")
            turn = ORIENTATIONS[orientation]
            layer_shapes = re.findall(
                r"\+ LAYER (\S+)(?: \w+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            for layer, x1, y1, x2, y2 in layer_shapes:
                corners = [turn(int(x1), int(y1)), turn(int(x2), int(y2))]
                xs = [int(origin_x) + x for x, _ in corners]
                ys = [int(origin_y) + y for _, y in corners]
                shapes.append((layer, min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale))
        if not shapes:
            fail(f"pin {name} has no LAYER shape")
        parsed.append({
            "name": name,
            "direction": direction.group(1).lower() if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        })
    return parsed


def edges(die, notch):
    _, _, width, height = die
    notch_x, notch_y = notch[0], notch[1]
    # side: (fixed coordinate axis, its value, extent along the edge)
    return {
        "west": ("x", 0.0, (0.0, height)),
        "east": ("x", width, (0.0, notch_y)),
        "south": ("y", 0.0, (0.0, width)),
        "north": ("y", height, (0.0, notch_x)),
        "notch west edge": ("x", notch_x, (notch_y, height)),
        "notch south edge": ("y", notch_y, (notch_x, width)),
    }


def inside(box, area):
    return box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]


def classify(pin, die, notch, edge_lines):
    if pin["use"] in ("POWER", "GROUND"):
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            if y2 - y1 <= x2 - x1:
                fail(f"supply pin {pin['name']} has a shape on {layer} that is not a vertical strap")
        return "over the block", [(x1 + x2) / 2 for _, x1, _, x2, _ in pin["shapes"]]
    sides = set()
    positions = []
    for layer, x1, y1, x2, y2 in pin["shapes"]:
        box = (x1, y1, x2, y2)
        if inside(box, notch):
            fail(f"pin {pin['name']} has a shape on {layer} inside the notch")
        if not inside(box, die):
            fail(f"pin {pin['name']} has a shape on {layer} outside the die")
        found = []
        for side, (axis, value, (low, high)) in edge_lines.items():
            near = min(abs(x1 - value), abs(x2 - value)) if axis == "x" else min(abs(y1 - value), abs(y2 - value))
            along = (y1 + y2) / 2 if axis == "x" else (x1 + x2) / 2
            if near <= EDGE_TOLERANCE_UM and low <= along <= high:
                found.append((side, along))
        if len(found) != 1:
            where = f"({x1:.3f}, {y1:.3f}) to ({x2:.3f}, {y2:.3f}) um"
            reason = "no edge" if not found else "several edges: " + ", ".join(side for side, _ in found)
            fail(f"cannot classify pin {pin['name']}: its {layer} shape at {where} lies on {reason}")
        sides.add(found[0][0])
        positions.append(found[0][1])
    if len(sides) != 1:
        fail(f"cannot classify pin {pin['name']}: its shapes lie on {', '.join(sorted(sides))}")
    return sides.pop(), positions


def bit_ranges(indices):
    indices = sorted(indices, reverse=True)
    runs = [[indices[0], indices[0]]]
    for index in indices[1:]:
        if index == runs[-1][1] - 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return runs


def rows_of(pins, die, notch):
    edge_lines = edges(die, notch)
    groups = {}
    for pin in pins:
        side, positions = classify(pin, die, notch, edge_lines)
        bus = re.fullmatch(r"(.+)\[(\d+)\]", pin["name"])
        base, index = (bus.group(1), int(bus.group(2))) if bus else (pin["name"], None)
        group = groups.setdefault((base, side, pin["direction"]), {"indices": [], "layers": set(), "positions": []})
        if index is not None:
            group["indices"].append(index)
        group["layers"].update(shape[0] for shape in pin["shapes"])
        group["positions"].extend(positions)
        group["count"] = group.get("count", 0) + 1
    rows = []
    for (base, side, direction), group in groups.items():
        name = base
        if group["indices"]:
            if len(group["indices"]) != group["count"]:
                fail(f"{base} is both a bus and a single port on the {side}")
            name = ", ".join(f"{base}[{high}:{low}]" if high != low else f"{base}[{high}]"
                             for high, low in bit_ranges(group["indices"]))
        low, high = min(group["positions"]), max(group["positions"])
        position = f"{low:.3f}" if high - low < 0.0005 else f"{low:.3f} to {high:.3f}"
        if side == "over the block":
            position += f" ({len(group['positions'])} straps)"
        layers = ", ".join(sorted(group["layers"], key=lambda layer: (len(layer), layer)))
        rows.append((SIDES.index(side), low, name, direction, side, layers, str(group["count"]), position))
    rows.sort()
    return [row[2:] for row in rows]


def simple_table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("output", metavar="OUT.rst")
    parser.add_argument("--run", required=True, help="name of the run whose layout the DEF is")
    arguments = parser.parse_args()
    if not arguments.run.strip():
        fail("--run names no run")

    scale, die, count, pin_text, blockages = read_def(arguments.def_file)
    notch = find_notch(blockages, scale, die)
    pins = parse_pins(count, pin_text, scale)
    rows = rows_of(pins, die, notch)

    header = ("port", "direction", "side", "layer", "pins", "position (um)")
    intro = textwrap.fill(
        f"The pins of run {arguments.run}, read from its final DEF. The die is "
        f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, and the notch runs from "
        f"({notch[0]:.3f}, {notch[1]:.3f}) um to the northeast corner. A position is the "
        "pin's centre, measured from the die's southwest corner: y on the west and east "
        "edges and on the notch's west edge, x on the south and north edges and on the "
        "notch's south edge. The supply pins are M9 straps over the whole block, given "
        "by the x of their centres.", width=78)
    first_line = (f".. Generated by scripts/pin_table.py from the final DEF "
                  f"({arguments.def_file}, run {arguments.run}); do not edit.")
    text = f"{first_line}\n\n{intro}\n\n{simple_table(header, rows)}\n"
    with open(arguments.output, "w") as out:
        out.write(text)
    print(f"pin_table: {len(pins)} pins in {len(rows)} rows, {arguments.output}")


if __name__ == "__main__":
    main()
