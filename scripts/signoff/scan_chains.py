#!/usr/bin/env python3
"""Traces the scan chains of a netlist and writes their lengths and inversions
for the shift testbench."""

import argparse
import os
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", re.M)
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
# the repair also drives data with clock inverters (CKINVDC), an inverter all the same
INVERTER = re.compile(r"^(INV|CKINV)")
SETTINGS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "settings.tcl")


def plain(name):
    return name.strip().lstrip("\\")


def fail(message):
    print(f"SCAN CHAINS FAIL: {message}")
    sys.exit(1)


def spare_prefix(settings):
    """The spare prefix from the flow settings. Spare registers carry it and
    stay off the chains."""
    try:
        text = open(settings).read()
    except OSError as error:
        raise ValueError(f"cannot read {settings}: {error}")
    found = re.findall(r"^\s*set\s+spare_prefix\s+(\w+)\s*$", text, re.M)
    if len(found) != 1:
        raise ValueError(f"{settings} sets spare_prefix {len(found)} times, not once")
    return found[0]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text.split("endmodule")[0]
    readers = {}
    cells = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {pin: plain(net) for pin, net in CONNECTION.findall(pins) if net}
        cells[plain(name)] = (master, connections)
        for pin, net in connections.items():
            readers.setdefault(net, []).append((plain(name), pin))

    # An assign joins two names of one net
    alias = {}
    for left, right in ASSIGN.findall(body):
        alias[plain(left)] = plain(right)
    return cells, readers, alias


def chain_readers(net, cells, readers, inverted, seen):
    """Scan inputs reached from a net through buffers and inverters, each with
    its inversion."""
    found = []
    for name, pin in readers.get(net, []):
        master, connections = cells[name]
        if SCAN_FLOP.match(master) and pin == "SI":
            found.append((name, inverted))
        elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
            out = connections.get("Y")
            if out and out not in seen:
                seen.add(out)
                found += chain_readers(out, cells, readers, inverted ^ bool(INVERTER.match(master)), seen)
    return found


def output_reached(net, cells, readers, port_nets, inverted, seen):
    found = []
    if net in port_nets:
        found.append((port_nets[net], inverted))
    for name, pin in readers.get(net, []):
        master, connections = cells[name]
        if (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
            out = connections.get("Y")
            if out and out not in seen:
                seen.add(out)
                found += output_reached(out, cells, readers, port_nets, inverted ^ bool(INVERTER.match(master)), seen)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--flow-report", help="the flow's chain report; traced lengths must agree with it")
    parser.add_argument("--include", required=True, help="SystemVerilog include for the testbench")
    parser.add_argument("--report", required=True)
    parser.add_argument("--spare-prefix", help="spare registers' prefix, else read from --settings")
    parser.add_argument("--settings", default=SETTINGS)
    args = parser.parse_args()

    try:
        prefix = args.spare_prefix or spare_prefix(args.settings)
    except ValueError as error:
        fail(str(error))

    cells, readers, alias = read_netlist(args.netlist)
    if not cells:
        fail(f"no cells read from {args.netlist}")

    # scan_out[k] is written as an assign from the net that drives it
    port_nets = {}
    for index in range(args.chains):
        port = f"scan_out[{index}]"
        port_nets[alias.get(port, port)] = port
    scan_flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)}
    spares = {name for name in scan_flops if name.startswith(prefix + "_")}
    scan_flops -= spares

    chains = []
    on_chain = set()
    for index in range(args.chains):
        net = f"scan_in[{index}]"
        inverted = False
        flops = []
        while True:
            found = chain_readers(net, cells, readers, inverted, {net})
            if len(found) > 1:
                fail(f"chain {index} forks after {len(flops)} flops at net {net}: {[name for name, _ in found[:4]]}")
            if not found:
                break
            name, inverted = found[0]
            if name in on_chain:
                fail(f"chain {index} reaches {name} a second time")
            on_chain.add(name)
            flops.append(name)
            inverted = not inverted  # the flop has QN only
            net = cells[name][1].get("QN")
            if net is None:
                fail(f"chain {index}: {name} has no QN net")
        if not flops:
            fail(f"scan_in[{index}] reaches no scan flop")
        ends = output_reached(net, cells, readers, port_nets, inverted, {net})
        expected = f"scan_out[{index}]"
        if [port for port, _ in ends] != [expected]:
            fail(f"chain {index} ends at {flops[-1]}, whose output reaches {[port for port, _ in ends] or 'no scan output'}, not {expected}")
        chains.append((index, len(flops), ends[0][1], flops[0], flops[-1]))

    chained_spares = sorted(on_chain & spares)
    if chained_spares:
        fail(f"{len(chained_spares)} spare registers are on a chain, such as {chained_spares[:3]}")
    if on_chain != scan_flops:
        missing = sorted(scan_flops - on_chain)
        fail(f"{len(missing)} scan flops are on no chain, such as {missing[:3]}")

    if args.flow_report:
        flow = {}
        with open(args.flow_report) as handle:
            lines = handle.read().splitlines()
        if not lines or lines[0].split()[:3] != ["chain", "clock", "flops"]:
            fail(f"{args.flow_report} has no header 'chain clock flops'")
        for line in lines[1:]:
            fields = line.split()
            if len(fields) < 3 or not fields[0].isdigit() or not fields[2].isdigit():
                fail(f"unparsed line in {args.flow_report}: {line!r}")
            flow[int(fields[0])] = int(fields[2])
        for index, length, *_ in chains:
            if flow.get(index) != length:
                fail(f"chain {index}: {length} flops in the netlist, {flow.get(index)} in {args.flow_report}")

    with open(args.include, "w") as handle:
        handle.write(f"// Generated by scripts/signoff/scan_chains.py from {args.netlist}\n")
        handle.write(f"localparam int CHAINS = {args.chains};\n")
        handle.write("localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(c[1]) for c in chains) + "};\n")
        handle.write("localparam bit CHAIN_INVERTS [CHAINS] = '{" + ", ".join(str(int(c[2])) for c in chains) + "};\n")
    with open(args.report, "w") as handle:
        handle.write("chain flops inverts first last\n")
        for index, length, inverts, first, last in chains:
            handle.write(f"{index} {length} {int(inverts)} {first} {last}\n")
    print(f"SCAN CHAINS PASS: {len(chains)} chains, {len(on_chain)} scan flops, lengths {sorted(c[1] for c in chains)}, "
          f"{len(spares)} spare registers ({prefix}_*) left out")


if __name__ == "__main__":
    main()
