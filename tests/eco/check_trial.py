#!/usr/bin/env python3
"""ECO trial checks"""

import argparse
import collections
import pathlib
import re
import subprocess
import sys

FILL = re.compile(r"^(FILLER|DECAP)")
BUFFER = re.compile(r"^(BUF|HB)")
CELL_MIX = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "cell_mix.py"


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, good, text):
        print(f"{'PASS' if good else 'FAIL'} {name}: {text}", flush=True)
        if good:
            self.passed += 1
        else:
            self.failed += 1


def read_text(path):
    if not path.is_file():
        return None
    return path.read_text()


def read_planted(path):
    planted = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6:
            raise ValueError(f"{path}: unparsed line: {line}")
        planted[fields[0]] = {"original": fields[1], "banned": fields[2]}
    return planted


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in pathlib.Path(path).read_text().splitlines():
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macro = found.group(1)
                continue
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and macro:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))
                macro = None
    return sizes


def read_def(path):
    """Components as name: (master, x, y, orientation, status), and the nets of each instance"""
    components = {}
    routed = {}
    pins = collections.defaultdict(set)
    units = None
    section = None
    net = None
    header = False
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if found:
                    name, master, status, x, y, orientation = found.groups()
                    components[name] = (master, int(x), int(y), orientation, status)
                elif line.strip().startswith("-"):
                    raise ValueError(f"{path}: unparsed component: {line.strip()}")
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    routed[net] = False
                    header = True
                    stripped = stripped[len(net) + 2:]
                if net and header:
                    for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped.split("+")[0]):
                        if instance != "PIN":
                            pins[instance].add(net)
                    header = "+" not in stripped and ";" not in stripped
                if net and re.search(r"\+\s+ROUTED\b", line):
                    routed[net] = True
    if units is None or not components or not routed:
        raise ValueError(f"{path}: no UNITS, COMPONENTS or NETS section")
    return units, components, routed, pins


def check_replaced(checks, eco_text, planted, banned):
    if eco_text is None:
        checks.report("replaced", False, "no ECO report")
        return {}
    replaced = {}
    for name, old, new in re.findall(r"^replaced (\S+) (\S+) by (\S+)$", eco_text, re.M):
        replaced[name] = (old, new)
    count = re.search(r"^banned instances replaced: (\d+)$", eco_text, re.M)
    problems = []
    for name, cell in planted.items():
        if name not in replaced:
            problems.append(f"{name} not named")
        elif replaced[name][0] != cell["banned"]:
            problems.append(f"{name} named as {replaced[name][0]}, planted as {cell['banned']}")
        elif replaced[name][1] in banned:
            problems.append(f"{name} replaced by banned {replaced[name][1]}")
    if not count:
        problems.append("no count of replaced instances")
    elif int(count.group(1)) != len(planted):
        problems.append(f"{count.group(1)} replaced, {len(planted)} planted")
    text = "; ".join(problems[:5]) if problems else f"all {len(planted)} planted instances replaced"
    checks.report("replaced", not problems, text)
    return {name: new for name, (old, new) in replaced.items()}


def check_banned(checks, trial_def, lib_dir, banned_file):
    if not trial_def.is_file():
        checks.report("banned", False, f"{trial_def} missing")
        return
    result = subprocess.run([sys.executable, str(CELL_MIX), "--lib-dir", str(lib_dir), "--def", str(trial_def),
                             "--banned", str(banned_file)], capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("Banned instances", "  banned"))]
    found = re.search(r"^Banned instances: (\d+)", result.stdout, re.M)
    if not found:
        checks.report("banned", False, f"no count from cell_mix.py (exit {result.returncode}) {result.stderr.strip()[-200:]}")
        return
    good = found.group(1) == "0" and result.returncode == 0
    checks.report("banned", good, " | ".join(line.strip() for line in lines))


def check_router(checks, drc_path, log_text):
    problems = []
    drc = read_text(drc_path)
    if drc is None:
        problems.append(f"{drc_path.name} missing")
    else:
        violations = len(re.findall(r"violation type", drc))
        if violations:
            problems.append(f"{violations} violations in {drc_path.name}")
        elif drc.strip():
            problems.append(f"{drc_path.name} holds no violation type but is not empty")
    if log_text is None:
        problems.append("no ECO log")
        last = None
    else:
        routing = log_text.split("Start detail routing", 1)
        counts = re.findall(r"Number of violations = (\d+)", routing[1]) if len(routing) == 2 else []
        last = counts[-1] if counts else None
        if last is None:
            problems.append("no detailed routing result in the log")
        elif last != "0":
            problems.append(f"log ends detailed routing with {last} violations")
    text = "; ".join(problems) if problems else f"0 violations in {drc_path.name} and the log"
    checks.report("router", not problems, text)


def check_timing(checks, eco_text, setup_target, hold_target):
    found = re.search(r"^after repair: worst setup (-?[\d.]+) ps, worst hold (-?[\d.]+) ps$", eco_text or "", re.M)
    if not found:
        checks.report("timing", False, "no slack after repair in the ECO report")
        return
    setup, hold = float(found.group(1)), float(found.group(2))
    good = setup >= setup_target and hold >= hold_target
    checks.report("timing", good, f"worst setup {setup:.1f} ps (target {setup_target:g}), "
                  f"worst hold {hold:.1f} ps (target {hold_target:g})")


