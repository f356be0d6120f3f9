#!/usr/bin/env python3
"""Spoils a good abstract four ways for the abstract check's negative case:
an M5 obstruction near the northeast corner, in the notch, sample_valid
moved 0.048 um up, host_clk moved 0.01 um up, off its track (it stands on
the west edge, so on a horizontal layer), and no overlap shapes."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

pin = re.search(r"(  PIN sample_valid\n.*?RECT )([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)( ;)", text, re.S)
if not pin:
    sys.exit("spoil_lef: no sample_valid pin")
x1, y1, x2, y2 = (float(value) for value in pin.groups()[1:5])
moved = f"{pin.group(1)}{x1:g} {y1 + 0.048:g} {x2:g} {y2 + 0.048:g}{pin.group(6)}"
text = text[:pin.start()] + moved + text[pin.end():]

# 10 nm is less than any track pitch, so the pin leaves its track
clock = re.search(r"(  PIN host_clk\n.*?RECT )([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)( ;)", text, re.S)
if not clock:
    sys.exit("spoil_lef: no host_clk pin")
x1, y1, x2, y2 = (float(value) for value in clock.groups()[1:5])
moved = f"{clock.group(1)}{x1:g} {round(y1 + 0.01, 3):g} {x2:g} {round(y2 + 0.01, 3):g}{clock.group(6)}"
text = text[:clock.start()] + moved + text[clock.end():]

size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
if not size:
    sys.exit("spoil_lef: no SIZE")
width, height = (float(value) for value in size.groups())
inside = f"    LAYER M5 ;\n      RECT {width - 12:g} {height - 30:g} {width - 10:g} {height - 10:g} ;\n"
text, count = re.subn(r"(  OBS\n)", r"\g<1>" + inside, text, count=1)
text, removed = re.subn(r"    LAYER OVERLAP ;\n(      RECT [^\n]*\n)+", "", text)
if not count or not removed:
    sys.exit("spoil_lef: no OBS or overlap section")
with open(target, "w") as handle:
    handle.write(text)
