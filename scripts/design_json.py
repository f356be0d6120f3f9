#!/usr/bin/env python3
"""Writes design.json from rtl/files.f, tb/files.f, tb/runs.txt and the
core_clk period in constraints/grade_1400.sdc, and design_GRADE.json alike
for every other speed grade's constraints/grade_GRADE.sdc.

These files are generated: edit the lists, the grade files or this script,
then run `make design.json`. With --check it only compares and exits 1 on a
difference.
"""
import glob
import json
import re
import sys

RELEASED_GRADE = "1400"


def listed(path, skip):
    names = []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("//") or line.startswith("#"):
            continue
        if any(part in line for part in skip):
            continue
        names.append(line)
    return names


def core_clk_period_ns(path):
    found = re.findall(r"^set core_clk_period ([0-9]+)$", open(path).read(), re.M)
    if len(found) != 1:
        sys.exit(f"{path}: {len(found)} lines 'set core_clk_period PS', expected one")
    return int(found[0]) / 1000.0


# macro models go to the sign-off configuration, and the kit cells' models are signoff's own
rtl = listed("rtl/files.f", ["rtl/macros/"])
bench = listed("tb/files.f", ["tests/models/"])
runs = listed("tb/runs.txt", [])


def design(period_ns):
    return {
        "top": "greipaldin_eq",
        "files": rtl,
        "inc": [],
        "clocks": [
            {"port": "core_clk", "period_ns": period_ns, "target_ns": period_ns},
            {"port": "host_clk", "period_ns": 1.0, "target_ns": 1.0},
            {"port": "cfg_clk", "period_ns": 10.0, "target_ns": 10.0},
        ],
        "reset": {"port": "core_rst_n", "active": "low", "sync": False},
        "more_resets": [
            {"port": "host_rst_n", "active": "low", "sync": False},
            {"port": "cfg_rst_n", "active": "low", "sync": False},
        ],
        "bench": {
            "top": "greipaldin_eq_tb",
            "files": bench,
            "inc": [],
            "data": [],
            "seconds": 40,
            "plusargs": runs,
            "timescale": "1ns/1ps",
        },
        "spec": "doc/specification.rst",
        "model": "model/greipaldin_eq_model.sv",
        "macros": ["fakeram_256x64", "fakeregfile_128x64"],
        "platform": "asap7",
        "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
        "goal": {"figure": "bench_cycles_per_record", "claimed": 512},
        "lineage": {"kind": "own", "documents": []},
    }


# One file a grade, the released grade's under the plain name
grades = {}
for path in sorted(glob.glob("constraints/grade_*.sdc")):
    grade = re.fullmatch(r"constraints/grade_(\w+)\.sdc", path).group(1)
    target = "design.json" if grade == RELEASED_GRADE else f"design_{grade}.json"
    grades[target] = json.dumps(design(core_clk_period_ns(path)), indent=1) + "\n"
if "design.json" not in grades:
    sys.exit(f"no constraints/grade_{RELEASED_GRADE}.sdc")

failed = False
for target, text in grades.items():
    if "--check" not in sys.argv:
        open(target, "w").write(text)
        continue
    try:
        current = open(target).read()
    except OSError:
        current = None
    if current != text:
        print(f"{target} differs from rtl/files.f, tb/files.f, tb/runs.txt and the grade files: run make design.json")
        failed = True
    else:
        print(f"{target} matches its lists")
sys.exit(1 if failed else 0)
