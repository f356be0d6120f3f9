#!/usr/bin/env python3
"""Holds the block's abstract, as read back by flow/handoff_lef_check.tcl, to
the final DEF: outline and notch, obstructions, pins and their tracks."""

import argparse
import sys
from collections import defaultdict


def area(rect):
    return max(0, rect[2] - rect[0]) * max(0, rect[3] - rect[1])


def overlap(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def minus(rects, holes):
    """Pieces of rects left after cutting out every hole."""
    for hole in holes:
        pieces = []
        for x1, y1, x2, y2 in rects:
            hx1, hy1, hx2, hy2 = hole
            if hx1 >= x2 or hx2 <= x1 or hy1 >= y2 or hy2 <= y1:
                pieces.append((x1, y1, x2, y2))
                continue
            if hx1 > x1:
                pieces.append((x1, y1, hx1, y2))
            if hx2 < x2:
                pieces.append((hx2, y1, x2, y2))
            left, right = max(x1, hx1), min(x2, hx2)
            if hy1 > y1:
                pieces.append((left, y1, right, hy1))
            if hy2 < y2:
                pieces.append((left, hy2, right, y2))
        rects = pieces
    return rects


def union_area(rects):
    xs = sorted({x for r in rects for x in (r[0], r[2])})
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= left and r[2] >= right)
        covered, top = 0, None
        for y1, y2 in spans:
            if top is None or y1 > top:
                covered += y2 - y1
                top = y2
            elif y2 > top:
                covered += y2 - top
                top = y2
        total += covered * (right - left)
    return total


def read_listing(path):
    data = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            try:
                if key in ("def_blockage", "lef_obs"):
                    data[key].append((fields[1], tuple(int(v) for v in fields[2:6])))
                elif key in ("def_pin", "lef_pin"):
                    data[key].append((fields[1], fields[2], fields[3], fields[4], tuple(int(v) for v in fields[5:9])))
                elif key == "layer":
                    data[key].append((fields[1], fields[2], int(fields[3]), int(fields[4]), fields[5]))
                elif key == "def_tracks":
                    if fields[2] not in ("X", "Y") or len(fields) != 6:
                        raise ValueError(key)
                    data[key].append((fields[1], fields[2], *(int(v) for v in fields[3:6])))
                elif key in ("def_die", "lef_size", "lef_origin", "dbu"):
                    data[key] = tuple(int(v) for v in fields[1:])
                elif key in ("def_special_layers", "lef_master", "lef_missing"):
                    data[key] = fields[1:]
                else:
                    raise ValueError(key)
            except (ValueError, IndexError):
                sys.exit(f"FAIL handoff_lef: unparsed line {number} of {path}: {line.strip()!r}")
    for key in ("dbu", "def_die", "layer"):
        if not data.get(key):
            sys.exit(f"FAIL handoff_lef: {path} has no '{key}' line")
    return data


