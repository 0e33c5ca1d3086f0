#!/usr/bin/env python3
"""Floorplan and scan check"""

import argparse
import collections
import math
import pathlib
import re
import sys

# Targets
ASPECT = 1.5
UTILIZATION = 0.52
UTILIZATION_SPAN = (0.50, 0.66)
CHAINS = 8
CHAIN_BALANCE = 0.01
SIGNAL_TOP = "M7"
SUPPLY_LAYER = "M9"
NORTH_LAYERS = {"M5", "M7"}
WEST_LAYERS = {"M4", "M6"}
CLOCK_CORNER_UM = 5.0
LINK_REACH_UM = 10.0
EDGE_UM = 0.5
ORIENTATION = {"input": "FN", "weight": "N", "psum": "N"}
# The wide derivative's banks may stand flipped north to south, with their pins still facing
# the shared channel.
FLIPPED_ORIENTATION = {"input": "S", "weight": "FS", "psum": "N"}
REGFILE_PIN = ("fakeregfile_128x64", "wdata_in[0]")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def read_config(paths):
    """Layout settings of the files in order, a later file's setting over an earlier one's."""
    settings = {}
    for path in paths:
        for line in pathlib.Path(path).read_text().splitlines():
            found = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def read_lef(folder):
    """Size of each master and the names of its output pins."""
    sizes = {}
    outputs = collections.defaultdict(set)
    for path in sorted(pathlib.Path(folder).glob("*.lef")):
        master = pin = None
        for line in path.read_text().splitlines():
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                master = found.group(1)
                continue
            found = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", line)
            if found and master:
                sizes[master] = (float(found.group(1)), float(found.group(2)))
            found = re.match(r"\s*PIN\s+(\S+)", line)
            if found:
                pin = found.group(1)
            if master and pin and re.match(r"\s*DIRECTION\s+OUTPUT", line):
                outputs[master].add(pin)
            found = re.match(r"\s*RECT\s+(\S+)\s+\S+\s+(\S+)", line)
            if found and (master, pin) == REGFILE_PIN and "regfile_pin" not in sizes:
                sizes["regfile_pin"] = (float(found.group(1)) + float(found.group(2))) / 2
    return sizes, outputs


