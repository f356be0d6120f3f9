#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top turned into wires."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True)
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()

text = open(args.source).read()
header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\(([^;]*?)\)\s*;", text)
if not header:
    sys.exit(f"drop_ports: no module {args.top} in {args.source}")
ports = [name.strip() for name in header.group(1).split(",")]

body_end = text.find("endmodule", header.end())
body = text[header.end():body_end]
for port in args.port:
    if ports.count(port) != 1:
        sys.exit(f"drop_ports: {port} is not a port of {args.top}")
    ports.remove(port)

    # The declaration stays as a wire, so its driver and the assigns still resolve
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
    if count != 1:
        sys.exit(f"drop_ports: found {count} output declarations of {port}, expected one")

port_list = ",\n    ".join(ports)
result = text[:header.start()] + f"module {args.top} (\n    {port_list});" + body + text[body_end:]
open(args.target, "w").write(result)
print(f"drop_ports: {', '.join(args.port)} left out of {args.top} in {args.target}")
