#!/usr/bin/env python3
"""Check that two builds of glb_tile fit the same slot of the top

Compares the LEF abstract and the pin order file of a build with those of a reference
build: the macro's name, class and outline, the set of pins, their order in the LEF, and
each pin's direction, use, layers and shapes; and the pin order files line by line. The
blockages inside the outline may differ. Each difference is named, and the check fails on
any of them.

    scripts/compare_abstracts.py --lef build/views/glb_tile.lef --pins build/views/glb_tile.pins \
        --other-lef build/views_1200/glb_tile.lef --other-pins build/views_1200/glb_tile.pins
"""

import argparse
import pathlib
import re
import sys


def read_lef(path):
    """The first macro of a LEF file: its header and its pins in file order."""
    text = pathlib.Path(path).read_text()
    macro = re.search(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path}: no MACRO section")
    name, body = macro.group(1), macro.group(2)
    header = {"name": name}
    for key in ("CLASS", "FOREIGN", "SIZE", "ORIGIN", "SYMMETRY"):
        found = re.search(rf"^\s*{key}\s+(.*?)\s*;\s*$", body, re.M)
        header[key] = " ".join(found.group(1).split()) if found else None
    if header["SIZE"] is None:
        raise ValueError(f"{path}: macro {name} has no SIZE")
    pins = {}
    order = []
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        pin_name, pin_body = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", pin_body)
        use = re.search(r"USE\s+(\S+)\s*;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON"):
                shapes.append((layer, words[0], tuple(float(value) for value in words[1:])))
        pins[pin_name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else None,
            "shapes": sorted(shapes),
        }
        order.append(pin_name)
    if not pins:
        raise ValueError(f"{path}: macro {name} has no PIN")
    return header, pins, order


def read_pins(path):
    """Lines of a pin order file without comments and blank lines."""
    lines = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            lines.append(" ".join(line.split()))
    if not lines:
        raise ValueError(f"{path}: no pin lines")
    return lines


def shape_text(shapes):
    return "; ".join(f"{layer} {kind} {' '.join(f'{value:g}' for value in values)}" for layer, kind, values in shapes)


def compare(lef, pins, other_lef, other_pins):
    """List of (item, failures, text) for the two builds."""
    header, lef_pins, order = read_lef(lef)
    other_header, other_lef_pins, other_order = read_lef(other_lef)
    results = []

    differences = [f"{key} {header[key]} against {other_header[key]}"
                   for key in header if header[key] != other_header[key]]
    results.append(("outline", differences, f"macro {header['name']}, SIZE {header['SIZE']}"))

    missing = sorted(set(lef_pins) - set(other_lef_pins))
    extra = sorted(set(other_lef_pins) - set(lef_pins))
    differences = [f"{name} missing" for name in missing] + [f"{name} added" for name in extra]
    results.append(("pin set", differences, f"{len(lef_pins)} pins"))

    common = [name for name in order if name in other_lef_pins]
    other_common = [name for name in other_order if name in lef_pins]
    differences = [f"position {index}: {a} against {b}"
                   for index, (a, b) in enumerate(zip(common, other_common)) if a != b]
    results.append(("pin order in the LEF", differences, f"{len(common)} pins in the same order"))

    differences = []
    for name in common:
        a, b = lef_pins[name], other_lef_pins[name]
        for key in ("direction", "use"):
            if a[key] != b[key]:
                differences.append(f"{name}: {key} {a[key]} against {b[key]}")
        if a["shapes"] != b["shapes"]:
            differences.append(f"{name}: {shape_text(a['shapes'])} against {shape_text(b['shapes'])}")
    shapes = sum(len(lef_pins[name]["shapes"]) for name in common)
    results.append(("pin shapes", differences, f"{shapes} shapes of {len(common)} pins on the same layers and places"))

    lines = read_pins(pins)
    other_lines = read_pins(other_pins)
    differences = [f"line {index + 1}: '{a}' against '{b}'"
                   for index, (a, b) in enumerate(zip(lines, other_lines)) if a != b]
    if len(lines) != len(other_lines):
        differences.append(f"{len(lines)} lines against {len(other_lines)}")
    results.append(("pin order file", differences, f"{len(lines)} lines"))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True, help="reference build's LEF abstract")
    parser.add_argument("--pins", required=True, help="reference build's pin order file")
    parser.add_argument("--other-lef", required=True, help="compared build's LEF abstract")
    parser.add_argument("--other-pins", required=True, help="compared build's pin order file")
    options = parser.parse_args()

    print(f"Same slot: {options.other_lef} and {options.other_pins} against {options.lef} and {options.pins}")
    try:
        results = compare(options.lef, options.pins, options.other_lef, options.other_pins)
    except (OSError, ValueError) as error:
        print(f"FAIL same slot: {error}")
        print("Same slot: 1 failures")
        return 1
    failures = 0
    for item, differences, text in results:
        if differences:
            failures += 1
            print(f"FAIL {item}: {len(differences)} differences: {'; '.join(differences[:5])}"
                  + (" and more" if len(differences) > 5 else ""))
        else:
            print(f"PASS {item}: {text}")
    print(f"Same slot: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
