#!/usr/bin/env python3
"""Listing of the spare cells in a DEF, and a check of their clusters, ties and reach."""

import argparse
import collections
import csv
import re
import sys

FLOP = re.compile(r"^(SDFH|SDFL|DFF|ASYNC_DFF)")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
SETTINGS = ("spare_prefix", "spare_mix", "spare_tie_cell", "spare_tie_fanout", "spare_reach", "spare_units")

PLACEMENT = re.compile(r"(PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (" + "|".join(ORIENTATIONS) + ")")
COMPONENT_ATTRIBUTE = re.compile(r"SOURCE \w+|UNPLACED|WEIGHT \d+|EEQMASTER \S+|REGION \S+|MASKSHIFT \S+"
                                 r"|HALO(?: SOFT)? -?\d+ -?\d+ -?\d+ -?\d+|ROUTEHALO \d+ \S+ \S+|PROPERTY .+")
CONNECTION = re.compile(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)")
POINT = r"(?:-?\d+|\*)"
ROUTE = re.compile(r"(?:\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|NEW) \w+(?: \d+)?(?: TAPER| TAPERRULE \S+| STYLE \d+)?"
                   rf"(?: \( {POINT} {POINT}(?: -?\d+)? \)| RECT \( -?\d+ -?\d+ -?\d+ -?\d+ \)"
                   rf"| VIRTUAL \( {POINT} {POINT} \)| MASK \d+| \w+)*")
NET_ATTRIBUTE = re.compile(r"\+ (?:USE \w+|SOURCE \w+|WEIGHT \d+|NONDEFAULTRULE \S+|SHIELDNET \S+|PATTERN \w+"
                           r"|ESTCAP \S+|XTALK \d+|FREQUENCY \S+|ORIGINAL \S+|FIXEDBUMP|PROPERTY \S+ \S+)")
ROUTE_STARTS = ("NEW ", "+ ROUTED ", "+ FIXED ", "+ COVER ", "+ NOSHIELD ")


