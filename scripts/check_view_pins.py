#!/usr/bin/env python3
"""Pins of the hand-off views"""

import argparse
import re
import sys

EDGES = "WNES"
PIN_LINE = re.compile(r"^(\S+)\s+(INPUT|OUTPUT|INOUT)\s+([WNES])\s+(M\d+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)$")
PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;\s*$")
LEF_SKIP = re.compile(r"^(VERSION|BUSBITCHARS|DIVIDERCHAR|DATABASE|FOREIGN|CLASS|SYMMETRY|SITE|ORIGIN|SHAPE|ANTENNA\w*|END LIBRARY)\b")


class Failures:
    def __init__(self):
        self.count = 0

    def check(self, passed, text):
        print(("PASS " if passed else "FAIL ") + text)
        if not passed:
            self.count += 1


def read_lef(path, failures):
    """Pins with direction, use and shapes, and the size of the block"""
    pins = {}
    size = None
    pin = None
    layer = None
    section = None
    with open(path) as text:
        for number, raw in enumerate(text, 1):
            line = raw.strip()
            if not line or line.startswith("#") or LEF_SKIP.match(line):
                continue
            words = line.rstrip(";").split()
            if words[0] == "UNITS" or line == "END UNITS":
                continue
            if words[0] == "MACRO":
                section = "macro"
            elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
                section = "pin"
            elif words[0] == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif words[0] == "USE" and section == "pin":
                pin["use"] = words[1]
            elif words[0] == "PORT" and section == "pin":
                layer = None
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 5:
                if section == "pin":
                    pin["shapes"].append((layer, *map(float, words[1:])))
            elif words[0] == "END":
                if section == "pin" and len(words) == 2:
                    section = "macro"
                elif section == "obs" and len(words) == 1:
                    section = "macro"
            else:
                failures.check(False, f"LEF line {number} not understood: {line}")
    return pins, size


def lef_edge(box, size):
    """Nearest edge of the block to the middle of a pin shape, as the pin order file finds it"""
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    distances = {"W": x, "N": size[1] - y, "E": size[0] - x, "S": y}
    return min(EDGES, key=lambda edge: distances[edge]), x, y


