#!/usr/bin/env python3
"""Copies a scan-stitched netlist with one chain broken halfway along:
  cut     the flop's scan input is moved to its own functional input
  enable  the flop's scan enable is tied low, so it captures in shift"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "../../../scripts/signoff"))
import scan_chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--mode", choices=["cut", "enable"], required=True)
    parser.add_argument("--chain", type=int, default=3)
    args = parser.parse_args()

    cells, readers, _ = scan_chains.read_netlist(args.netlist)
    net = f"scan_in[{args.chain}]"
    flops = []
    while True:
        found = scan_chains.chain_readers(net, cells, readers, False, {net})
        if len(found) != 1:
            break
        flops.append(found[0][0])
        net = cells[flops[-1]][1]["QN"]
    if len(flops) < 4:
        sys.exit(f"break_chain: chain {args.chain} has only {len(flops)} flops")
    victim = flops[len(flops) // 2]
    master, connections = cells[victim]

    with open(args.netlist) as handle:
        text = handle.read()
    start = text.find(f" \\{victim} ")
    if start < 0:
        start = text.find(f" {victim} ")
    end = text.find(");", start)
    if start < 0 or end < 0:
        sys.exit(f"break_chain: instance {victim} not found in the text")
    block = text[start:end]
    if args.mode == "cut":
        changed = re.sub(r"\.SI\((\\\S+\s|[^()\s]+)\)", lambda _: f".SI({connections['D']})", block)
    else:
        changed = re.sub(r"\.SE\((\\\S+\s|[^()\s]+)\)", ".SE(1'b0)", block)
    if changed == block:
        sys.exit(f"break_chain: nothing changed in {victim}")
    with open(args.out, "w") as handle:
        handle.write(text[:start] + changed + text[end:])
    print(f"break_chain: {args.mode} at flop {len(flops) // 2} of chain {args.chain} ({victim}), wrote {args.out}")


if __name__ == "__main__":
    main()
