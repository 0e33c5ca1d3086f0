#!/usr/bin/env python3
"""Hold buffer count of a routed layout"""

import argparse
import collections
import re
import sys


def fail(message):
    print(f"FAIL hold count: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--max", type=int, required=True)
    args = parser.parse_args()

    # Read the components of the layout
    try:
        text = open(args.def_file).read()
    except OSError as error:
        fail(f"cannot read {args.def_file}: {error.strerror}")
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"no COMPONENTS section in {args.def_file}")
    declared = int(section.group(1))
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != declared:
        fail(f"{len(components)} components read where the section declares {declared}")
    print(f"hold count: {declared} components in {args.def_file}")

    # Count the buffers that hold repair named hold<number>
    # Port buffers are delay cells too, but are named input<number> and are not counted.
    masters = collections.Counter(master for name, master in components if re.fullmatch(r"hold\d+", name))
    count = sum(masters.values())
    for master, number in masters.most_common():
        print(f"hold count: {number:6d} {master}")
    print(f"FIGURE hold_buffers {count}")
    if count > args.max:
        fail(f"{count} hold buffers, over the bound of {args.max}")
    print(f"PASS hold count: {count} hold buffers, within the bound of {args.max}")


if __name__ == "__main__":
    main()
