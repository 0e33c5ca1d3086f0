#!/usr/bin/env python3
"""Put the routed nets of one DEF into another."""

import argparse
import re
import sys


def net_entries(text):
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = text.index("\nEND NETS", start.end())
    body = text[start.end():end + 1]
    entries = re.findall(r"^ *- .*?;\n", body, re.M | re.S)
    if "".join(entries) != body:
        raise ValueError("NETS section not read in full")
    named = {}
    for entry in entries:
        named[entry.split()[1]] = entry
    return start.end(), end + 1, entries, named


def pins(entry):
    return sorted(re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--into", required=True, help="DEF that receives the nets")
    parser.add_argument("--routed", required=True, help="DEF that holds the routed nets")
    parser.add_argument("--nets", required=True, help="file of net names, one a line")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]
    text = open(args.into).read()
    routed = open(args.routed).read()
    begin, end, entries, named = net_entries(text)
    routed_named = net_entries(routed)[3]
    escaped = {name: re.sub(r"([\[\]])", r"\\\1", name) for name in names}

    # Swap each changed net's entry for the routed one, with the same pins
    replaced = 0
    for name in names:
        key = escaped[name] if escaped[name] in named else name
        if key not in named or key not in routed_named:
            print(f"FAIL splice: net {name} missing from {'--into' if key not in named else '--routed'}")
            return 1
        if pins(named[key]) != pins(routed_named[key]):
            print(f"FAIL splice: net {name} has other pins in {args.routed}")
            return 1
        if "+ ROUTED" not in routed_named[key]:
            print(f"FAIL splice: net {name} is not routed in {args.routed}")
            return 1
        named[key] = routed_named[key]
        replaced += 1
    body = "".join(named[entry.split()[1]] for entry in entries)
    open(args.output, "w").write(text[:begin] + body + text[end:])
    print(f"splice: {replaced} routed nets of {args.routed} put into {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
