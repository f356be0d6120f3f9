#!/usr/bin/env python3
"""Spoils a hand-off SDC for the SDC check's negative case: the first -max
input delay is 5 ps later, and the bound on scan_out is 14 ps tighter."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

text, later = re.subn(r"(set_input_delay -clock \w+ -max )([-\d.]+)",
                      lambda match: f"{match.group(1)}{float(match.group(2)) + 5:g}", text, count=1)
text, tighter = re.subn(r"set_max_delay ([\d.]+) (-ignore_clock_latency -to \[get_ports \{\n  scan_out)",
                        lambda match: f"set_max_delay {float(match.group(1)) - 14:g} {match.group(2)}", text)
if not later or not tighter:
    sys.exit("spoil_sdc: no -max input delay or no bound on scan_out")
with open(target, "w") as handle:
    handle.write(text)
