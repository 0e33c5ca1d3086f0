#!/usr/bin/env python3
"""Cell mix and SLVT share"""

import argparse
import collections
import gzip
import pathlib
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def read_areas(lib_dir):
    areas = {}
    for path in sorted(pathlib.Path(lib_dir).glob("asap7sc7p5t_*_SS_*.lib*")):
        if "FAKE" in path.name or "_SRAM_" in path.name:
            continue
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as text:
            cell = None
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
                    cell = None
    return areas


def netlist_masters(path):
    masters = []
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if found and found.group(1) not in KEYWORDS:
                masters.append(found.group(1))
    return masters


def def_masters(path):
    masters = []
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            found = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if inside and found:
                masters.append(found.group(1))
    return masters


def kind(master):
    if re.match(r"^(SDF|DFF)", master):
        return "flop"
    if re.match(r"^(DHL|DLL)", master):
        return "latch"
    if re.match(r"^(BUF|HB)", master):
        return "buffer"
    if re.match(r"^TIE", master):
        return "tie"
    if re.match(r"^INV", master):
        return "inverter"
    if re.match(r"^ICG", master):
        return "clock gate"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", help="gate netlist in Verilog")
    parser.add_argument("--def", dest="def_file", help="placed DEF in place of a netlist")
    parser.add_argument("--lib-dir", required=True, help="folder of the kit's Liberty files")
    parser.add_argument("--max-slvt", type=float, help="largest SLVT share of cells in percent")
    parser.add_argument("--banned", help="file of banned cell names, one a line, none of which may be used")
    options = parser.parse_args()

    if bool(options.netlist) == bool(options.def_file):
        parser.error("give a netlist or --def, not both")
    source = options.def_file or options.netlist
    masters = def_masters(source) if options.def_file else netlist_masters(source)
    areas = read_areas(options.lib_dir)
    print(f"Cell mix of {source}")

    counts = collections.Counter()
    flavour_cells = collections.Counter()
    flavour_area = collections.Counter()
    macros = collections.Counter()
    unknown = collections.Counter()
    for master in masters:
        if PHYSICAL.match(master):
            continue
        if master.startswith("fake"):
            macros[master] += 1
            continue
        found = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
        if not found or master not in areas:
            unknown[master] += 1
            continue
        flavour = FLAVOURS[found.group(1)]
        counts[kind(master)] += 1
        flavour_cells[flavour] += 1
        flavour_area[flavour] += areas[master]

    # Count the banned cells first, since an updated kit no longer knows them
    if options.banned:
        banned = set(pathlib.Path(options.banned).read_text().split())
        if not banned:
            print(f"No banned cell listed in {options.banned}: FAIL")
            return 1
        used = collections.Counter(master for master in masters if master in banned)
        for master, count in sorted(used.items()):
            print(f"  banned {master:24s} {count:6d}")
        if used:
            print(f"Banned instances: {sum(used.values())}: FAIL")
            return 1
        print(f"Banned instances: 0, none of the {len(banned)} banned cells is used: PASS")

    if unknown:
        print(f"Cells of unknown masters: {dict(unknown)}")
        return 1
    total = sum(counts.values())
    if total == 0:
        print("No standard cells found")
        return 1
    plain = total - counts["buffer"] - counts["tie"]
    print(f"  cells                      {total:8d}")
    print(f"  cells without buffers, ties {plain:7d}")
    for name in ("flop", "latch", "clock gate", "buffer", "inverter", "tie", "logic"):
        print(f"  {name:26s} {counts[name]:8d}")
    cell_area = sum(flavour_area.values())
    for flavour in FLAVOURS.values():
        print(f"  {flavour:5s} cells {flavour_cells[flavour]:8d} ({100.0 * flavour_cells[flavour] / total:5.1f}%)"
              f"  area {flavour_area[flavour]:9.1f} um2 ({100.0 * flavour_area[flavour] / cell_area:5.1f}%)")
    print(f"  standard cell area         {cell_area:9.1f} um2")
    for master, count in sorted(macros.items()):
        print(f"  macro {master:20s} {count:4d}")

    share = 100.0 * flavour_cells["SLVT"] / total
    if options.max_slvt is not None:
        if share > options.max_slvt:
            print(f"SLVT share {share:.1f}% is over {options.max_slvt:.0f}%: FAIL")
            return 1
        print(f"SLVT share {share:.1f}% is within {options.max_slvt:.0f}%: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
