#!/usr/bin/env python3
"""Spare cell check of a placed or routed DEF."""

import argparse
import glob
import os
import re
import sys

import numpy

FUNCTIONS = ["tie_low", "tie_high", "inv", "buf", "nand", "nor", "aoi", "oai", "xor", "mux", "delay", "flop"]
SPARE = re.compile(r"^spare_(\d+)_([a-z]+(?:_[a-z]+)?)(?:_\d+)?$")


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        files = sorted(glob.glob(os.path.join(path, "*.lef"))) if os.path.isdir(path) else [path]
        for name in files:
            macro = None
            with open(name) as lef:
                for line in lef:
                    words = line.split()
                    if len(words) >= 2 and words[0] == "MACRO":
                        macro = words[1]
                    elif macro and len(words) >= 4 and words[0] == "SIZE":
                        sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        _, x, y, count, _, step, _ = match.groups()
        rows.append((int(x) / units, int(y) / units, (int(x) + int(count) * int(step)) / units))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    components = []
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            name, master, _, x, y = match.groups()
            components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units))
    return rows, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files or folders, for cell sizes")
    parser.add_argument("--reach", type=float, default=20.0, help="um from every row point to a whole island")
    parser.add_argument("--min-share", type=float, default=1.0, help="percent of placed cells")
    parser.add_argument("--max-share", type=float, default=2.0, help="percent of placed cells")
    parser.add_argument("--step", type=float, default=0.5, help="um between sampled points along a row")
    args = parser.parse_args()

    failures = 0

    def verdict(ok, what, text):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'} {what}: {text}")
        failures += not ok

    print(f"check_spares: reading {args.def_path}")
    sizes = read_sizes(args.lef)
    rows, components = read_def(args.def_path)
    print(f"check_spares: {len(rows)} rows, {len(components)} placed components")

    # Group the spares by island
    islands = {}
    for name, master, x, y in components:
        match = SPARE.match(name)
        if not match:
            continue
        index, function = int(match.group(1)), match.group(2)
        function = re.sub(r"_\d+$", "", function)
        if master not in sizes:
            print(f"FAIL sizes: no LEF size for {master}")
            return 1
        width, height = sizes[master]
        island = islands.setdefault(index, {"functions": {}, "box": [x, y, x + width, y + height]})
        island["functions"].setdefault(function, []).append(master)
        box = island["box"]
        island["box"] = [min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + height)]
    spares = sum(len(masters) for island in islands.values() for masters in island["functions"].values())
    cells = sum(1 for name, master, x, y in components if not master.startswith(("TAPCELL", "FILLER", "DECAP", "fake")))
    print(f"check_spares: {len(islands)} islands, {spares} spare cells")

    # Every island holds one of each function
    whole = {}
    for index, island in sorted(islands.items()):
        missing = [function for function in FUNCTIONS if function not in island["functions"]]
        if missing:
            print(f"NOTE island {index} lacks {', '.join(missing)}")
        else:
            whole[index] = island
    verdict(len(whole) == len(islands) and whole, "island contents",
            f"{len(whole)} of {len(islands)} islands hold every function ({', '.join(FUNCTIONS)})")

    # Spares are 1% to 2% of the placed cells
    share = 100.0 * spares / cells if cells else 0.0
    verdict(args.min_share <= share <= args.max_share, "spare share",
            f"{spares} of {cells} placed cells, {share:.2f}% (bounds {args.min_share} to {args.max_share}%)")

    # Every point of the rows lies within reach of a whole island
    if not rows or not whole:
        verdict(False, "coverage", "no rows or no whole island to measure")
        return 1
    heights = numpy.diff(numpy.unique([y for x0, y, x1 in rows]))
    height = float(heights[heights > 0].min()) if len(heights) else 0.0
    points = []
    for x0, y0, x1 in rows:
        xs = numpy.append(numpy.arange(x0, x1, args.step), x1)
        for y in (y0, y0 + height):
            points.append(numpy.column_stack([xs, numpy.full(len(xs), y)]))
    points = numpy.unique(numpy.concatenate(points), axis=0)
    order = sorted(whole)
    boxes = numpy.array([whole[index]["box"] for index in order])
    distances = numpy.empty((len(points), len(boxes)))
    for column, (x0, y0, x1, y1) in enumerate(boxes):
        dx = numpy.maximum.reduce([x0 - points[:, 0], numpy.zeros(len(points)), points[:, 0] - x1])
        dy = numpy.maximum.reduce([y0 - points[:, 1], numpy.zeros(len(points)), points[:, 1] - y1])
        distances[:, column] = numpy.hypot(dx, dy)
    nearest = distances.min(axis=1)
    worst = int(nearest.argmax())
    outside = int((nearest > args.reach).sum())
    print(f"FIGURE spare distance: mean {nearest.mean():.2f} um, largest {nearest[worst]:.2f} um "
          f"at ({points[worst][0]:.2f}, {points[worst][1]:.2f}), {len(points)} points")
    verdict(outside == 0, "coverage",
            f"{outside} of {len(points)} row points farther than {args.reach} um from a whole island"
            + (f", the farthest {nearest[worst]:.2f} um at ({points[worst][0]:.2f}, {points[worst][1]:.2f})" if outside else ""))

    # Name the island that alone reaches the most points, for the check's bad input
    alone = (distances <= args.reach).sum(axis=1) == 1
    counts = numpy.bincount(distances[alone].argmin(axis=1), minlength=len(order)) if alone.any() else numpy.zeros(len(order), int)
    needed = int(counts.argmax())
    print(f"NOTE island {order[needed]} alone reaches {int(counts[needed])} points")

    print(f"check_spares: {'FAIL' if failures else 'PASS'}, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
