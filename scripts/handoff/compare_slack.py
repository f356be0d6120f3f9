#!/usr/bin/env python3
"""Compares two timing records of flow/handoff_timing.tcl: worst slack by
clock and each port's own slack, a view against the reference timing."""

import argparse
import math
import sys


def read_record(path):
    clocks, ports = {}, {}
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"FAIL compare_slack: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            try:
                if fields[0] in ("setup", "hold") and len(fields) == 3:
                    clocks[(fields[0], fields[1])] = value(fields[2])
                elif fields[0] == "port" and len(fields) == 5:
                    # a layout's supply ports carry no timing, and a netlist has none
                    if fields[2] not in ("power", "ground"):
                        ports[fields[1]] = (fields[2], value(fields[3]), value(fields[4]))
                else:
                    raise ValueError
            except (ValueError, IndexError):
                sys.exit(f"FAIL compare_slack: unparsed line {number} of {path}: {line.strip()!r}")
    if not clocks or not ports:
        sys.exit(f"FAIL compare_slack: {path} holds no {'clock' if not clocks else 'port'} slack")
    return clocks, ports


def value(text):
    if text == "none":
        return None
    return float(text)


def differ(mine, theirs):
    """Difference in ps; None when both are untimed, inf when only one is."""
    untimed = lambda slack: slack is None or math.isinf(slack)
    if untimed(mine) and untimed(theirs):
        return None
    if untimed(mine) or untimed(theirs):
        return math.inf
    return mine - theirs


def show(slack):
    return "-" if slack is None or math.isinf(slack) else f"{slack:.1f}"


def group_of(port):
    return port.split("[")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view", help="record of the view under test")
    parser.add_argument("reference", help="record of the reference timing")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--label", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--ports-only", action="store_true", help="leave out the worst slack by clock")
    parser.add_argument("--waive", action="append", default=[],
                        help="PORT_GROUP=REASON: listed with its differences, not judged")
    args = parser.parse_args()

    view_clocks, view_ports = read_record(args.view)
    reference_clocks, reference_ports = read_record(args.reference)
    waived = dict(item.split("=", 1) for item in args.waive)
    failures = []
    lines = [f"{args.label}: view {args.view} against {args.reference}, tolerance {args.tolerance} ps", ""]

    if not args.ports_only:
        lines.append(f"{'check':8s} {'clock':10s} {'view':>10s} {'reference':>10s} {'difference':>10s}")
    for key in [] if args.ports_only else sorted(set(view_clocks) | set(reference_clocks)):
        if key not in view_clocks or key not in reference_clocks:
            failures.append(f"{key[0]} {key[1]} is only in one record")
            continue
        mine, theirs = view_clocks[key], reference_clocks[key]
        difference = differ(mine, theirs)
        lines.append(f"{key[0]:8s} {key[1]:10s} {show(mine):>10s} {show(theirs):>10s} "
                     f"{'-' if difference is None else f'{difference:+.1f}':>10s}")
        if difference is not None and abs(difference) > args.tolerance:
            failures.append(f"{key[0]} {key[1]}: {show(mine)} ps against {show(theirs)} ps")

    # Ports by bus, with the largest difference of each side
    missing = sorted(set(view_ports) ^ set(reference_ports))
    if missing:
        failures.append(f"{len(missing)} ports are only in one record, such as {missing[0]}")
    groups = {}
    for port in sorted(set(view_ports) & set(reference_ports)):
        direction, view_max, view_min = view_ports[port]
        _, reference_max, reference_min = reference_ports[port]
        group = groups.setdefault(group_of(port), {"direction": direction, "ports": 0, "max": None, "min": None})
        group["ports"] += 1
        for side, mine, theirs in (("max", view_max, reference_max), ("min", view_min, reference_min)):
            difference = differ(mine, theirs)
            if difference is None:
                continue
            worst = group[side]
            if worst is None or abs(difference) > abs(worst[0]):
                group[side] = (difference, port, mine, theirs)
    lines.append("")
    lines.append("Ports: the largest difference of each bus (view less reference, ps)")
    lines.append(f"{'port':18s} {'dir':6s} {'count':>5s} {'max side':>10s} {'min side':>10s}  worst port")
    for name, group in sorted(groups.items()):
        cells = []
        for side in ("max", "min"):
            worst = group[side]
            cells.append("-" if worst is None else ("only one" if math.isinf(worst[0]) else f"{worst[0]:+.1f}"))
        worst_port = max((group[side] for side in ("max", "min") if group[side]),
                         key=lambda item: abs(item[0]), default=None)
        note = ""
        if worst_port:
            note = f"{worst_port[1]} ({show(worst_port[2])} against {show(worst_port[3])})"
        if name in waived:
            note += f"; not judged: {waived[name]}"
        lines.append(f"{name:18s} {group['direction']:6s} {group['ports']:5d} {cells[0]:>10s} {cells[1]:>10s}  {note}")
        if name in waived:
            continue
        for side in ("max", "min"):
            worst = group[side]
            if worst is not None and abs(worst[0]) > args.tolerance:
                failures.append(f"port {worst[1]} {side} slack {show(worst[2])} ps against {show(worst[3])} ps")
    unknown = sorted(set(waived) - set(groups))
    if unknown:
        failures.append(f"waived ports that the records lack: {' '.join(unknown)}")

    verdict = (f"FAIL {args.label}: " + "; ".join(failures[:6]) if failures
               else f"PASS {args.label}: {0 if args.ports_only else len(view_clocks)} clock checks and "
                    f"{len(set(groups) - set(waived))} port buses within {args.tolerance} ps"
                    + (f", {len(set(groups) & set(waived))} listed only" if waived else ""))
    lines += ["", verdict]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
