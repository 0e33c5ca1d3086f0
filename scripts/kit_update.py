#!/usr/bin/env python3
"""Late kit release on a run-time copy of ASAP7"""

import argparse
import gzip
import pathlib
import re
import shutil
import sys

# Cells that the release bans, matched against Liberty cell names
BANNED = [
    (re.compile(r"^\w+xp33_ASAP7_75t_(L|R|SL)$"), "every xp33 cell"),
    (re.compile(r"^SDFHx1_ASAP7_75t_SL$"), "the SLVT x1 scan flop"),
]

# Capacitance scale per routing layer, M8 and M9 unchanged
CAP_SCALE = {1: 1.10, 2: 1.10, 3: 1.10, 4: 1.15, 5: 1.15, 6: 1.15, 7: 1.15}

def banned_reason(cell):
    for pattern, reason in BANNED:
        if pattern.match(cell):
            return reason
    return None


def strip_cells(text):
    """Liberty text without the banned cell groups, and the names removed."""
    kept = []
    removed = []
    position = 0
    for found in re.finditer(r"^[ \t]*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
        if found.start() < position:
            continue
        cell = found.group(1)
        if banned_reason(cell) is None:
            continue
        depth = 0
        end = None
        for index in range(found.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    end = index + 1
                    break
        if end is None:
            sys.exit(f"kit update: FAIL, no end of cell {cell}")
        line_end = text.find("\n", end)
        end = len(text) if line_end < 0 else line_end + 1
        kept.append(text[position:found.start()])
        removed.append(cell)
        position = end
    kept.append(text[position:])
    return "".join(kept), removed


def update_libraries(kit_lib_dir, out_dir):
    """Every Liberty view under its own name, the banned cells taken out."""
    out_dir.mkdir(parents=True, exist_ok=True)
    removed_all = []
    sources = sorted(kit_lib_dir.glob("*.lib*"))
    if not sources:
        sys.exit(f"kit update: FAIL, no Liberty file in {kit_lib_dir}")
    for source in sources:
        gzipped = source.suffix == ".gz"
        opener = gzip.open if gzipped else open
        with opener(source, "rt") as handle:
            text = handle.read()
        text, removed = strip_cells(text)
        target = out_dir / source.name
        if not removed:
            shutil.copyfile(source, target)
            continue
        with (gzip.open if gzipped else open)(target, "wt") as handle:
            handle.write(text)
        removed_all += [(source.name, cell) for cell in removed]
        print(f"kit update: {source.name}: {len(removed)} cells removed")
    return len(sources), removed_all


def scale_rc_script(source, target):
    """The flow's layer RC with the capacitance of M1 to M7 scaled."""
    lines = []
    for line in source.read_text().splitlines():
        found = re.match(r"(set_layer_rc -layer M(\d) -resistance \S+ -capacitance )(\S+)(.*)$", line)
        if found and int(found.group(2)) in CAP_SCALE:
            scale = CAP_SCALE[int(found.group(2))]
            value = float(found.group(3)) * scale
            line = f"{found.group(1)}{value:.6E}{found.group(4)}"
        # The signal and clock averages mix every layer, so they take the larger factor
        found = re.match(r"(set_wire_rc -(signal|clock) -resistance \S+ -capacitance )(\S+)(.*)$", line)
        if found:
            value = float(found.group(3)) * max(CAP_SCALE.values())
            line = f"{found.group(1)}{value:.6E}{found.group(4)}"
        lines.append(line)
    target.write_text("\n".join(lines) + "\n")


def scale_extraction_rules(source, target):
    """OpenRCX rules with the coupling and fringe capacitance of M1 to M7 scaled."""
    metal = None
    in_table = False
    scaled = 0
    lines = []
    for line in source.read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["Metal"]:
            metal = int(fields[1])
            resistance_only = "RESOVER" in fields
            in_table = False
        elif fields[:1] == ["DIST"]:
            in_table = True
        elif fields[:2] == ["END", "DIST"]:
            in_table = False
        elif in_table and metal in CAP_SCALE and not resistance_only and len(fields) == 4:
            scale = CAP_SCALE[metal]
            distance, coupling, fringe, resistance = fields
            line = f"{distance} {float(coupling) * scale:.6g} {float(fringe) * scale:.6g} {resistance}"
            scaled += 1
        lines.append(line)
    target.write_text("\n".join(lines) + "\n")
    return scaled


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="the installed ASAP7 platform folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = pathlib.Path(args.kit)
    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)

    # Remove the banned cells from every Liberty view
    count, removed = update_libraries(kit / "lib" / "NLDM", out / "lib")
    names = sorted({cell for _, cell in removed})
    if not names:
        sys.exit("kit update: FAIL, no banned cell found in the kit")
    (out / "banned_cells.txt").write_text("".join(f"{name}\n" for name in names))
    print(f"kit update: {count} Liberty files, {len(names)} banned cells removed ({len(removed)} entries)")

    # Scale the wire capacitance of estimates and extraction
    scale_rc_script(kit / "setRC.tcl", out / "setRC.tcl")
    scaled = scale_extraction_rules(kit / "rcx_patterns.rules", out / "rcx_patterns.rules")
    if scaled == 0:
        sys.exit("kit update: FAIL, no capacitance entry scaled in the extraction rules")
    print(f"kit update: setRC.tcl and rcx_patterns.rules, {scaled} table rows scaled, "
          + ", ".join(f"M{layer} x{scale:.2f}" for layer, scale in CAP_SCALE.items()))
    print(f"kit update: written to {out}")


if __name__ == "__main__":
    main()
