#!/usr/bin/env python3
"""Before and after table of builds from their sign-off reports and layouts

Each build is one column, given as LABEL=FOLDER, where the folder holds:
  report.json       sign-off's report of the build
  cell_mix.txt      scripts/cell_mix.py on the routed DEF
  hold_count.txt    scripts/hold_count.py on the routed DEF
  path_groups.log   make layout_groups on the routed layout at SS
  clock_SS.log      scripts/clock_insertion.tcl at SS
A missing file or figure stops the script; nothing is left blank.

    scripts/release_table.py -o runs/release_1_3_table.rst "1.2 frozen=DIR" "1.2 ECO=DIR" "1.3 grade=DIR"
"""

import argparse
import json
import pathlib
import re
import sys

GROUPS = [
    ("register_to_register", "register to register"),
    ("into_memories", "into memories"),
    ("out_of_memories", "out of memories"),
    ("inputs", "from inputs"),
    ("outputs", "to outputs"),
]
POWER = [
    ("power_mw", "Power on the workload (mW)"),
    ("internal_power_mw", "  internal"),
    ("switching_power_mw", "  switching"),
    ("leakage_power_mw", "  leakage"),
    ("macro_power_mw", "  by group: memories"),
    ("clock_power_mw", "  by group: clock tree"),
    ("sequential_power_mw", "  by group: registers"),
    ("combinational_power_mw", "  by group: logic"),
    ("workload_energy_nj", "Energy of the workload (nJ)"),
]


def fail(text):
    sys.exit(f"release table: FAIL, {text}")


def read_text(folder, name):
    path = folder / name
    if not path.is_file():
        fail(f"no {path}")
    return path.read_text()


def build(label, folder):
    folder = pathlib.Path(folder)
    report = json.loads(read_text(folder, "report.json"))
    data = {"label": label, "verdict": report["verdict"], "figures": report["figures"]}

    mix = read_text(folder, "cell_mix.txt")
    classes = {}
    for name in ("cells", "flop", "latch", "clock gate", "buffer", "inverter", "tie", "logic"):
        found = re.search(rf"^\s+{name}\s+(\d+)\s*$", mix, re.M)
        if not found:
            fail(f"no '{name}' line in {folder}/cell_mix.txt")
        classes[name] = int(found.group(1))
    for vt in ("LVT", "RVT", "SLVT"):
        found = re.search(rf"^\s+{vt}\s+cells\s+(\d+)\s+\(\s*([\d.]+)%\)\s+area\s+([\d.]+) um2", mix, re.M)
        if not found:
            fail(f"no {vt} line in {folder}/cell_mix.txt")
        classes[vt] = (int(found.group(1)), float(found.group(2)), float(found.group(3)))
    data["classes"] = classes

    found = re.search(r"^FIGURE hold_buffers (\d+)", read_text(folder, "hold_count.txt"), re.M)
    if not found:
        fail(f"no hold buffer figure in {folder}/hold_count.txt")
    data["hold_buffers"] = int(found.group(1))

    groups = {}
    for line in read_text(folder, "path_groups.log").splitlines():
        found = re.match(r"^GROUP (\w+)\s+slack\s+(-?[\d.]+) ps\s+depth\s+(\d+)\s+from (\S+)\s+to (\S+)", line)
        if found:
            groups[found.group(1)] = (float(found.group(2)), int(found.group(3)), found.group(4), found.group(5))
    for key, _ in GROUPS:
        if key not in groups:
            fail(f"no {key} group in {folder}/path_groups.log")
    data["groups"] = groups

    clock = read_text(folder, "clock_SS.log")
    found = re.search(r"^FIGURE SS insertion_ps ([\d.]+) skew_ps ([\d.]+)", clock, re.M)
    register = re.search(r"^FIGURE SS register_skew_ps ([\d.]+) memory_advance_min_ps (-?[\d.]+) "
                         r"memory_advance_mean_ps (-?[\d.]+) memory_advance_max_ps (-?[\d.]+)", clock, re.M)
    if not found or not register:
        fail(f"no SS clock figures in {folder}/clock_SS.log")
    data["clock"] = tuple(float(value) for value in found.groups() + register.groups())
    return data


