#!/usr/bin/env python3
"""Netlist copy in which one flop takes the AND of both reset pins."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scan"))
from scan_chains import read_netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--flop", required=True, help="flop whose D takes the AND of its net and --pin")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--cell", default="AND2x2_ASAP7_75t_R")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    ports, cells, _ = read_netlist(args.netlist)
    matches = [name for name in cells if name.startswith(args.flop)]
    if len(matches) != 1 or args.pin not in ports:
        sys.exit(f"join resets: {len(matches)} flops match {args.flop}, and port {args.pin} is "
                 f"{'present' if args.pin in ports else 'missing'}")
    name = matches[0]
    master, pins = cells[name]

    # Move the flop's D onto a new AND gate of its net and the pin
    text = open(args.netlist).read()
    start = text.find(f" \\{name} ")
    if start < 0:
        sys.exit(f"join resets: instance {name} not found in the netlist text")
    end = text.index(");", start)
    body, count = re.subn(r"\.D\(\s*[^()]*?\s*\)", ".D(reset_join)", text[start:end])
    if count != 1:
        sys.exit(f"join resets: {name} has {count} D connections")
    text = text[:start] + body + text[end:]
    position = text.rindex("endmodule")
    text = (text[:position] + "  wire reset_join;\n"
            f"  {args.cell} reset_join_gate (.A({pins['D']} ), .B({args.pin} ), .Y(reset_join));\n"
            + text[position:])
    open(args.output, "w").write(text)
    print(f"join resets: {name} ({master}) now takes {pins['D']} AND {args.pin}")


if __name__ == "__main__":
    main()
