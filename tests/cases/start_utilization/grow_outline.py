#!/usr/bin/env python3
"""Copies a floorplan DEF and its stage log as if the outline had been sized
SCALE times wider and taller from the same cells."""

import re
import sys


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: grow_outline.py DEF LOG SCALE OUT_DEF OUT_LOG")
    def_path, log_path, scale, out_def, out_log = sys.argv[1:]
    scale = float(scale)

    with open(def_path) as handle:
        text = handle.read()
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    if not die:
        sys.exit(f"grow_outline: no DIEAREA in {def_path}")
    grown = re.sub(r"-?\d+", lambda number: str(round(int(number.group()) * scale)), die.group(1))
    with open(out_def, "w") as handle:
        handle.write(text[:die.start(1)] + grown + text[die.end(1):])

    with open(log_path) as handle:
        log = handle.read()
    line = re.search(r"^(Outline: .*? L )([0-9.]+)( um2)", log, re.M)
    if not line:
        sys.exit(f"grow_outline: no outline line in {log_path}")
    area = float(line.group(2)) * scale * scale
    with open(out_log, "w") as handle:
        handle.write(log[:line.start(2)] + f"{area:.0f}" + log[line.end(2):])
    print(f"grow_outline: die scaled by {scale}, L {line.group(2)} to {area:.0f} um2")


if __name__ == "__main__":
    main()