def check_changes(checks, frozen, trial, planted, replacement, eco_text):
    logic = lambda components: {name: value for name, value in components.items() if not FILL.match(value[0])}
    before, after = logic(frozen), logic(trial)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = sorted(name for name in set(before) & set(after) - set(planted) if before[name][0] != after[name][0])
    moved = sorted(name for name in set(before) & set(after) - set(planted) if before[name][0] == after[name][0]
                   and before[name][1:4] != after[name][1:4])
    missing = sorted(name for name in planted if name not in after)
    retouched = sorted(name for name in planted if name in after and after[name][0] != replacement.get(name))
    print(f"  added {len(added)}, removed {len(removed)}, resized {len(resized)} outside the planted cells, "
          f"{len(retouched)} planted cells resized again, moved {len(moved)}")
    for label, names in (("added", added), ("removed", removed), ("resized", resized)):
        masters = collections.Counter((after if label != "removed" else before)[name][0] for name in names)
        if masters:
            print(f"  {label}: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())))
    problems = []
    if moved:
        problems.append(f"{len(moved)} unchanged cells moved (first {moved[0]})")
    if missing:
        problems.append(f"planted cells missing: {' '.join(missing[:5])}")
    unbuffered = [name for name in removed if not BUFFER.match(before[name][0])]
    if unbuffered:
        problems.append(f"{len(unbuffered)} cells other than buffers removed (first {unbuffered[0]})")
    count = re.search(r"^changes: (\d+) cells new or changed in both repairs", eco_text or "", re.M)
    if not count:
        problems.append("no count of repaired cells in the ECO report")
    elif int(count.group(1)) != len(added) + len(resized) + len(retouched):
        problems.append(f"the ECO counts {count.group(1)} cells new or changed, the layouts differ in "
                        f"{len(added) + len(resized) + len(retouched)}")
    text = "; ".join(problems) if problems else (f"{len(planted)} planted, {len(added)} added, {len(resized) + len(retouched)} "
                                                  f"resized, {len(removed)} buffers removed, none moved otherwise")
    checks.report("changes", not problems, text)


def check_routes(checks, planted, routed, pins):
    nets = sorted({net for name in planted for net in pins.get(name, ())})
    open_nets = [net for net in nets if not routed[net]]
    if not nets:
        checks.report("routes", False, "no nets found on the planted cells")
        return
    text = f"{len(open_nets)} of {len(nets)} nets of planted cells without wires" + (f" (first {open_nets[0]})" if open_nets else "")
    checks.report("routes", not open_nets, text)


def check_overlaps(checks, trial, sizes, units, planted):
    rows = collections.defaultdict(list)
    unknown = set()
    for name, (master, x, y, orientation, status) in trial.items():
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if height > 0.3:
            continue
        rows[y].append((x, x + round(width * units), name))
    overlaps = []
    for cells in rows.values():
        cells.sort()
        right, right_name = None, None
        for left, end, name in cells:
            if right is not None and left < right:
                overlaps.append((right_name, name))
            if right is None or end > right:
                right, right_name = end, name
    if unknown:
        checks.report("overlaps", False, f"no LEF size for {' '.join(sorted(unknown)[:5])}")
        return
    near = [pair for pair in overlaps if pair[0] in planted or pair[1] in planted]
    text = f"{len(overlaps)} overlapping cell pairs, {len(near)} with a planted cell" + (
        f" (first {overlaps[0][0]} and {overlaps[0][1]})" if overlaps else "")
    checks.report("overlaps", not overlaps, text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--planted", required=True, type=pathlib.Path, help="list written by plant_banned.tcl")
    parser.add_argument("--eco-report", required=True, type=pathlib.Path, help="eco.txt of the trial")
    parser.add_argument("--log", required=True, type=pathlib.Path, help="log of the ECO script")
    parser.add_argument("--drc", required=True, type=pathlib.Path, help="router violations written by the ECO script")
    parser.add_argument("--frozen-def", required=True, type=pathlib.Path)
    parser.add_argument("--trial-def", required=True, type=pathlib.Path)
    parser.add_argument("--banned", required=True, type=pathlib.Path, help="banned cell names, one a line")
    parser.add_argument("--lib-dir", required=True, type=pathlib.Path, help="Liberty of the updated kit")
    parser.add_argument("--lef", required=True, nargs="+", help="LEF files with every master")
    parser.add_argument("--setup-target", required=True, type=float, help="ECO setup target in ps")
    parser.add_argument("--hold-target", required=True, type=float, help="ECO hold target in ps")
    parser.add_argument("--stopped", default="", help="flow steps of the trial that stopped with an error")
    args = parser.parse_args()

    checks = Checks()
    stopped = args.stopped.split()
    checks.report("flow", not stopped, f"stopped at {' '.join(stopped)}" if stopped else
                  "planting, ECO script, final report and GDS finished")
    try:
        planted = read_planted(args.planted)
    except (OSError, ValueError) as error:
        checks.report("planted", False, str(error))
        print(f"eco_trial: {checks.passed} passed, {checks.failed} failed")
        return 1
    print(f"eco_trial: {len(planted)} planted cells in {args.planted}", flush=True)
    banned = set(args.banned.read_text().split())
    eco_text = read_text(args.eco_report)
    log_text = read_text(args.log)

    replacement = check_replaced(checks, eco_text, planted, banned)
    check_banned(checks, args.trial_def, args.lib_dir, args.banned)
    check_router(checks, args.drc, log_text)
    check_timing(checks, eco_text, args.setup_target, args.hold_target)

    print(f"eco_trial: reading {args.frozen_def} and {args.trial_def}", flush=True)
    try:
        _, frozen, _, _ = read_def(args.frozen_def)
        units, trial, routed, pins = read_def(args.trial_def)
    except (OSError, ValueError) as error:
        for name in ("changes", "routes", "overlaps"):
            checks.report(name, False, str(error))
    else:
        check_changes(checks, frozen, trial, planted, replacement, eco_text)
        check_routes(checks, planted, routed, pins)
        check_overlaps(checks, trial, lef_sizes(args.lef), units, planted)

    print(f"eco_trial: {checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
