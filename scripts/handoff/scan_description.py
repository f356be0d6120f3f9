#!/usr/bin/env python3
"""Writes the scan chains of the hand-off netlist as STIL ScanStructures for
the tester: each chain's ports, clock, length and flops in shift order,
traced in the netlist and held to the flow's chain report."""

import argparse
import importlib.util
import os
import sys

TRACER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "scan_chains.py")


def fail(message):
    print(f"SCAN DESCRIPTION FAIL: {message}")
    sys.exit(1)


def load_tracer():
    spec = importlib.util.spec_from_file_location("scan_chains", TRACER)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def read_flow_report(path):
    chains = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split() != ["chain", "clock", "flops", "last"]:
        fail(f"{path} has no header 'chain clock flops last'")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"unparsed line in {path}: {line!r}")
        chains[int(fields[0])] = (fields[1], int(fields[2]), fields[3].replace("\\", ""))
    return chains


def trace(tracer, netlist, count, prefix):
    cells, readers, alias = tracer.read_netlist(netlist)
    if not cells:
        fail(f"no cells read from {netlist}")
    port_nets = {}
    for index in range(count):
        port = f"scan_out[{index}]"
        port_nets[alias.get(port, port)] = port
    scan_flops = {name for name, (master, _) in cells.items() if tracer.SCAN_FLOP.match(master)}
    spares = {name for name in scan_flops if name.startswith(prefix + "_")}
    scan_flops -= spares
    chains = []
    on_chain = set()
    for index in range(count):
        net = f"scan_in[{index}]"
        inverted = False
        flops = []
        while True:
            found = tracer.chain_readers(net, cells, readers, inverted, {net})
            if len(found) > 1:
                fail(f"chain {index} forks after {len(flops)} flops at net {net}")
            if not found:
                break
            name, inverted = found[0]
            if name in on_chain:
                fail(f"chain {index} reaches {name} a second time")
            on_chain.add(name)
            flops.append((name, inverted))
            # the flop drives its scan output from QN only
            inverted = not inverted
            net = cells[name][1].get("QN")
            if net is None:
                fail(f"chain {index}: {name} has no QN net")
        if not flops:
            fail(f"scan_in[{index}] reaches no scan flop")
        ends = tracer.output_reached(net, cells, readers, port_nets, inverted, {net})
        if [port for port, _ in ends] != [f"scan_out[{index}]"]:
            fail(f"chain {index} ends at {flops[-1][0]}, which reaches {[port for port, _ in ends] or 'no scan output'}")
        chains.append((index, flops, ends[0][1]))
    if on_chain & spares:
        fail(f"{len(on_chain & spares)} spare registers are on a chain, such as {sorted(on_chain & spares)[:3]}")
    if on_chain != scan_flops:
        fail(f"{len(scan_flops - on_chain)} scan flops are on no chain")
    return chains, len(spares)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--flow-report", required=True, help="the flow's chain report, with each chain's clock")
    parser.add_argument("--enable", default="scan_enable")
    parser.add_argument("--period-ps", type=float, required=True, help="shift clock period, for the header")
    parser.add_argument("--output", required=True)
    parser.add_argument("--spare-prefix", help="spare registers' prefix, else read from --settings")
    parser.add_argument("--settings", help="flow settings with spare_prefix (default: the flow's)")
    args = parser.parse_args()

    tracer = load_tracer()
    try:
        prefix = args.spare_prefix or tracer.spare_prefix(args.settings or tracer.SETTINGS)
    except ValueError as error:
        fail(str(error))
    flow = read_flow_report(args.flow_report)
    chains, spare_count = trace(tracer, args.netlist, args.chains, prefix)
    if sorted(flow) != list(range(args.chains)):
        fail(f"{args.flow_report} lists chains {sorted(flow)}, not 0 to {args.chains - 1}")
    for index, flops, _ in chains:
        clock, length, last = flow[index]
        if length != len(flops):
            fail(f"chain {index}: {len(flops)} flops in the netlist, {length} in {args.flow_report}")
        if last != flops[-1][0]:
            fail(f"chain {index} ends at {flops[-1][0]} in the netlist, at {last} in {args.flow_report}")

    quote = lambda name: '"' + name.replace('"', '\\"') + '"'
    clocks = sorted({flow[index][0] for index in flow})
    with open(args.output, "w") as handle:
        handle.write("STIL 1.0;\n\n")
        handle.write(f"// Generated by scripts/handoff/scan_description.py from {args.netlist}\n")
        handle.write(f"// and {args.flow_report}. Shift: {args.enable} high, every clock pin on the\n")
        handle.write(f"// one scan clock of {args.period_ps / 1000:g} ns. Each flop drives the chain from QN, so a '!'\n")
        handle.write("// marks a cell that holds the complement of the cell before it (or of ScanIn).\n")
        handle.write(f"// {spare_count} spare registers ({prefix}_*) stand outside the chains, their inputs tied low.\n\n")
        handle.write("Signals {\n")
        for name in [f"scan_in[{i}]" for i in range(args.chains)] + [args.enable] + clocks:
            handle.write(f"  {quote(name)} In;\n")
        for name in [f"scan_out[{i}]" for i in range(args.chains)]:
            handle.write(f"  {quote(name)} Out;\n")
        handle.write("}\n\n")
        handle.write("ScanStructures {\n")
        for index, flops, inverts in chains:
            handle.write(f"  ScanChain \"chain_{index}\" {{\n")
            handle.write(f"    ScanLength {len(flops)};\n")
            handle.write(f"    ScanIn {quote(f'scan_in[{index}]')};\n")
            handle.write(f"    ScanOut {quote(f'scan_out[{index}]')};\n")
            handle.write(f"    ScanEnable {quote(args.enable)};\n")
            handle.write(f"    ScanMasterClock {quote(flow[index][0])};\n")
            handle.write(f"    ScanInversion {int(inverts)};\n")
            handle.write("    ScanCells\n")
            previous = False
            for name, inverted in flops:
                handle.write(f"      {'!' if inverted != previous else ''}{quote(name)}\n")
                previous = inverted
            handle.write("    ;\n  }\n")
        handle.write("}\n")
    lengths = [len(flops) for _, flops, _ in chains]
    print(f"SCAN DESCRIPTION PASS: {len(chains)} chains, {sum(lengths)} flops, lengths {min(lengths)} to "
          f"{max(lengths)}, as the flow's report lists them, {spare_count} spare registers ({prefix}_*) left out")


if __name__ == "__main__":
    main()
