#!/usr/bin/env python3
"""Starting utilization of the L, from the floorplan check's figure and the
floorplan stage's outline line."""

import argparse
import re
import sys

TARGET = 63.0
TOLERANCE = 1.0


def verdict(ok, text):
    print(f"{'PASS' if ok else 'FAIL'} start_utilization: {text}")
    sys.exit(0 if ok else 1)


def read(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        verdict(False, f"the check could not run: no {what} ({error})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check-output", required=True, help="output of the floorplan check at the floorplan stage")
    parser.add_argument("--floorplan-log", required=True, help="log of the floorplan stage")
    parser.add_argument("--synthesis-area", help="area report of synthesis, shown beside")
    args = parser.parse_args()

    # The floorplan check measures cells and macros over the L of the DEF
    check = read(args.check_output, "floorplan check output")
    found = re.findall(r"^(PASS|FAIL) utilization\.start: ([0-9.]+)% of the L", check, re.M)
    if len(found) != 1:
        verdict(False, f"the check could not run: {len(found)} utilization.start lines in {args.check_output}")
    figure = float(found[0][1])

    # The floorplan stage sizes the L from the synthesized netlist's cells and macros
    log = read(args.floorplan_log, "floorplan log")
    outline = re.findall(r"^Outline: cells ([0-9.]+) um2, macros ([0-9.]+) um2, L ([0-9.]+) um2", log, re.M)
    if len(outline) != 1:
        verdict(False, f"the check could not run: {len(outline)} outline lines in {args.floorplan_log}")
    cells, macros, l_area = (float(value) for value in outline[0])
    planned = 100.0 * (cells + macros) / l_area
    print(f"floorplan stage: cells {cells:.0f} um2 and macros {macros:.0f} um2 over an L of {l_area:.0f} um2, {planned:.1f}%")
    print(f"floorplan check on the DEF: {figure:.1f}% of the L after snapping the die to its grid")

    if args.synthesis_area:
        report = read(args.synthesis_area, "synthesis area report")
        area = re.findall(r"^area ([0-9.]+)", report, re.M)
        if len(area) != 1:
            verdict(False, f"the check could not run: no area line in {args.synthesis_area}")
        print(f"synthesis reports {float(area[0]):.0f} um2 from Liberty, {cells + macros:.0f} um2 by the LEF outlines")

    if abs(planned - figure) > 0.5:
        verdict(False, f"the DEF's {figure:.1f}% and the floorplan stage's {planned:.1f}% differ by more than half a point")
    verdict(abs(figure - TARGET) <= TOLERANCE,
            f"{figure:.1f}% of the L at the floorplan, target {TARGET:.0f}% within {TOLERANCE:.0f} point")


if __name__ == "__main__":
    main()
