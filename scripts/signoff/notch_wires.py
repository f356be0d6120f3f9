#!/usr/bin/env python3
# Nothing of a routed layout in the notch: wires, vias, cell origins and pins

import argparse
import re
import sys

ROUTING_LAYERS = [f"M{index}" for index in range(1, 10)]
ORIENTATIONS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
                "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


class ParseError(Exception):
    pass


def layer_widths(lef_path):
    widths = {}
    layer = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] == "LAYER" and layer is None:
                layer = words[1]
            elif layer and words[:2] == ["END", layer]:
                layer = None
            elif layer and words and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = float(words[1])
    missing = [name for name in ROUTING_LAYERS if name not in widths]
    if missing:
        raise ParseError(f"no WIDTH for {', '.join(missing)} in {lef_path}")
    return widths


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|SPECIALNETS|NETS|BLOCKAGES) \d+ ;(.*?)^END \1", text, re.M | re.S):
        found[match.group(1)] = match.group(2)
    return found


def statements(body):
    return [part.split() for part in re.split(r";\s*\n", body) if part.strip()]


def read_point(tokens, index, last):
    # ( x y [extension] ), where * repeats the last coordinate
    if tokens[index] != "(":
        raise ParseError(f"expected a point at '{' '.join(tokens[index:index + 4])}'")
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) < 2:
        raise ParseError(f"short point '{' '.join(tokens[index:end + 1])}'")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    return (x, y), end + 1