def side(rect, die, notch):
    """The edge of the L that a pin shape stands nearest to."""
    x1, y1, x2, y2 = rect
    edges = [("west", abs(x1 - die[0])), ("south", abs(y1 - die[1])),
             ("east", abs(die[2] - x2)), ("north", abs(die[3] - y2))]
    if notch:
        if y1 >= notch[1] and y2 <= notch[3]:
            edges.append(("notch west", abs(notch[0] - x2)))
        if x1 >= notch[0] and x2 <= notch[2]:
            edges.append(("notch south", abs(notch[1] - y2)))
    return min(edges, key=lambda edge: edge[1])[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("listing")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    data = read_listing(args.listing)
    unit = data["dbu"][0]
    um = lambda value: f"{value / unit:g}"
    box = lambda rect: "(" + " ".join(um(v) for v in rect) + ")"
    failures = []
    lines = []

    if data.get("lef_missing"):
        sys.exit(f"FAIL handoff_lef: the abstract has no macro {data['lef_missing'][0]}")
    for key in ("lef_master", "lef_size", "lef_origin"):
        if not data.get(key):
            sys.exit(f"FAIL handoff_lef: the listing has no '{key}' line")
    routing = {name: (spacing, level) for name, kind, spacing, level, _ in data["layer"] if kind == "ROUTING"}
    if not any(kind == "OVERLAP" for _, kind, _, _, _ in data["layer"]):
        failures.append("the technology read back has no overlap layer")

    # Outline and notch
    die = data["def_die"]
    lines.append("Outline")
    lines.append(f"  DEF die area {box(die)}")
    lines.append(f"  LEF {data['lef_master'][0]} class {data['lef_master'][1]}, size {um(data['lef_size'][0])} x "
                 f"{um(data['lef_size'][1])}, origin {um(data['lef_origin'][0])} {um(data['lef_origin'][1])}")
    if data["lef_master"][1] != "BLOCK":
        failures.append(f"class {data['lef_master'][1]}, not BLOCK")
    if data["lef_size"] != (die[2] - die[0], die[3] - die[1]):
        failures.append(f"size {um(data['lef_size'][0])} x {um(data['lef_size'][1])} against the die's "
                        f"{um(die[2] - die[0])} x {um(die[3] - die[1])}")
    if data["lef_origin"] != (0, 0) or die[:2] != (0, 0):
        failures.append(f"origin {data['lef_origin']} and die corner {die[:2]}: both must be 0 0")

    # The notch: the floorplan's blockage that stands on every routing layer
    used_levels = [routing[name][1] for name in data.get("def_special_layers", []) if name in routing]
    used_levels += [routing[pin[3]][1] for pin in data["def_pin"] if pin[3] in routing]
    top_level = max(used_levels, default=0)
    closed = [name for name, (_, level) in routing.items() if level <= top_level]
    by_rect = defaultdict(set)
    for layer, rect in data["def_blockage"]:
        by_rect[rect].add(layer)
    notches = [rect for rect, layers in by_rect.items() if set(closed) <= layers]
    if len(notches) != 1:
        sys.exit(f"FAIL handoff_lef: {len(notches)} blockages stand on every routing layer of the DEF, not one notch")
    notch = notches[0]
    outline = minus([die], [notch])
    lines.append(f"  DEF notch {box(notch)}, blocked on {' '.join(sorted(by_rect[notch]))}")

    overlap_shapes = [rect for layer, rect in data["lef_obs"] if layer == "OVERLAP"]
    lines.append(f"  LEF overlap shapes: {' '.join(box(r) for r in overlap_shapes) or 'none'}")
    if not overlap_shapes:
        failures.append("no overlap shapes: the outline reads as a rectangle")
    else:
        if any(area(overlap(rect, notch)) for rect in overlap_shapes):
            failures.append("an overlap shape covers the notch")
        if minus(overlap_shapes, [die]):
            failures.append("an overlap shape reaches outside the die")
        if union_area(overlap_shapes) != union_area(outline):
            failures.append(f"the overlap shapes cover {union_area(overlap_shapes) / unit ** 2:.2f} um2, "
                            f"the L {union_area(outline) / unit ** 2:.2f} um2")

    # Pins, shape by shape
    def pins(key):
        found = defaultdict(lambda: {"direction": set(), "use": set(), "shapes": set()})
        for name, direction, use, layer, rect in data[key]:
            found[name]["direction"].add(direction)
            found[name]["use"].add(use)
            found[name]["shapes"].add((layer, rect))
        return found

    def_pins, lef_pins = pins("def_pin"), pins("lef_pin")
    lines.append("Pins")
    lines.append(f"  DEF {len(def_pins)}, LEF {len(lef_pins)}")
    for name in sorted(set(def_pins) - set(lef_pins)):
        failures.append(f"pin {name} of the DEF is missing from the abstract")
    for name in sorted(set(lef_pins) - set(def_pins)):
        failures.append(f"pin {name} of the abstract is not in the DEF")
    for name in sorted(set(def_pins) & set(lef_pins)):
        mine, theirs = lef_pins[name], def_pins[name]
        for key in ("direction", "use"):
            if mine[key] != theirs[key]:
                failures.append(f"pin {name}: {key} {'/'.join(sorted(mine[key]))} in the abstract, "
                                f"{'/'.join(sorted(theirs[key]))} in the DEF")
        if mine["shapes"] != theirs["shapes"]:
            moved = sorted(mine["shapes"] ^ theirs["shapes"])[:2]
            failures.append(f"pin {name}: shapes differ from the DEF's, such as "
                            + ", ".join(f"{layer} {box(rect)}" for layer, rect in moved))
    counts = defaultdict(lambda: [0, 0])
    for index, found in enumerate((def_pins, lef_pins)):
        for name, pin in found.items():
            for layer, rect in pin["shapes"]:
                supply = pin["use"] & {"POWER", "GROUND"}
                counts[("supply" if supply else side(rect, die, notch), layer)][index] += 1
    lines.append("  shapes by side and layer (DEF, LEF)")
    for (where, layer), (in_def, in_lef) in sorted(counts.items()):
        lines.append(f"    {where:12s} {layer:4s} {in_def:5d} {in_lef:5d}")
    top_layer = [name for name, (_, level) in routing.items() if level == top_level]
    for name, pin in sorted(lef_pins.items()):
        if pin["use"] & {"POWER", "GROUND"}:
            layers = {layer for layer, _ in pin["shapes"]}
            if layers != set(top_layer):
                failures.append(f"supply pin {name} on {' '.join(sorted(layers))}, not on {' '.join(top_layer)} alone")

    # Obstructions: none in the notch, none over a pin or between a signal pin
    # and its edge, and every routing layer up to the top one closed over the L
    # but for openings at the pins
    obstructions = defaultdict(list)
    for layer, rect in data["lef_obs"]:
        if layer != "OVERLAP":
            obstructions[layer].append(rect)
    lines.append("Obstructions (layer, shapes, share of the L covered, uncovered um2)")
    for layer, rects in obstructions.items():
        inside = [rect for rect in rects if area(overlap(rect, notch))]
        if inside:
            failures.append(f"{len(inside)} obstructions on {layer} reach into the notch, such as {box(inside[0])}")
    for name, pin in sorted(lef_pins.items()):
        for layer, rect in pin["shapes"]:
            path = rect
            if not pin["use"] & {"POWER", "GROUND"}:
                where = side(rect, die, notch)
                x1, y1, x2, y2 = rect
                edge = {"west": die[0], "south": die[1], "east": die[2], "north": die[3],
                        "notch west": notch[0], "notch south": notch[1]}[where]
                if where in ("west", "east", "notch west"):
                    path = (min(x1, edge), y1, max(x2, edge), y2)
                else:
                    path = (x1, min(y1, edge), x2, max(y2, edge))
            blocked = [r for r in obstructions.get(layer, []) if area(overlap(r, path))]
            if blocked:
                failures.append(f"pin {name}: an obstruction on {layer} at {box(blocked[0])} covers the pin or its way out")
    for layer, (spacing, level) in sorted(routing.items(), key=lambda item: item[1][1]):
        if level > top_level:
            continue
        rects = obstructions.get(layer, [])
        open_rects = minus(outline, rects)
        margin = 2 * spacing
        zones = []
        for name, pin in lef_pins.items():
            for pin_layer, (x1, y1, x2, y2) in pin["shapes"]:
                if pin_layer != layer:
                    continue
                if not pin["use"] & {"POWER", "GROUND"}:
                    where = side((x1, y1, x2, y2), die, notch)
                    edge = {"west": die[0], "south": die[1], "east": die[2], "north": die[3],
                            "notch west": notch[0], "notch south": notch[1]}[where]
                    if where in ("west", "east", "notch west"):
                        x1, x2 = min(x1, edge), max(x2, edge)
                    else:
                        y1, y2 = min(y1, edge), max(y2, edge)
                zones.append((x1 - margin, y1 - margin, x2 + margin, y2 + margin))
        stray = minus(open_rects, zones)
        uncovered = union_area(open_rects) if open_rects else 0
        share = 1 - uncovered / union_area(outline)
        lines.append(f"  {layer:4s} {len(rects):5d} {100 * share:8.3f}% {uncovered / unit ** 2:10.3f}")
        if stray:
            largest = max(stray, key=area)
            failures.append(f"{layer} is open over the block away from any pin, "
                            f"{union_area(stray) / unit ** 2:.3f} um2 such as {box(largest)}")
    extra = sorted(set(obstructions) - set(closed))
    if extra:
        lines.append(f"  also obstructed: {' '.join(extra)}")

    # Tracks: a signal pin's centre line on a track of its layer, x on a
    # vertical layer and y on a horizontal one. Supply straps span many
    # tracks and meet the chip's grid through its pads, so they are counted
    # only. The abstract's origin is the die's corner, so its shapes stand
    # as placed.
    axes = {name: {"VERTICAL": "X", "HORIZONTAL": "Y"}.get(direction)
            for name, kind, _, _, direction in data["layer"] if kind == "ROUTING"}
    patterns = defaultdict(set)
    for layer, axis, origin, count, step in data["def_tracks"]:
        patterns[(layer, axis)].add((origin, count, step))
    fine = lambda value: f"{value / unit:.4f}".rstrip("0").rstrip(".")
    judged = defaultdict(lambda: [0, 0])
    supply_shapes = 0
    lines.append("Tracks (layer, axis, track patterns, signal pin shapes, off track)")
    for name, pin in sorted(lef_pins.items()):
        for layer, (x1, y1, x2, y2) in sorted(pin["shapes"]):
            if pin["use"] & {"POWER", "GROUND"}:
                supply_shapes += 1
                continue
            axis = axes.get(layer)
            if axis is None:
                failures.append(f"pin {name} on {layer}, which has no preferred direction")
                continue
            if not patterns[(layer, axis)]:
                failures.append(f"pin {name} on {layer}: the DEF has no {axis.lower()} tracks on {layer}")
                continue
            judged[(layer, axis)][0] += 1
            # twice the centre, to stay in whole database units
            centre = x1 + x2 if axis == "X" else y1 + y2
            nearest = None
            for origin, count, step in patterns[(layer, axis)]:
                index = min(max(round((centre / 2 - origin) / step), 0), count - 1)
                track = origin + index * step
                if nearest is None or abs(centre - 2 * track) < abs(centre - 2 * nearest):
                    nearest = track
            if centre != 2 * nearest:
                judged[(layer, axis)][1] += 1
                failures.append(f"pin {name} off the {layer} tracks: {axis.lower()} centre {fine(centre / 2)}, "
                                f"nearest track {fine(nearest)}")
    for (layer, axis), (count, off) in sorted(judged.items()):
        lines.append(f"  {layer:4s} {axis} {len(patterns[(layer, axis)]):3d} {count:5d} {off:5d}")
    lines.append(f"  supply pin shapes, not judged: {supply_shapes}")

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
        for failure in failures:
            handle.write(f"FAIL {failure}\n")
    print("\n".join(lines))
    if failures:
        for failure in failures[:20]:
            print(f"FAIL handoff_lef: {failure}")
        if len(failures) > 20:
            print(f"FAIL handoff_lef: {len(failures) - 20} more in {args.report}")
        sys.exit(1)
    print(f"PASS handoff_lef: outline, notch, {len(lef_pins)} pins and obstructions on "
          f"{len(closed)} layers agree with the DEF, and every signal pin stands on a track")


if __name__ == "__main__":
    main()