def sections(text):
    """Statements of each DEF section, as token lists."""
    found = collections.defaultdict(list)
    for name, body in re.findall(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;(.*?)^END\s+\1", text, re.S | re.M):
        for statement in body.split(";"):
            tokens = statement.split()
            if tokens and tokens[0] == "-":
                found[name].append(tokens)
    return found


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    design = {"units": units, "die": die, "components": {}, "pins": {}, "nets": {}, "rows": []}
    for x, y, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\S+)", text, re.M):
        x0, y0 = float(x) / units, float(y) / units
        design["rows"].append((x0, y0, x0 + int(count) * float(step) / units))
    found = re.search(r"^TRACKS\s+X\s+(\S+)\s+DO\s+\d+\s+STEP\s+(\S+)\s+LAYER\s+M5\s*;", text, re.M)
    design["m5_tracks"] = (float(found.group(1)) / units, float(found.group(2)) / units) if found else None
    design["m5_straps"] = sorted((float(x) / units, float(width) / units) for width, x in re.findall(
        r"(?:ROUTED|NEW)\s+M5\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\d+)\s+\S+\s*\)\s+\(\s*\2\s", text))
    parts = sections(text)
    for tokens in parts["COMPONENTS"]:
        item = {"master": tokens[2], "placed": None, "orient": None, "halo": None}
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                item["placed"] = (float(tokens[index + 2]) / units, float(tokens[index + 3]) / units)
                item["orient"] = tokens[index + 5]
            if token == "HALO":
                item["halo"] = [float(value) / units for value in tokens[index + 1:index + 5]]
        design["components"][tokens[1]] = item
    for tokens in parts["PINS"]:
        item = {"net": None, "use": "SIGNAL", "layers": set(), "placed": None}
        for index, token in enumerate(tokens):
            if token == "NET":
                item["net"] = tokens[index + 1]
            if token == "USE":
                item["use"] = tokens[index + 1]
            if token == "LAYER":
                item["layers"].add(tokens[index + 1])
            if token in ("PLACED", "FIXED") and item["placed"] is None:
                item["placed"] = (float(tokens[index + 2]) / units, float(tokens[index + 3]) / units)
        design["pins"][tokens[1]] = item
    for tokens in parts["NETS"]:
        joined = " ".join(tokens[2:]).split(" + ")[0]
        design["nets"][tokens[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", joined)
    return design


class Check:
    def __init__(self):
        self.failed = []
        self.passed = []

    def item(self, name, good, detail):
        (self.passed if good else self.failed).append(name)
        print(f"  {'PASS' if good else 'FAIL'} {name}: {detail}")


def check_outline(check, design, settings, sizes):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    aspect = width / height
    check.item("outline", abs(aspect - ASPECT) <= 0.01 and width > height,
               f"die {width:.2f} x {height:.2f} um, {aspect:.3f} to 1, long side north")
    planned = float(settings.get("FLOW_UTILIZATION", "nan"))
    check.item("utilization setting", math.isclose(planned, UTILIZATION, abs_tol=1e-6),
               f"FLOW_UTILIZATION {planned}, target {UTILIZATION}")
    margin = float(settings.get("FLOW_CORE_MARGIN", "0"))
    core = (width - 2 * margin) * (height - 2 * margin)
    used = 0.0
    missing = set()
    for name, item in design["components"].items():
        master = item["master"]
        if re.match(r"^(TAPCELL|FILLER|DECAP)", master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        used += sizes[master][0] * sizes[master][1]
    share = used / core
    check.item("utilization", not missing and UTILIZATION_SPAN[0] <= share <= UTILIZATION_SPAN[1],
               f"{100 * share:.1f}% of the core with scan flops and macros"
               + (f", masters without a size: {sorted(missing)}" if missing else ""))


def bank_of(name):
    found = re.match(r"^u_(input|weight|psum)\..*gen_bank\\?\[(\d+)\\?\].*u_macro$", name)
    return (found.group(1), int(found.group(2))) if found else None


def check_macros(check, design, settings, sizes):
    halo = float(settings.get("FLOW_MACRO_HALO", "nan"))
    channel = float(settings.get("FLOW_PIN_CHANNEL", "nan"))
    wide = settings.get("FLOW_WIDE_BANKS", "0") == "1"
    orientation = FLIPPED_ORIENTATION if wide and settings.get("FLOW_WIDE_FLIP", "0") == "1" else ORIENTATION
    pairs = 2 if wide else 4
    expected = 2 * pairs + 4
    banks = {}
    wrong = []
    for name, item in design["components"].items():
        if not item["master"].startswith("fake"):
            continue
        bank = bank_of(name)
        if bank is None:
            wrong.append(f"{name} is no bank")
            continue
        banks[bank] = (name, item)
        if item["orient"] != orientation[bank[0]]:
            wrong.append(f"{bank[0]} bank {bank[1]} is {item['orient']}, not {orientation[bank[0]]}")
    count = len(banks)
    check.item("macro orientation", not wrong and count == expected,
               f"{count} of {expected} banks, input banks mirrored ({orientation['input']}), weight banks "
               f"{orientation['weight']}, psum banks upright (N)" + (f"; {'; '.join(wrong)}" if wrong else ""))

    faces = []
    for bank in range(pairs):
        if ("input", bank) not in banks or ("weight", bank) not in banks:
            faces.append(f"pair {bank} incomplete")
            continue
        (_, left), (_, right) = banks[("input", bank)], banks[("weight", bank)]
        gap = right["placed"][0] - (left["placed"][0] + sizes[left["master"]][0])
        if abs(gap - channel) > 0.2 or abs(left["placed"][1] - right["placed"][1]) > 0.01:
            faces.append(f"pair {bank} channel {gap:.2f} um")
    check.item("bank pairs", not faces,
               f"input and weight banks face a {channel} um pin channel" + (f"; {'; '.join(faces)}" if faces else ""))

    short = [name for name, item in banks.values() if not item["halo"] or min(item["halo"]) < halo - 1e-6]
    boxes = []
    for name, item in banks.values():
        width, height = sizes[item["master"]]
        x, y = item["placed"]
        left, bottom, right, top = item["halo"] or (halo, halo, halo, halo)
        boxes.append((x - left, y - bottom, x + width + right, y + height + top))
    row_height = min((b[1] - a[1] for a, b in zip(sorted(design["rows"], key=lambda r: r[1]),
                                                  sorted(design["rows"], key=lambda r: r[1])[1:]) if b[1] > a[1]), default=0.27)
    rows_inside = sum(1 for x0, y0, x1 in design["rows"]
                      if any(box[0] < x1 and x0 < box[2] and box[1] < y0 + row_height and y0 < box[3] for box in boxes))
    row_places = {round(y0, 3) for _, y0, _ in design["rows"]}
    cells = [(name, item) for name, item in design["components"].items()
             if not item["master"].startswith("fake") and item["placed"] and item["master"] in sizes]
    legal = all(round(item["placed"][1], 3) in row_places for _, item in cells)
    inside = 0
    for name, item in cells:
        width, height = sizes[item["master"]]
        cx, cy = item["placed"][0] + width / 2, item["placed"][1] + height / 2
        if any(box[0] < cx < box[2] and box[1] < cy < box[3] for box in boxes):
            inside += 1
    # Cells of a global placement are not on rows yet, so only rows are held out of the halos there.
    good = not short and rows_inside == 0 and (inside == 0 or not legal)
    check.item("keep-outs", good,
               f"halo {halo} um on every bank, {rows_inside} rows in a halo, "
               + (f"{inside} legal cells in a halo" if legal else "cells not yet legalized")
               + (f"; halo missing or short on {short}" if short else ""))


def check_regfile_tracks(check, design, sizes):
    tracks = design["m5_tracks"]
    centre = sizes.get("regfile_pin")
    offsets = []
    for name, item in design["components"].items():
        if item["master"] != REGFILE_PIN[0] or item["placed"] is None:
            continue
        if tracks and centre is not None:
            step = round(1000 * tracks[1])
            offsets.append((name, round(1000 * (item["placed"][0] + centre - tracks[0])) % step))
    wrong = [f"{name} {offset} nm past a track" for name, offset in offsets if 2 * offset != step]
    check.item("register file tracks", tracks is not None and len(offsets) == 4 and not wrong,
               f"pins of {len(offsets)} register files midway between M5 tracks"
               + ("" if tracks else "; no M5 tracks in the DEF")
               + (f"; pin column off midway: {'; '.join(wrong)}" if wrong else ""))


def check_regfile_straps(check, design, settings):
    clearance = float(settings.get("FLOW_REGFILE_STRAP_CLEARANCE", "nan"))
    straps = design["m5_straps"]
    close = []
    count = 0
    for name, item in design["components"].items():
        if item["master"] != REGFILE_PIN[0] or item["placed"] is None:
            continue
        count += 1
        edge = item["placed"][0]
        gaps = [edge - (x + width / 2) for x, width in straps if x - width / 2 < edge]
        if gaps and min(gaps) < clearance - 1e-6:
            close.append(f"{name} {min(gaps):.2f} um")
    check.item("register file straps", bool(straps) and count == 4 and not close,
               f"nearest M5 strap west of the pins of {count} register files at least {clearance} um away"
               + ("" if straps else "; no M5 straps in the DEF")
               + (f"; closer: {'; '.join(close)}" if close else ""))


def check_pins(check, design):
    x0, y0, x1, y1 = design["die"]
    middle = (x0 + x1) / 2
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["placed"] is None:
            continue
        x, y = pin["placed"]
        north = abs(y - y1) <= EDGE_UM
        west = abs(x - x0) <= EDGE_UM
        if name.startswith("fill_"):
            good = north and x < middle and pin["layers"] <= NORTH_LAYERS
        elif name.startswith("drain_"):
            good = north and x >= middle and pin["layers"] <= NORTH_LAYERS
        elif name == "core_clk":
            good = math.hypot(x - x0, y - y0) <= CLOCK_CORNER_UM
        elif name == "core_rst_n":
            good = west and y < y0 + (y1 - y0) / 4 and pin["layers"] <= WEST_LAYERS
        else:
            good = west and pin["layers"] <= WEST_LAYERS
        if not good:
            wrong.append(f"{name} at ({x:.2f}, {y:.2f}) on {'/'.join(sorted(pin['layers']))}")
    check.item("pin sides", not wrong,
               "fill west and drain east on the north edge (M5, M7), the rest on the west edge (M4, M6)"
               + (f"; {len(wrong)} misplaced, such as {'; '.join(wrong[:4])}" if wrong else ""))
    clock = design["pins"].get("core_clk")
    where = f"({clock['placed'][0]:.2f}, {clock['placed'][1]:.2f})" if clock and clock["placed"] else "missing"
    check.item("clock pin", bool(clock and clock["placed"]) and
               math.hypot(clock["placed"][0] - x0, clock["placed"][1] - y0) <= CLOCK_CORNER_UM,
               f"core_clk at {where}, within {CLOCK_CORNER_UM} um of the southwest corner")


def check_layers(check, design, settings):
    top = settings.get("MAX_ROUTING_LAYER")
    low = settings.get("MIN_ROUTING_LAYER")
    stray = [name for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")
             and any(LAYERS.index(layer) > LAYERS.index(SIGNAL_TOP) for layer in pin["layers"] if layer in LAYERS)]
    supply = [name for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    off = [name for name in supply if design["pins"][name]["layers"] != {SUPPLY_LAYER}]
    nets = {design["pins"][name]["net"] for name in supply}
    good = top == SIGNAL_TOP and low in LAYERS and not stray and {"VDD", "VSS"} <= nets and not off
    check.item("routing layers", good,
               f"signals {low} to {top}, supply pins of {sorted(nets)} on {SUPPLY_LAYER}"
               + (f"; signal pins above {SIGNAL_TOP}: {stray[:4]}" if stray else "")
               + (f"; supply pins off {SUPPLY_LAYER}: {off[:4]}" if off else ""))


def check_chains(check, design, settings):
    loads = collections.defaultdict(list)
    output_net = {}
    port_of_net = {}
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            if owner == "PIN":
                port_of_net.setdefault(net, []).append(pin)
            else:
                loads[net].append((owner, pin))
                if pin in ("QN", "Q", "Y"):
                    output_net[(owner, pin)] = net
    master = {name: item["master"] for name, item in design["components"].items()}

    def follow(net):
        """Next scan flop, lockup latch or scan output behind a net, through buffers and inverters."""
        queue = [(net, 0)]
        while queue:
            current, depth = queue.pop(0)
            for port in port_of_net.get(current, []):
                if port.startswith("scan_out"):
                    return ("port", port)
            for owner, pin in loads[current]:
                kind = master.get(owner, "")
                if pin == "SI" and kind.startswith("SDF"):
                    return ("flop", owner)
                if pin == "D" and kind.startswith("DLL"):
                    return ("latch", owner)
            if depth < 12:
                for owner, pin in loads[current]:
                    kind = master.get(owner, "")
                    if pin == "A" and re.match(r"^(BUF|HB|INV|CKINV|CKBUF)", kind) and (owner, "Y") in output_net:
                        queue.append((output_net[(owner, "Y")], depth + 1))
        return None

    # Name the clock port behind a flop's clock pin, through clock gates and buffers
    clock_net = {}
    driver_of = {}
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            if pin == "CLK" and master.get(owner, "").startswith("SDF"):
                clock_net[owner] = net
            if owner != "PIN" and pin in ("GCLK", "Y"):
                driver_of[net] = owner
    input_net = {}
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            if owner != "PIN" and pin in ("CLK", "A"):
                input_net[(owner, pin)] = net

    def clock_port(net):
        for _ in range(32):
            ports = port_of_net.get(net, [])
            if ports:
                return ports[0]
            owner = driver_of.get(net)
            if owner is None:
                return None
            net = input_net.get((owner, "CLK")) or input_net.get((owner, "A"))
        return None

    expected = int(settings.get("FLOW_SCAN_CHAINS", "0"))
    lengths = []
    problems = []
    for name, pin in sorted(design["pins"].items()):
        if not re.match(r"scan_in\[\d+\]$", name) or not pin["net"]:
            continue
        length = 0
        latches = 0
        changes = 0
        unlatched = 0
        clock = None
        latched = False
        step = follow(pin["net"])
        while step and step[0] != "port" and length + latches < 100000:
            if step[0] == "flop":
                length += 1
                port = clock_port(clock_net.get(step[1], ""))
                if port is None:
                    problems.append(f"{name}: the clock of {step[1]} reaches no port")
                elif clock is not None and port != clock:
                    changes += 1
                    unlatched += not latched
                clock = port
                latched = False
                step = follow(output_net.get((step[1], "QN"), ""))
            else:
                latches += 1
                latched = True
                step = follow(output_net.get((step[1], "Q"), ""))
        if not step:
            problems.append(f"{name} reaches no scan output")
            continue
        if changes > 1:
            problems.append(f"{name} changes clock {changes} times")
        if unlatched:
            problems.append(f"{name} changes clock {unlatched} times without a lock-up latch")
        lengths.append(length)
    scan_flops = sum(1 for item in design["components"].values() if item["master"].startswith("SDF"))
    balanced = bool(lengths) and (max(lengths) - min(lengths)) <= max(1, CHAIN_BALANCE * max(lengths))
    good = expected == CHAINS and len(lengths) == CHAINS and balanced and sum(lengths) == scan_flops and not problems
    check.item("scan chains", good,
               f"{len(lengths)} chains (setting {expected}), lengths {min(lengths, default=0)} to {max(lengths, default=0)}, "
               f"{sum(lengths)} of {scan_flops} scan flops" + (f"; {'; '.join(problems[:4])}" if problems else ""))


def check_links(check, design, sizes, outputs):
    pins_of = collections.defaultdict(list)
    for net, pins in design["nets"].items():
        for owner, pin in pins:
            if owner != "PIN":
                pins_of[owner].append((pin, net))
    master = {name: item["master"] for name, item in design["components"].items()}

    def flops(net, forward, depth):
        """Scan flops a few gates from a port: the first ones after an input, the last ones before an output."""
        found = set()
        for owner, pin in design["nets"].get(net, []):
            if owner == "PIN" or (pin in outputs[master[owner]]) == forward:
                continue
            if master[owner].startswith("SDF"):
                if not forward or pin == "D":
                    found.add(owner)
                continue
            if depth and not master[owner].startswith("fake"):
                for other, next_net in pins_of[owner]:
                    if (other in outputs[master[owner]]) == forward and other not in ("VDD", "VSS"):
                        found |= flops(next_net, forward, depth - 1)
        return found

    # The plan's rule names the first flop of each fill_* input and the last flop of each drain_*
    # output; the ready ports of both links are held to it as well. A flop that serves ports of
    # both links (the core reset's synchronizer, which gates fill_ready and drain_valid) can't be
    # within reach of both pins, so it is judged at the ports that the plan names.
    found = {}
    for name, pin in design["pins"].items():
        if not re.match(r"(fill|drain)_", name) or pin["placed"] is None:
            continue
        forward = name in ("fill_valid", "drain_ready") or name.startswith(("fill_tag", "fill_data"))
        found[name] = (forward, flops(pin["net"], forward, 3))
    links = collections.defaultdict(set)
    for name, (forward, group) in found.items():
        for flop in group:
            links[flop].add(name.split("_")[0])

    def named(name, forward):
        return (name.startswith("fill_") and forward) or (name.startswith("drain_") and not forward)

    far = []
    apart = []
    count = 0
    for name, (forward, group) in sorted(found.items()):
        pin = design["pins"][name]
        for flop in sorted(group):
            width, height = sizes[master[flop]]
            x, y = design["components"][flop]["placed"]
            distance = math.hypot(x + width / 2 - pin["placed"][0], y + height / 2 - pin["placed"][1])
            if len(links[flop]) > 1 and not named(name, forward):
                apart.append(f"{name} to {flop} {distance:.1f} um")
                continue
            count += 1
            if distance > LINK_REACH_UM:
                far.append(f"{name} to {flop} {distance:.1f} um")
    check.item("link registers", count > 0 and not far,
               f"{count} first and last flops of the router links within {LINK_REACH_UM} um of their pins"
               + (f"; {len(far)} farther, such as {'; '.join(far[:3])}" if far else "")
               + (f"; not judged, as the flop serves both links: {'; '.join(apart)}" if apart else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef", required=True, help="folder of the kit's LEF files")
    parser.add_argument("--config", required=True, action="append",
                        help="layout settings (flow/config.mk), then a grade's own (flow/grade_1200.mk)")
    parser.add_argument("--expect-failure", metavar="ITEMS",
                        help="pass only if the layout fails each of these items, given with commas")
    options = parser.parse_args()

    print(f"Floorplan check of {options.def_file}")
    settings = read_config(options.config)
    sizes, outputs = read_lef(options.lef)
    design = read_def(options.def_file)
    check = Check()
    check_outline(check, design, settings, sizes)
    check_macros(check, design, settings, sizes)
    check_regfile_tracks(check, design, sizes)
    check_regfile_straps(check, design, settings)
    check_pins(check, design)
    check_layers(check, design, settings)
    check_chains(check, design, settings)
    check_links(check, design, sizes, outputs)
    print(f"Floorplan check: {len(check.passed)} passed, {len(check.failed)} failed")

    if options.expect_failure:
        expected = [item.strip() for item in options.expect_failure.split(",")]
        missed = [item for item in expected if item not in check.failed]
        if missed:
            print(f"Expected failures not seen: {', '.join(missed)}")
            return 1
        print(f"The layout fails as it must: {', '.join(expected)}")
        return 0
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
