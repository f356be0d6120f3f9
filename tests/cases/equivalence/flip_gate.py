#!/usr/bin/env python3
"""Copy a netlist with its first two-input AND cell turned into an OR."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(r"^(\s*)AND2(x\d+_ASAP7_75t_[A-Z]+)(\s+)(\S+)(\s*\()", re.M)
match = pattern.search(text)
if not match:
    sys.exit(f"flip_gate: no AND2 cell in {source}")

flipped = text[:match.start()] + pattern.sub(r"\1OR2\2\3\4\5", text[match.start():match.end()]) + text[match.end():]
open(target, "w").write(flipped)
print(f"flip_gate: {match.group(4)} is now OR2{match.group(2)} in {target}")
