#!/usr/bin/env python3
"""Netlist copy with the scan inputs of two neighbouring flops swapped."""

import argparse
import re
import sys

from scan_chains import read_netlist, trace


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    _, cells, loads = read_netlist(args.netlist)
    flops, _, _, _ = trace(args.chain, cells, loads, [])
    if len(flops) < 4:
        print(f"break chain: FAIL, chain {args.chain} not traced")
        return 1

    # Swap the SI nets of two flops in the middle of the chain
    # The first then loads its own output and drops out, so the chain is one flop short.
    text = open(args.netlist).read()
    middle = len(flops) // 2
    pair = flops[middle:middle + 2]
    nets = [cells[name][1]["SI"] for name in pair]
    for name, net in zip(pair, reversed(nets)):
        escaped = re.escape(name if re.match(r"^\w+$", name) else "\\" + name + " ")
        statement = re.compile(r"^\s*\w+\s+" + escaped + r"\s*\(.*?\);", re.M | re.S)
        match = statement.search(text)
        new = re.sub(r"\.SI\([^)]*\)", f".SI({net})", match.group(0))
        text = text[:match.start()] + new + text[match.end():]
    open(args.output, "w").write(text)
    print(f"break chain: chain {args.chain}, swapped the scan inputs of {pair[0]} and {pair[1]} "
          f"(flops {middle} and {middle + 1})")
    print(f"break chain: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