def read_pins(path, failures):
    pins = {}
    with open(path) as text:
        for number, raw in enumerate(text, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            found = PIN_LINE.match(line)
            if not found:
                failures.check(False, f"pin order line {number} not understood: {line}")
                continue
            name, direction, edge, layer, x, y = found.groups()
            if name in pins:
                failures.check(False, f"pin order line {number}: {name} listed twice")
            pins[name] = {"direction": direction, "edge": edge, "layer": layer, "x": float(x), "y": float(y)}
    return pins


def read_netlist_ports(path, module, failures):
    """Ports of the module, one bit a name, with their direction, and those that no cell uses"""
    declared = {}
    listed = []
    header = ""
    with open(path) as text:
        lines = iter(text)
        for line in lines:
            if re.match(rf"^\s*module\s+{module}\b", line):
                header = line
                while ";" not in header:
                    header += next(lines)
                break
        else:
            failures.check(False, f"netlist {path} has no module {module}")
            return {}, []
        listed = re.findall(r"[A-Za-z_]\w*", header.split("(", 1)[1])
        body = []
        for line in lines:
            if not line.strip():
                continue
            found = PORT_LINE.match(line)
            if not found:
                body.append(line)
                break
            direction, msb, lsb, name = found.groups()
            declared[name] = (direction, msb, lsb)
        for line in lines:
            if line.startswith("endmodule"):
                break
            body.append(line)
    failures.check(sorted(listed) == sorted(declared),
                   f"netlist header of {module}: {len(listed)} ports listed, {len(declared)} declared")
    ports = {}
    for name, (direction, msb, lsb) in declared.items():
        if msb is None:
            ports[name] = direction.upper()
            continue
        low, high = sorted((int(msb), int(lsb)))
        for bit in range(low, high + 1):
            ports[f"{name}[{bit}]"] = direction.upper()

    # Find the ports that appear nowhere in the module's body
    used = set()
    for found in re.finditer(r"\b([A-Za-z_]\w*)(?:\s*\[(\d+)\])?", "".join(body)):
        name, bit = found.groups()
        if name in declared:
            used.add(name if bit is None else f"{name}[{bit}]")
    unused = [name for name in ports if name not in used]
    return ports, sorted(unused, key=bit_order)


def bit_order(name):
    found = re.match(r"^(\w+)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, -1)


def write_wrapper(path, module, netlist, ports):
    """A top that holds one instance of the block, each port wired to a port of its own"""
    buses = {}
    for name, direction in ports.items():
        found = re.match(r"^(\w+)\[(\d+)\]$", name)
        base, bit = (found.group(1), int(found.group(2))) if found else (name, None)
        entry = buses.setdefault(base, [direction, []])
        if bit is not None:
            entry[1].append(bit)
    lines = [f"// Wrapper of {module} for reading its views, written by scripts/check_view_pins.py from {netlist}",
             f"module {module}_wrapper ({', '.join(sorted(buses))});"]
    for base in sorted(buses):
        direction, bits = buses[base]
        width = f"[{max(bits)}:{min(bits)}] " if bits else ""
        lines.append(f"  {direction.lower()} {width}{base};")
    connections = ", ".join(f".{base}({base})" for base in sorted(buses))
    lines.append(f"  {module} u_tile ({connections});")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", default="glb_tile")
    parser.add_argument("--wrapper", help="write a wrapper netlist of the block here")
    parser.add_argument("--unused", help="write the ports that no cell of the netlist uses here")
    args = parser.parse_args()

    failures = Failures()
    print(f"View pins: {args.lef}, {args.pins}, {args.netlist}")

    # Read the three views
    lef_pins, size = read_lef(args.lef, failures)
    order = read_pins(args.pins, failures)
    ports, unused = read_netlist_ports(args.netlist, args.module, failures)
    failures.check(size is not None, f"LEF block size {size[0]} x {size[1]} um" if size else "LEF has no block size")
    if size is None or not lef_pins or not order or not ports:
        failures.check(False, "views missing or empty, no pin compared")
        print(f"View pins: {failures.count} failures")
        return 1

    # Compare the signal pins of the LEF with the pin order file
    signals = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    only_lef = sorted(set(signals) - set(order))
    only_order = sorted(set(order) - set(signals))
    failures.check(not only_lef and not only_order,
                   f"pin names: {len(signals)} LEF signal pins, {len(order)} in the pin order file"
                   + (f", only in the LEF: {' '.join(only_lef[:8])}" if only_lef else "")
                   + (f", only in the pin order file: {' '.join(only_order[:8])}" if only_order else ""))
    wrong = {"edge": [], "layer": [], "direction": [], "position": [], "shapes": []}
    for name in sorted(set(signals) & set(order)):
        pin = signals[name]
        listed = order[name]
        if len(pin["shapes"]) != 1:
            wrong["shapes"].append(f"{name} has {len(pin['shapes'])} shapes")
            continue
        layer, *box = pin["shapes"][0]
        edge, x, y = lef_edge(box, size)
        if edge != listed["edge"]:
            wrong["edge"].append(f"{name} on {edge} in the LEF, {listed['edge']} in the pin order file")
        if layer != listed["layer"]:
            wrong["layer"].append(f"{name} on {layer} in the LEF, {listed['layer']} in the pin order file")
        if pin["direction"] != listed["direction"]:
            wrong["direction"].append(f"{name} {pin['direction']} in the LEF, {listed['direction']} in the pin order file")
        if abs(x - listed["x"]) > 0.001 or abs(y - listed["y"]) > 0.001:
            wrong["position"].append(f"{name} at {x:.3f} {y:.3f} in the LEF, {listed['x']:.3f} {listed['y']:.3f} in the pin order file")
    for kind, found in wrong.items():
        failures.check(not found, f"pin {kind}: {len(found)} of {len(signals)} pins differ"
                       + (": " + "; ".join(found[:8]) if found else ""))

    # Count the pins on each edge and layer
    counts = {}
    for listed in order.values():
        key = f"{listed['edge']} {listed['layer']}"
        counts[key] = counts.get(key, 0) + 1
    print("View pins: by edge and layer, " + ", ".join(f"{key} {counts[key]}" for key in sorted(counts)))

    # Check that every signal port of the netlist is in both views, with its direction
    missing_lef = sorted(set(ports) - set(signals))
    missing_order = sorted(set(ports) - set(order))
    extra = sorted(set(signals) - set(ports))
    failures.check(not missing_lef and not missing_order and not extra,
                   f"netlist ports: {len(ports)} signal ports, {len(ports) - len(missing_lef)} in the LEF, "
                   f"{len(ports) - len(missing_order)} in the pin order file"
                   + (f", missing from the LEF: {' '.join(missing_lef[:8])}" if missing_lef else "")
                   + (f", missing from the pin order file: {' '.join(missing_order[:8])}" if missing_order else "")
                   + (f", LEF pins that the netlist lacks: {' '.join(extra[:8])}" if extra else ""))
    turned = [name for name in sorted(set(ports) & set(signals)) if ports[name] != signals[name]["direction"]]
    failures.check(not turned, f"netlist port directions: {len(turned)} differ from the LEF"
                   + (": " + " ".join(turned[:8]) if turned else ""))

    # Check the supply pins that the top connects
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef_pins.get(name)
        layers = sorted({shape[0] for shape in pin["shapes"]}) if pin else []
        failures.check(pin is not None and pin["use"] == use and pin["shapes"],
                       f"supply pin {name}: " + (f"USE {pin['use']}, {len(pin['shapes'])} shapes on {' '.join(layers)}"
                                                 if pin else "missing from the LEF"))

    # List the ports that no cell uses, which the timing model can have no arc for
    print(f"View pins: {len(unused)} ports used by no cell of the netlist: {' '.join(unused)}")
    if args.unused:
        with open(args.unused, "w") as out:
            out.write("".join(f"{name}\n" for name in unused))
    if args.wrapper:
        write_wrapper(args.wrapper, args.module, args.netlist, ports)
        print(f"View pins: wrapper written to {args.wrapper}")
    print(f"View pins: {failures.count} failures")
    return 1 if failures.count else 0


if __name__ == "__main__":
    sys.exit(main())