def figure(data, key):
    if key not in data["figures"]:
        fail(f"no figure {key} in the report of {data['label']}")
    return data["figures"][key]


def rows(builds):
    yield "Sign-off verdict", [b["verdict"] for b in builds]
    yield "Core period (ps)", [f"{figure(b, 'period_core_clk_ns') * 1000:.0f}" for b in builds]
    yield "Placed cells", [f"{figure(b, 'placed_cells'):,}" for b in builds]
    yield "Cell area (um2)", [f"{figure(b, 'cell_area_um2'):,.1f}" for b in builds]
    for vt in ("LVT", "RVT", "SLVT"):
        yield f"{vt} cells", [f"{b['classes'][vt][0]:,} ({b['classes'][vt][1]:.1f}%), {b['classes'][vt][2]:,.1f} um2"
                              for b in builds]
    for name, text in (("flop", "Registers"), ("latch", "Latches (scan lock-up)"), ("clock gate", "Clock gates"),
                       ("buffer", "Buffers, clock and hold included"), ("inverter", "Inverters"),
                       ("tie", "Tie cells"), ("logic", "Other logic")):
        yield text, [f"{b['classes'][name]:,}" for b in builds]
    yield "Hold buffers (make hold_count)", [f"{b['hold_buffers']:,}" for b in builds]
    for key, text in POWER:
        yield text, [f"{figure(b, key):.2f}" for b in builds]
    for mode in ("func", "shift"):
        for kind in ("setup", "hold"):
            for corner in ("SS", "TT", "FF"):
                key = f"{kind}_slack_{mode}_{corner}_ns"
                yield f"{kind.capitalize()} slack, {mode}, {corner} (ps)", [f"{figure(b, key) * 1000:+.1f}" for b in builds]
    for key, text in GROUPS:
        yield f"Worst path {text} at SS: slack (ps), depth", [
            f"{b['groups'][key][0]:+.1f}, {b['groups'][key][1]} cells" for b in builds]
    yield "Clock insertion at SS, all sinks (ps)", [f"{b['clock'][0]:.1f}" for b in builds]
    yield "Clock skew at SS, all sinks (ps)", [f"{b['clock'][1]:.1f}" for b in builds]
    yield "Register skew at SS (ps)", [f"{b['clock'][2]:.1f}" for b in builds]
    yield "Memory clock advance, least / mean / most (ps)", [
        f"{b['clock'][3]:.1f} / {b['clock'][4]:.1f} / {b['clock'][5]:.1f}" for b in builds]
    yield "Sign-off clock latency / skew, registers (ps)", [
        f"{figure(b, 'clock_latency_ns') * 1000:.1f} / {figure(b, 'clock_skew_ns') * 1000:.1f}" for b in builds]
    yield "Static IR drop (%)", [f"{figure(b, 'ir_drop_pct'):.2f}" for b in builds]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("builds", nargs="+", help="LABEL=FOLDER for each column")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--source", default="", help="text naming the runs, for the header")
    options = parser.parse_args()

    builds = []
    for item in options.builds:
        if "=" not in item:
            fail(f"'{item}' is not LABEL=FOLDER")
        label, folder = item.split("=", 1)
        builds.append(build(label, folder))

    lines = [f".. Generated by scripts/release_table.py from the sign-off reports, cell mixes, hold counts,",
             f"   path groups and clock reports of {options.source or 'the builds named in the header'}.", "",
             ".. list-table::", "   :header-rows: 1", f"   :widths: 40 {' '.join(str(60 // len(builds)) for _ in builds)}", "",
             "   * - Quantity"]
    lines += [f"     - {b['label']}" for b in builds]
    for text, values in rows(builds):
        lines.append(f"   * - {text.strip()}")
        lines += [f"     - {value}" for value in values]
    lines.append("")
    lines.append("Worst paths at SS:")
    lines.append("")
    for b in builds:
        for key, text in GROUPS:
            slack, depth, start, end = b["groups"][key]
            lines.append(f"- {b['label']}, {text}: ``{start}`` to ``{end}``, {slack:+.1f} ps, {depth} cells")
    pathlib.Path(options.output).write_text("\n".join(lines) + "\n")
    print(f"release table: wrote {options.output} with {len(builds)} columns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
