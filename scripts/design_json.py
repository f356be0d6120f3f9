#!/usr/bin/env python3
"""Writes design.json from rtl/files.f, tb/files.f and tb/runs.txt.

design.json is generated: edit the lists or this script, then run
`make design.json`. With --check it only compares and exits 1 on a difference.
"""
import json
import sys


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


# macro models go to the sign-off configuration, and the kit cells' models are signoff's own
rtl = listed("rtl/files.f", ["rtl/macros/"])
bench = listed("tb/files.f", ["tests/models/"])
runs = listed("tb/runs.txt", [])

design = {
    "top": "greipaldin_eq",
    "files": rtl,
    "inc": [],
    "clocks": [
        {"port": "core_clk", "period_ns": 0.714, "target_ns": 0.714},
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

text = json.dumps(design, indent=1) + "\n"
if "--check" in sys.argv:
    if open("design.json").read() != text:
        print("design.json differs from rtl/files.f, tb/files.f and tb/runs.txt: run make design.json")
        sys.exit(1)
    print("design.json matches its lists")
else:
    open("design.json", "w").write(text)