def routed_boxes(tokens, units, widths, special):
    """Every wire segment, via and patch of one net statement, as boxes in DEF units."""
    boxes = []
    index = 0
    starts = {"ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"}
    while index < len(tokens):
        if tokens[index] not in starts or (tokens[index] != "NEW" and (index == 0 or tokens[index - 1] != "+")):
            index += 1
            continue
        layer = tokens[index + 1]
        index += 2
        half = widths.get(layer, 0.0) * units / 2
        if special and index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
            half = int(tokens[index]) / 2
            index += 1
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in {"SHAPE", "STYLE", "MASK"}:
                index += 3
            elif token == "MASK" or token == "TAPERRULE":
                index += 2
            elif token == "TAPER":
                index += 1
            elif token == "(":
                point, index = read_point(tokens, index, last or (0, 0))
                if last is not None:
                    # Special wires end flush at their points, signal wires half a width beyond
                    x1, x2 = sorted((last[0], point[0]))
                    y1, y2 = sorted((last[1], point[1]))
                    along_x = 0 if special and y1 == y2 else half
                    along_y = 0 if special and x1 == x2 else half
                    boxes.append((layer, (x1 - along_x, y1 - along_y, x2 + along_x, y2 + along_y)))
                else:
                    boxes.append((layer, (point[0] - half, point[1] - half, point[0] + half, point[1] + half)))
                last = point
            elif token == "VIRTUAL":
                point, index = read_point(tokens, index + 1, last or (0, 0))
                last = point
            elif token == "RECT":
                if last is None or tokens[index + 1] != "(":
                    raise ParseError("RECT without a point before it")
                end = tokens.index(")", index + 1)
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:end])
                boxes.append((layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
                index = end + 1
            elif token in starts or token == "+" or token == "-":
                break
            elif re.fullmatch(r"[A-Za-z_][\w\[\]./$]*", token):
                if last is None:
                    raise ParseError(f"via {token} without a point")
                boxes.append((f"via {token}", (last[0] - half, last[1] - half, last[0] + half, last[1] + half)))
                index += 1
            else:
                raise ParseError(f"unexpected '{token}' in routing of {tokens[1] if len(tokens) > 1 else '?'}")
    return boxes


def inside(box, notch):
    # Area overlap; a shape that only touches the notch's edge is outside
    return box[0] < notch[2] and box[2] > notch[0] and box[1] < notch[3] and box[3] > notch[1]


def find_notch(blockages):
    layers_of = {}
    for match in re.finditer(r"- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages):
        rect = tuple(int(value) for value in match.group(2, 3, 4, 5))
        layers_of.setdefault(rect, set()).add(match.group(1))
    full = [rect for rect, layers in layers_of.items() if set(ROUTING_LAYERS) <= layers]
    if len(full) != 1:
        raise ParseError(f"{len(full)} rectangles are blocked on every layer from M1 to M9, one expected (the notch)")
    return full[0]


def check(def_path, lef_path):
    with open(def_path) as handle:
        text = handle.read()
    units_match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units_match:
        raise ParseError("no UNITS line")
    units = int(units_match.group(1))
    parts = sections(text)
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "BLOCKAGES"):
        if name not in parts:
            raise ParseError(f"no {name} section")
    widths = layer_widths(lef_path)
    notch = find_notch(parts["BLOCKAGES"])
    print("notch: ({:.3f}, {:.3f}) to ({:.3f}, {:.3f}) um".format(*(value / units for value in notch)))

    found = {}
    counted = {}

    def note(kind, name, where):
        counted[kind] = counted.get(kind, 0) + 1
        found.setdefault(kind, f"{name} at ({where[0] / units:.3f}, {where[1] / units:.3f}) um")

    for kind, special in (("NETS", False), ("SPECIALNETS", True)):
        for tokens in statements(parts[kind]):
            if tokens[0] != "-":
                continue
            boxes = routed_boxes(tokens, units, widths, special)
            counted.setdefault(f"{kind} shapes read", 0)
            counted[f"{kind} shapes read"] += len(boxes)
            for layer, box in boxes:
                if inside(box, notch):
                    note("supply shapes" if special else "signal shapes", f"{tokens[1]} on {layer}", box)

    for tokens in statements(parts["COMPONENTS"]):
        if tokens[0] != "-":
            continue
        for index, token in enumerate(tokens):
            if token in {"PLACED", "FIXED", "COVER"}:
                point, _ = read_point(tokens, index + 1, (0, 0))
                counted["cells read"] = counted.get("cells read", 0) + 1
                if notch[0] < point[0] < notch[2] and notch[1] < point[1] < notch[3]:
                    note("cell origins", tokens[1], point)

    for tokens in statements(parts["PINS"]):
        if tokens[0] != "-":
            continue
        # Each PORT has its own shapes and placement
        ports = [{"shapes": [], "placed": None, "orientation": "N"}]
        for index, token in enumerate(tokens):
            if token == "PORT" and (ports[-1]["shapes"] or ports[-1]["placed"]):
                ports.append({"shapes": [], "placed": None, "orientation": "N"})
            elif token == "LAYER":
                start = index + 2
                while tokens[start] != "(":
                    start += 2
                low, after = read_point(tokens, start, (0, 0))
                high, _ = read_point(tokens, after, (0, 0))
                ports[-1]["shapes"].append((tokens[index + 1], low, high))
            elif token in {"PLACED", "FIXED", "COVER"}:
                ports[-1]["placed"], after = read_point(tokens, index + 1, (0, 0))
                ports[-1]["orientation"] = tokens[after]
        for port in ports:
            if port["placed"] is None or not port["shapes"]:
                raise ParseError(f"pin {tokens[1]} has a port with no placed shape")
            a, b, c, d = ORIENTATIONS[port["orientation"]]
            placed = port["placed"]
            for layer, low, high in port["shapes"]:
                corners = [(a * x + b * y, c * x + d * y) for x, y in (low, high)]
                xs = sorted(point[0] for point in corners)
                ys = sorted(point[1] for point in corners)
                box = (placed[0] + xs[0], placed[1] + ys[0], placed[0] + xs[1], placed[1] + ys[1])
                counted["pin shapes read"] = counted.get("pin shapes read", 0) + 1
                if inside(box, notch):
                    note("pin shapes", f"{tokens[1]} on {layer}", box)

    for kind in ("NETS shapes read", "SPECIALNETS shapes read", "cells read", "pin shapes read"):
        if not counted.get(kind):
            raise ParseError(f"nothing read: {kind} is 0")
    print("read: " + ", ".join(f"{counted[kind]} {kind.replace(' read', '')}" for kind in
                                ("NETS shapes read", "SPECIALNETS shapes read", "cells read", "pin shapes read")))
    misses = [f"{counted[kind]} {kind} (first: {example})" for kind, example in found.items()]
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--lef", required=True, help="technology LEF, for the layers' wire widths")
    arguments = parser.parse_args()
    try:
        misses = check(arguments.def_path, arguments.lef)
    except (OSError, ParseError, ValueError, IndexError) as error:
        print(f"FAIL notch_wires: the check could not run: {error}")
        return 1
    if misses:
        print("FAIL notch_wires: in the notch: " + "; ".join(misses))
        return 1
    print(f"PASS notch_wires: no wire, via, cell origin or pin shape of {arguments.def_path} in the notch")
    return 0


if __name__ == "__main__":
    sys.exit(main())
