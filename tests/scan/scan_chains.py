#!/usr/bin/env python3
"""Scan chains of a netlist, traced and held to the chain report."""

import argparse
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
REPORT_LINE = re.compile(r"^chain (\d+) length (\d+) first (\S+) last (\S+)$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path):
    text = open(path).read()
    ports = {}
    for direction, msb, lsb, name in PORT.findall(text):
        ports[name] = (direction, int(msb) + 1 if msb else 0)
    cells = {}
    loads = {}
    for master, name, body in CELL.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[plain(name)] = (master, pins)
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((plain(name), pin))
    return ports, cells, loads


def next_stops(net, cells, loads, chain_out):
    """Scan inputs reached from a net, through buffers and inverters."""
    stops = []
    pending = [(net, 0, 0)]
    seen = set()
    while pending:
        net, inversions, buffers = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == chain_out:
            stops.append(("port", net, inversions, buffers))
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if master.startswith("SDF") and pin == "SI":
                stops.append(("flop", name, inversions, buffers))
            elif master.startswith("DLL") and pin == "D":
                stops.append(("latch", name, inversions, buffers))
            elif re.match(r"(BUF|HB)", master) and pin == "A":
                pending.append((pins["Y"], inversions, buffers + 1))
            elif re.match(r"(INV|CKINV)", master) and pin == "A":
                pending.append((pins["Y"], inversions + 1, buffers + 1))
    return stops


def trace(chain, cells, loads, findings):
    """Follow one chain from scan_in to scan_out."""
    net = f"scan_in[{chain}]"
    chain_out = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    latches = 0
    buffers = 0
    while True:
        stops = next_stops(net, cells, loads, chain_out)
        if len(stops) != 1:
            found = ", ".join(f"{kind} {name}" for kind, name, _, _ in stops) or "nothing"
            findings.append(f"chain {chain}: after {len(flops)} flops the scan path reaches {found}")
            return flops, inversions, latches, buffers
        kind, name, inverted, buffered = stops[0]
        inversions += inverted
        buffers += buffered
        if kind == "port":
            return flops, inversions, latches, buffers
        master, pins = cells[name]
        if kind == "latch":
            latches += 1
            net = pins["Q"]
        else:
            if name in flops:
                findings.append(f"chain {chain}: loops back to {name}")
                return flops, inversions, latches, buffers
            flops.append(name)
            inversions += 1
            net = pins["QN"]


def read_report(path, findings):
    chains = {}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        match = REPORT_LINE.match(line)
        if not match:
            findings.append(f"report line {number} not understood: '{line}'")
            continue
        chain, length, first, last = match.groups()
        if int(chain) in chains:
            findings.append(f"report lists chain {chain} twice")
        chains[int(chain)] = (int(length), plain(first), plain(last))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--package", required=True, help="SystemVerilog package to write")
    args = parser.parse_args()

    findings = []
    print(f"scan chains: reading {args.netlist}")
    ports, cells, loads = read_netlist(args.netlist)
    scan_flops = {name for name, (master, _) in cells.items() if master.startswith("SDF")}
    chain_count = ports.get("scan_in", (None, 0))[1]
    if chain_count == 0 or ports.get("scan_out", (None, 0))[1] != chain_count:
        print("scan chains: FAIL, the netlist has no matching scan_in and scan_out buses")
        return 1
    print(f"scan chains: {len(cells)} cells, {len(scan_flops)} scan flops, {chain_count} chains")

    report = read_report(args.report, findings)
    for chain in sorted(set(report) - set(range(chain_count))):
        findings.append(f"report lists chain {chain}, which the netlist does not have")

    lengths = []
    parities = []
    on_chain = set()
    for chain in range(chain_count):
        flops, inversions, latches, buffers = trace(chain, cells, loads, findings)
        on_chain.update(flops)
        print(f"scan chains: chain {chain}: {len(flops)} flops, {latches} lock-up latches, "
              f"{buffers} buffers and inverters, scan_out {'inverted' if inversions % 2 else 'true'}")
        if chain not in report:
            findings.append(f"chain {chain} is missing from the report")
            lengths.append(len(flops))
        else:
            length, first, last = report[chain]
            if length != len(flops):
                findings.append(f"chain {chain}: report says {length} flops, netlist has {len(flops)}")
            if flops and (first != flops[0] or last != flops[-1]):
                findings.append(f"chain {chain}: report says {first} to {last}, "
                                f"netlist has {flops[0]} to {flops[-1]}")
            lengths.append(length)
        parities.append(inversions % 2)

    missed = scan_flops - on_chain
    if missed:
        findings.append(f"{len(missed)} scan flops on no chain, for example {sorted(missed)[0]}")

    # Write the report's lengths, so the simulation judges a chain that the trace disputes
    with open(args.package, "w") as package:
        package.write("package scan_chains_pkg;\n")
        package.write(f"  localparam int CHAINS = {chain_count};\n")
        package.write(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        package.write(f"  localparam bit INVERTED [CHAINS] = '{{{', '.join(map(str, parities))}}};\n")
        package.write("endpackage\n")
    print(f"scan chains: wrote {args.package}")

    for finding in findings:
        print(f"scan chains: {finding}")
    if findings:
        print(f"scan chains: FAIL, {len(findings)} findings")
        return 1
    print(f"scan chains: PASS, {chain_count} chains hold all {len(scan_flops)} scan flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
