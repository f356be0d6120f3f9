#!/usr/bin/env python3
"""Spoils a timing model for the model check's negative case: every setup
value of sample_valid grows by 10 ps."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

start = text.find('pin("sample_valid")')
setup = text.find("timing_type : setup_rising;", start)
if start < 0 or setup < 0:
    sys.exit("spoil_model: no setup arc on sample_valid")
ends = [at for at in (text.find("timing()", setup), text.find("pin(", setup)) if at > 0]
end = min(ends) if ends else len(text)
grown = re.sub(r"values\(([^)]*)\)",
               lambda match: "values(" + re.sub(r"-?\d+(\.\d+)?(e-?\d+)?",
                                                lambda number: f"{float(number.group(0)) + 10:g}", match.group(1)) + ")",
               text[setup:end])
with open(target, "w") as handle:
    handle.write(text[:setup] + grown + text[end:])
