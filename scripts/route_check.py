#!/usr/bin/env python3
"""Holds the router's DRC report and the routed slack to signoff/pending.

Usage: route_check.py DRC_REPORT SETUP_REPORT HOLD_REPORT PENDING

Fails on a router violation unless a pending row greipaldin_eq:routing...
lists it, and on negative setup or hold slack unless a row
greipaldin_eq:slack... lists it. A missing or empty report, or one with no
slack line, fails too.
"""
import re
import sys


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        sys.exit(f"ROUTE CHECK FAIL: cannot read {path}: {error}")


def worst_slack(path):
    values = [float(v) for v in re.findall(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((?:MET|VIOLATED)\)", read(path), re.M)]
    if not values:
        sys.exit(f"ROUTE CHECK FAIL: no slack line in {path}")
    return min(values)


def pending_keys(path):
    keys = []
    for line in read(path).splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


if len(sys.argv) != 5:
    sys.exit(__doc__)
drc_path, setup_path, hold_path, pending_path = sys.argv[1:]

violations = read(drc_path).count("violation type:")
setup = worst_slack(setup_path)
hold = worst_slack(hold_path)
keys = pending_keys(pending_path)
listed_routing = any(key.startswith("greipaldin_eq:routing") for key in keys)
listed_slack = any(key.startswith("greipaldin_eq:slack") for key in keys)

print(f"router violations {violations}, worst setup {setup} ps, worst hold {hold} ps")
failures = []
if violations and not listed_routing:
    failures.append(f"{violations} router violations, and signoff/pending lists no routing row")
if setup < 0 and not listed_slack:
    failures.append(f"setup slack {setup} ps, and signoff/pending lists no slack row")
if hold < 0 and not listed_slack:
    failures.append(f"hold slack {hold} ps, and signoff/pending lists no slack row")
for failure in failures:
    print("ROUTE CHECK FAIL:", failure)
if failures:
    sys.exit(1)
print("ROUTE CHECK PASS")
