#!/usr/bin/env python3
"""Copy a placed DEF with its first tap cell moved into the notch's centre."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
width, height = int(die.group(3)), int(die.group(4))
x, y = int(width * 0.8), int(height * 0.8)
pattern = re.compile(r"(- \S+ TAPCELL_ASAP7_75t_R \+ (?:SOURCE \w+ \+ )?(?:FIXED|PLACED)) \( \d+ \d+ \)")
moved, count = pattern.subn(lambda match: f"{match.group(1)} ( {x} {y} )", text, count=1)
if count != 1:
    sys.exit("no tap cell found to move")
open(target, "w").write(moved)
