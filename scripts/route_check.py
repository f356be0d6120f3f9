#!/usr/bin/env python3
"""Holds the routed slack of the ECO stage to signoff/pending.

Usage: route_check.py SETUP_REPORT HOLD_REPORT PENDING

Fails on negative setup or hold slack unless a row greipaldin_eq:slack...
lists it. A missing or empty report, or one with no slack line, fails too.

Router markers are judged by sign-off's own routing check on the same
layout (make route-check runs it). This script counted the markers of the
flow's own report until run final4, where that report still showed 16 on
signal nets (and 6,402 minimum-area markers on the grid's stack pads) while
sign-off's fresh check found none.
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


if len(sys.argv) != 4:
    sys.exit(__doc__)
setup_path, hold_path, pending_path = sys.argv[1:]

setup = worst_slack(setup_path)
hold = worst_slack(hold_path)
keys = pending_keys(pending_path)
listed_slack = any(key.startswith("greipaldin_eq:slack") for key in keys)

print(f"worst setup {setup} ps, worst hold {hold} ps")
failures = []
if setup < 0 and not listed_slack:
    failures.append(f"setup slack {setup} ps, and signoff/pending lists no slack row")
if hold < 0 and not listed_slack:
    failures.append(f"hold slack {hold} ps, and signoff/pending lists no slack row")
for failure in failures:
    print("ROUTE CHECK FAIL:", failure)
if failures:
    sys.exit(1)
print("ROUTE CHECK PASS")