class Unreadable(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# Settings

def braced(text, start, where):
    depth = 0
    index = start
    while index < len(text):
        if text[index] == "\\":
            index += 2
            continue
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    raise Unreadable(f"{where}: unbalanced braces")


def tcl_words(text, where):
    words = []
    index = 0
    while True:
        while index < len(text) and text[index].isspace():
            index += 1
        if index == len(text):
            return words
        if text[index] == "{":
            end = braced(text, index, where)
            word = text[index + 1:end - 1]
        elif text[index] == '"':
            end = text.find('"', index + 1) + 1
            word = text[index + 1:end - 1]
            if end == 0 or re.search(r"[\\$\[]", word):
                raise Unreadable(f"{where}: cannot read the quoted word at {text[index:index + 30]!r}")
        else:
            match = re.compile(r"[^\s{}\"]+").match(text, index)
            word = match.group()
            end = match.end()
            if re.search(r"[\\$\[]", word):
                raise Unreadable(f"{where}: {word!r} needs Tcl substitution")
        if end < len(text) and not text[end].isspace():
            raise Unreadable(f"{where}: no space after {text[index:end + 1]!r}")
        words.append(word)
        index = end


def read_settings(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")

    # raw values, each set exactly once
    values = {}
    for match in re.finditer(r"^[ \t]*set[ \t]+(spare_\w+)[ \t]+", text, re.M):
        name = match.group(1)
        if name not in SETTINGS:
            continue
        where = f"{path}: {name}"
        start = match.end()
        if text.startswith("{", start):
            end = braced(text, start, where)
            value = text[start + 1:end - 1]
            rest = text[end:].split("\n", 1)[0]
        else:
            line = text[start:].split("\n", 1)[0]
            value, _, rest = line.partition(";")
            rest = ";" + rest if rest else ""
            if len(tcl_words(value, where)) != 1:
                raise Unreadable(f"{where}: expected one word, not {value.strip()!r}")
        if rest.strip() and not re.match(r"\s*;\s*#", rest):
            raise Unreadable(f"{where}: cannot read {rest.strip()!r} after the value")
        if name in values:
            raise Unreadable(f"{where} is set twice")
        values[name] = value
    missing = [name for name in SETTINGS if name not in values]
    if missing:
        raise Unreadable(f"{path} does not set {', '.join(missing)}")

    settings = {}
    prefix = tcl_words(values["spare_prefix"], f"{path}: spare_prefix")[0]
    if not re.fullmatch(r"[A-Za-z]\w*", prefix):
        raise Unreadable(f"{path}: spare_prefix {prefix!r} is not a plain name")
    settings["prefix"] = prefix
    settings["tie_cell"] = tcl_words(values["spare_tie_cell"], f"{path}: spare_tie_cell")[0]

    # the mix: role cell count
    words = tcl_words(values["spare_mix"], f"{path}: spare_mix")
    if not words or len(words) % 3:
        raise Unreadable(f"{path}: spare_mix is not a list of role, cell and count")
    mix = []
    for role, cell, count in zip(words[0::3], words[1::3], words[2::3]):
        if not re.fullmatch(r"[a-z][a-z0-9]*", role) or role == "tie" or not count.isdigit() or int(count) < 1:
            raise Unreadable(f"{path}: spare_mix entry {role} {cell} {count} cannot be read")
        mix.append((role, cell, int(count)))
    names = [f"{role}{index}" for role, _, count in mix for index in range(count)]
    if len(set(names)) != len(names) or any(re.fullmatch(r"tie\d+", name) for name in names):
        raise Unreadable(f"{path}: spare_mix gives two cells of a cluster the same name")
    settings["mix"] = mix

    for name, key, kind in (("spare_tie_fanout", "fanout", int), ("spare_reach", "reach", float)):
        word = tcl_words(values[name], f"{path}: {name}")[0]
        try:
            settings[key] = kind(word)
        except ValueError:
            raise Unreadable(f"{path}: {name} {word!r} is not a number")
        if settings[key] <= 0:
            raise Unreadable(f"{path}: {name} must be positive")

    # units: name and pattern on register names
    words = tcl_words(values["spare_units"], f"{path}: spare_units")
    if not words or len(words) % 2:
        raise Unreadable(f"{path}: spare_units is not a list of name and pattern")
    units = []
    for unit, pattern in zip(words[0::2], words[1::2]):
        try:
            units.append((unit, re.compile(pattern)))
        except re.error as error:
            raise Unreadable(f"{path}: spare_units {unit!r}: {error}")
    settings["units"] = units
    return settings


# Libraries

def read_lefs(paths):
    cells = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error}")
        macro = pin = None
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO" and len(words) == 2:
                    macro = words[1]
                    cells[macro] = {"size": None, "pins": {}}
                elif macro is None:
                    continue
                elif key == "SIZE" and pin is None:
                    cells[macro]["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN" and len(words) == 2:
                    pin = words[1]
                    cells[macro]["pins"][pin] = [None, "SIGNAL"]
                elif key == "DIRECTION" and pin:
                    cells[macro]["pins"][pin][0] = words[1]
                elif key == "USE" and pin:
                    cells[macro]["pins"][pin][1] = words[1]
                elif key == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return cells


def cell_view(cells, cell):
    if cell not in cells or cells[cell]["size"] is None:
        raise Unreadable(f"no LEF macro with a size for {cell}: give its LEF with --lef")
    pins = cells[cell]["pins"]
    signal = {name: direction for name, (direction, use) in pins.items() if use not in ("POWER", "GROUND")}
    if not signal or None in signal.values():
        raise Unreadable(f"the LEF of {cell} gives no direction for some of its pins")
    inputs = sorted(name for name, direction in signal.items() if direction == "INPUT")
    outputs = sorted(name for name, direction in signal.items() if direction == "OUTPUT")
    return cells[cell]["size"], inputs, outputs


# Layout

def read_def(path, prefix):
    """Spare-named cells and registers with their places, and every net that
    touches a spare cell or carries a spare name."""
    start = prefix + "_"
    scale = None
    spares = {}
    registers = {}
    nets = {}
    counts = {}
    found = {}
    section = None
    pending = ""
    net = None

    def unparsed(number, line):
        raise Unreadable(f"{path} line {number}: cannot parse {line.strip()[:100]!r}")

    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if "  " in text:
                text = " ".join(text.split())

            # section edges
            if section is None:
                match = re.fullmatch(r"(COMPONENTS|NETS) (\d+) ;", text)
                if match:
                    if scale is None:
                        raise Unreadable(f"{path}: no UNITS DISTANCE MICRONS before {match.group(1)}")
                    section = match.group(1)
                    counts[section] = int(match.group(2))
                    found[section] = 0
                    continue
                match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", text)
                if match:
                    scale = float(match.group(1))
                continue
            if text == f"END {section}":
                if pending or net is not None:
                    unparsed(number, "the last statement has no ';'")
                section = None
                continue
            if not text:
                continue

            if section == "COMPONENTS":
                pending = f"{pending} {text}" if pending else text
                if not pending.endswith(";"):
                    continue
                parts = pending[:-1].rstrip().split(" + ")
                head = parts[0].split()
                pending = ""
                if len(head) != 3 or head[0] != "-":
                    unparsed(number, line)
                place = None
                for part in parts[1:]:
                    match = PLACEMENT.fullmatch(part)
                    if match:
                        place = (int(match.group(2)) / scale, int(match.group(3)) / scale, match.group(4))
                    elif not COMPONENT_ATTRIBUTE.fullmatch(part):
                        unparsed(number, line)
                found[section] += 1
                name, cell = unescape(head[1]), head[2]
                if name.startswith(start):
                    spares[name] = (cell, place)
                elif FLOP.match(cell):
                    registers[name] = (cell, place)
                continue

            # NETS, line by line
            if text.startswith("- "):
                if net is not None:
                    unparsed(number, line)
                name, _, rest = text[2:].partition(" ")
                net = [unescape(name), [], False]
                found[section] += 1
            elif net is None:
                unparsed(number, line)
            else:
                rest = text
            while rest:
                if rest == ";":
                    name, connections, _ = net
                    if name.startswith(start) or any(instance.startswith(start) for instance, _ in connections):
                        nets[name] = [(unescape(instance), pin) for instance, pin in connections]
                    net = None
                    break
                if rest.startswith(ROUTE_STARTS):
                    match = ROUTE.match(rest)
                    net[2] = True
                elif rest.startswith("+ "):
                    match = NET_ATTRIBUTE.match(rest)
                    net[2] = True
                elif rest.startswith("(") and not net[2]:
                    match = CONNECTION.match(rest)
                    if match:
                        net[1].append(match.groups())
                else:
                    match = None
                if not match or (match.end() < len(rest) and rest[match.end()] != " "):
                    unparsed(number, line)
                rest = rest[match.end():].lstrip()

    if section is not None:
        raise Unreadable(f"{path} ends inside {section}")
    for name in ("COMPONENTS", "NETS"):
        if name not in counts:
            raise Unreadable(f"{path} has no {name} section")
        if found[name] != counts[name]:
            raise Unreadable(f"{path}: {name} announces {counts[name]}, {found[name]} read")
    return spares, registers, nets, found


# Check

def centre(size, place):
    width, height = size
    x, y, orientation = place
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def nearest(point, centres):
    if not centres:
        return None, None
    return min((abs(point[0] - x) + abs(point[1] - y), cluster) for cluster, (x, y) in centres.items())


def check(args):
    settings = read_settings(args.settings)
    cells = read_lefs(args.lef)
    spares, registers, nets, found = read_def(args.def_file, settings["prefix"])
    prefix = settings["prefix"]
    faults = collections.defaultdict(list)
    print(f"spare_cells: {args.def_file}: {found['COMPONENTS']} components, {found['NETS']} nets, "
          f"{len(spares)} spare-named cells, {len(registers)} registers")

    # cells by cluster
    member = re.compile(rf"{re.escape(prefix)}_(c\d\dr\d\d)_(\w+)")
    clusters = collections.defaultdict(dict)
    for name in spares:
        match = member.fullmatch(name)
        if match:
            clusters[match.group(1)][name] = match.group(2)
        else:
            faults[""].append(f"{name} carries the spare prefix but no cluster c<column>r<row>")
    if not clusters:
        faults[""].append(f"no spare cluster in {args.def_file}")

    pin_nets = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance in spares:
                if (instance, pin) in pin_nets:
                    faults[""].append(f"{instance} pin {pin} is on nets {pin_nets[instance, pin]} and {net}")
                pin_nets[instance, pin] = net

    views = {}

    def view(cell):
        if cell not in views:
            views[cell] = cell_view(cells, cell)
        return views[cell]

    mix_names = {f"{role}{index}": cell for role, cell, count in settings["mix"] for index in range(count)}
    spare_count = tie_count = 0
    area = 0.0
    for cluster, members in sorted(clusters.items()):
        stem = f"{prefix}_{cluster}_"
        ties = {}

        # mix and ties
        for name, role in sorted(members.items(), key=lambda item: natural(item[0])):
            cell, place = spares[name]
            tie = re.fullmatch(r"tie(\d+)", role)
            if tie:
                ties[name] = int(tie.group(1))
                tie_count += 1
                if cell != settings["tie_cell"]:
                    faults[cluster].append(f"{name} is {cell}, not {settings['tie_cell']}")
            elif role not in mix_names:
                faults[cluster].append(f"{name} ({cell}) is no cell of the spare mix")
            else:
                spare_count += 1
                area += view(cell)[0][0] * view(cell)[0][1]
            if place is None:
                faults[cluster].append(f"{name} is unplaced")
        for role, cell in mix_names.items():
            name = stem + role
            if name not in members:
                faults[cluster].append(f"cluster {cluster} has no {name} ({cell})")
            elif spares[name][0] != cell:
                faults[cluster].append(f"{name} is {spares[name][0]}, not {cell}")
        if not ties:
            faults[cluster].append(f"cluster {cluster} has no tie cell")

        # spare pins: inputs on the cluster's tie nets, outputs open
        tie_net = re.compile(rf"{re.escape(stem)}low\d+")
        for role in mix_names:
            name = stem + role
            if name not in members:
                continue
            _, inputs, outputs = view(spares[name][0])
            for pin in inputs:
                net = pin_nets.get((name, pin))
                if net is None:
                    faults[cluster].append(f"{name} input {pin} is on no net")
                elif not tie_net.fullmatch(net):
                    faults[cluster].append(f"{name} input {pin} is on net {net}, not on a tie net of {cluster}")
            for pin in outputs:
                if (name, pin) in pin_nets:
                    faults[cluster].append(f"{name} output {pin} is on net {pin_nets[name, pin]}")
        for name, index in sorted(ties.items()):
            for pin in view(spares[name][0])[2]:
                net = pin_nets.get((name, pin))
                if net != f"{stem}low{index}":
                    faults[cluster].append(f"{name} output {pin} is on {f'net {net}' if net else 'no net'}, "
                                           f"not on {stem}low{index}")

    # tie nets: the tie of the same number, then spare inputs of the cluster only
    for net, connections in sorted(nets.items()):
        match = re.fullmatch(rf"{re.escape(prefix)}_(c\d\dr\d\d)_low(\d+)", net)
        if not match:
            continue
        cluster = match.group(1)
        driver = f"{prefix}_{cluster}_tie{match.group(2)}"
        driven = False
        loads = 0
        for instance, pin in connections:
            role = clusters.get(cluster, {}).get(instance)
            if instance == driver and instance in spares and pin in view(spares[instance][0])[2]:
                driven = True
            elif role in mix_names and pin in view(spares[instance][0])[1]:
                loads += 1
            else:
                holder = f"port {pin}" if instance == "PIN" else f"{instance} pin {pin}"
                faults[cluster].append(f"net {net} holds {holder}, which is no spare input of {cluster}")
        if not driven:
            faults[cluster].append(f"net {net} is not driven by {driver}")
        if loads > settings["fanout"]:
            faults[cluster].append(f"net {net} has {loads} spare inputs, more than {settings['fanout']}")

    # cluster centres, complete clusters only
    centres = {}
    for cluster, members in clusters.items():
        if faults[cluster]:
            continue
        points = [centre(view(spares[name][0])[0], spares[name][1]) for name in members]
        centres[cluster] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    print(f"spare_cells: {len(clusters)} clusters, {len(centres)} complete, {spare_count} spares "
          f"({area:.2f} um2), {tie_count} tie cells")

    # reach of every register
    register_centres = {}
    for name, (cell, place) in registers.items():
        if place is None:
            faults[""].append(f"register {name} is unplaced")
        else:
            register_centres[name] = centre(view(cell)[0], place)
    if not register_centres:
        faults[""].append(f"no placed register in {args.def_file}")
    distances = {name: nearest(point, centres) for name, point in register_centres.items()}
    reach = settings["reach"]
    largest = (0.0, "", "")
    if register_centres and not centres:
        faults[""].append(f"no complete cluster, so none of the {len(register_centres)} registers has one in reach")
    elif centres:
        for name in sorted(distances, key=natural):
            distance, cluster = distances[name]
            if distance > largest[0]:
                largest = (distance, name, cluster)
            if distance > reach:
                faults[""].append(f"register {name} is {distance:.2f} um from the nearest complete cluster "
                                  f"{cluster}, beyond {reach:g} um")
        print(f"spare_cells: largest register distance {largest[0]:.2f} um, {largest[1]} to {largest[2]}")

    # nearest cluster of each unit
    rows = []
    for unit, pattern in settings["units"]:
        groups = collections.defaultdict(list)
        for name in register_centres:
            match = pattern.search(name)
            if match:
                groups[f"{unit} {match.group(1)}" if pattern.groups else unit].append(name)
        if not groups:
            faults[""].append(f"unit {unit}: no register matches {pattern.pattern}")
        for label in sorted(groups, key=natural):
            names = groups[label]
            middle = (sum(register_centres[name][0] for name in names) / len(names),
                      sum(register_centres[name][1] for name in names) / len(names))
            distance, cluster = nearest(middle, centres)
            farthest = max((distances[name][0] for name in names), default=None) if centres else None
            rows.append((label, len(names), cluster or "-", "-" if distance is None else f"{distance:.2f}",
                         "-" if farthest is None else f"{farthest:.2f}"))
    header = ("unit", "registers", "nearest_cluster", "distance_um", "largest_register_distance_um")
    print(f"{'unit':<24} {'registers':>9}  {'nearest':<8} {'distance (um)':>13}  {'largest (um)':>12}")
    for label, count, cluster, distance, farthest in rows:
        print(f"{label:<24} {count:>9}  {cluster:<8} {distance:>13}  {farthest:>12}")
    if args.units:
        with open(args.units, "w", newline="") as handle:
            handle.write(f"# Generated by scripts/spare_cells.py from {args.def_file}\n")
            writer = csv.writer(handle)
            writer.writerow(header)
            writer.writerows(rows)

    # listing
    with open(args.output, "w", newline="") as handle:
        handle.write(f"# Generated by scripts/spare_cells.py from {args.def_file}\n")
        writer = csv.writer(handle)
        writer.writerow(("instance", "cell", "x_um", "y_um", "orientation", "cluster"))
        owner = {name: cluster for cluster, members in clusters.items() for name in members}
        for name in sorted(spares, key=lambda name: (owner.get(name, ""), natural(name))):
            cell, place = spares[name]
            if place:
                writer.writerow((name, cell, f"{place[0]:.3f}", f"{place[1]:.3f}", place[2], owner.get(name, "")))
            else:
                writer.writerow((name, cell, "", "", "UNPLACED", owner.get(name, "")))

    messages = [message for cluster in sorted(faults) for message in faults[cluster]]
    return messages, (len(clusters), spare_count, area, tie_count, largest[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="LEF for cell sizes and pin directions")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--output", required=True, help="listing of the spare and tie cells (CSV)")
    parser.add_argument("--units", help="nearest cluster of each unit (CSV)")
    args = parser.parse_args()

    try:
        if not args.lef:
            raise Unreadable("no LEF given")
        messages, (clusters, spare_count, area, tie_count, largest) = check(args)
    except Unreadable as error:
        print(f"FAIL spare_cells: {error}")
        print("FAIL spare_cells: 1 fault")
        sys.exit(1)
    for message in messages:
        print(f"FAIL spare_cells: {message}")
    if messages:
        print(f"FAIL spare_cells: {len(messages)} fault{'s' if len(messages) > 1 else ''}")
        sys.exit(1)
    print(f"PASS spare_cells: {clusters} clusters, {spare_count} spares ({area:.2f} um2), {tie_count} tie cells, "
          f"largest register distance {largest:.2f} um")


if __name__ == "__main__":
    main()
