#!/usr/bin/env python3
"""Netlist copy in which one flop loses its reset term."""

import argparse
import gzip
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scan"))
from scan_chains import CELL, OUTPUT_PINS, PIN, plain  # noqa: E402

LIB_CELL = re.compile(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)")
LIB_FUNCTION = re.compile(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\bfunction\s*:\s*\"([^\"]+)\"", re.S)
RELEASED = {"core_rst_n": 1, "fab_rst_n": 1, "scan_mode": 0, "scan_en": 0}
ASSERTED = {"core_rst_n": 0, "fab_rst_n": 0, "scan_mode": 0, "scan_en": 0}


def read_functions(lib_dir):
    """Output functions of the kit's cells, from their Liberty views."""
    functions = {}
    for path in sorted(pathlib.Path(lib_dir).glob("asap7sc7p5t_*_SS_nldm_*.lib*")):
        opener = gzip.open if path.suffix == ".gz" else open
        text = opener(path, "rt").read()
        cells = list(LIB_CELL.finditer(text))
        for index, match in enumerate(cells):
            end = cells[index + 1].start() if index + 1 < len(cells) else len(text)
            for pin, function in LIB_FUNCTION.findall(text, match.end(), end):
                functions[(match.group(1), pin)] = function
    return functions


def evaluate(function, values):
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    expression = re.sub(r"\b([A-Z]\w*)\b", lambda m: str(values[m.group(1)]), expression)
    return int(eval(expression))


def net_value(net, state, netlist, functions, depth=0):
    """Value of a net with the flops' data unknown, or None where it depends on them."""
    cells, drivers = netlist
    if net in state:
        return state[net]
    if net in ("1'b1", "1'b0"):
        return int(net[-1])
    if net not in drivers or depth > 8:
        return None
    name, pin = drivers[net]
    master, pins = cells[name]
    if re.search(r"reset\.second_stage", name):
        return 0 if state is RELEASED else 1
    if re.match(r"(DFF|SDF|DLL|DHL|ICG)", master):
        return None
    if master.startswith("TIEHI"):
        return 1
    if master.startswith("TIELO"):
        return 0
    function = functions.get((master, pin))
    if function is None:
        return None
    values = {}
    for input_pin in set(re.findall(r"\b([A-Z]\w*)\b", function)):
        if input_pin not in pins:
            return None
        value = net_value(pins[input_pin], state, netlist, functions, depth + 1)
        if value is None:
            return None
        values[input_pin] = value
    return evaluate(function, values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--flop", required=True, help="name of the flop whose reset term goes")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells = {}
    drivers = {}
    for master, name, body in CELL.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        cells[plain(name)] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (plain(name), pin)
    functions = read_functions(args.lib_dir)
    netlist = (cells, drivers)

    flops = [name for name in cells if name.startswith(args.flop)]
    if len(flops) != 1:
        print(f"remove reset: FAIL, {len(flops)} flops named {args.flop}*")
        return 1
    flop = flops[0]

    # Find the first gate in the flop's data cone that reads a net the reset sets
    found = None
    pending = [cells[flop][1]["D"]]
    seen = set()
    while pending and not found:
        net = pending.pop(0)
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        gate, _ = drivers[net]
        master, pins = cells[gate]
        if re.match(r"(DFF|SDF|DLL)", master):
            continue
        for pin, input_net in pins.items():
            if pin in OUTPUT_PINS:
                continue
            released = net_value(input_net, RELEASED, netlist, functions)
            asserted = net_value(input_net, ASSERTED, netlist, functions)
            if released is not None and asserted is not None and released != asserted:
                found = (gate, pin, input_net, released)
                break
            pending.append(input_net)
    if not found:
        print(f"remove reset: FAIL, no reset term found in the data cone of {flop}")
        return 1
    gate, pin, reset_net, released = found
    print(f"remove reset: {flop}: pin {pin} of {gate} ({cells[gate][0]}) reads reset net {reset_net}, "
          f"tied to its released value {released}")

    # Tie that pin to the released value
    tie = "TIEHIx1_ASAP7_75t_R" if released else "TIELOx1_ASAP7_75t_R"
    tie_pin = "H" if released else "L"
    escaped = re.escape(gate if re.match(r"^\w+$", gate) else "\\" + gate + " ")
    statement = re.compile(r"(^\s*\w+\s+" + escaped + r"\s*\(.*?\);)", re.M | re.S)
    match = statement.search(text)
    old = match.group(1)
    new = re.sub(r"\." + pin + r"\(\s*" + re.escape(reset_net) + r"\s*\)", f".{pin}(reset_removed)", old)
    text = text[:match.start()] + new + text[match.end():]
    text = text.replace("endmodule", f" wire reset_removed;\n {tie} reset_removed_tie (.{tie_pin}(reset_removed));\nendmodule", 1)
    open(args.output, "w").write(text)
    print(f"remove reset: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
