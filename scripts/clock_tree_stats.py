#!/usr/bin/env python3
"""Clock tree statistics from dumps of scripts/clock_tree_dump.tcl."""

import argparse
import collections
import math
import statistics
import sys


def read_dump(path):
    nets = {}
    sinks = collections.defaultdict(list)
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            fields = line.split()
            if fields[0] == "NET" and len(fields) == 9:
                clock, net, level, driver, master, x, y, gate = fields[1:]
                nets[net] = dict(clock=clock, level=int(level), driver=driver, master=master,
                                 x=float(x), y=float(y), gate=gate)
            elif fields[0] == "SINK" and len(fields) == 9:
                clock, net, inst, master, pin, x, y, kind = fields[1:]
                sinks[net].append(dict(inst=inst, master=master, pin=pin, x=float(x), y=float(y), kind=kind))
            else:
                sys.exit(f"{path}:{number}: unparsed line: {line.strip()}")
    if not nets:
        sys.exit(f"{path}: no clock nets")
    return nets, sinks


def quartiles(values):
    if not values:
        return "none"
    values = sorted(values)
    if len(values) < 2:
        return f"n {len(values)} value {values[0]:.1f}"
    low, median, high = statistics.quantiles(values, n=4)
    return (f"n {len(values)} mean {statistics.mean(values):.1f} median {median:.1f} "
            f"quartiles {low:.1f}..{high:.1f} max {values[-1]:.1f}")


def registers_of(nets, sinks):
    """Each register clock pin with its leaf net and clock gate."""
    registers = {}
    for net, loads in sinks.items():
        for load in loads:
            if load["kind"] == "register":
                registers[load["inst"]] = dict(load, net=net, gate=nets[net]["gate"],
                                               clock=nets[net]["clock"])
    return registers


def report_tree(name, nets, sinks):
    print(f"== {name}")

    # Buffers by tree, level and cell
    cells = collections.Counter()
    for net, info in nets.items():
        if info["driver"] == "port" or info["master"].startswith("ICG"):
            continue
        tree = "main" if info["gate"] == "-" else "gated"
        cells[(info["clock"], tree, info["level"], info["master"].split("_")[0])] += 1
    total = sum(cells.values())
    print(f"clock buffers and inverters: {total}")
    for clock in ("core_clk", "fab_clk"):
        for tree in ("main", "gated"):
            count = sum(value for key, value in cells.items() if key[:2] == (clock, tree))
            if not count:
                continue
            levels = collections.defaultdict(list)
            for key, value in sorted(cells.items()):
                if key[:2] == (clock, tree):
                    levels[key[2]].append(f"{key[3]} {value}")
            print(f"  {clock} {tree}: {count}")
            for level, items in sorted(levels.items()):
                print(f"    level {level}: {', '.join(items)}")

    # Leaves: nets that drive registers
    for tree in ("main", "gated"):
        counts = []
        diameters = []
        reach = []
        single = 0
        for net, info in nets.items():
            loads = [load for load in sinks.get(net, []) if load["kind"] == "register"]
            if not loads or info["clock"] != "core_clk" or info["master"].startswith("ICG"):
                continue
            if (info["gate"] == "-") != (tree == "main"):
                continue
            xs = [load["x"] for load in loads]
            ys = [load["y"] for load in loads]
            counts.append(len(loads))
            diameters.append(max(xs) - min(xs) + max(ys) - min(ys))
            reach.append(max(abs(load["x"] - info["x"]) + abs(load["y"] - info["y"]) for load in loads))
            single += len(loads) == 1
        print(f"  core_clk {tree} leaves: sinks {quartiles(counts)}")
        print(f"  core_clk {tree} leaves: span (x + y of the sinks' box, um) {quartiles(diameters)}")
        print(f"  core_clk {tree} leaves: farthest sink from the driver (um) {quartiles(reach)}")
        gate_leaves = sum(1 for net, info in nets.items() if info["master"].startswith("ICG")
                          and any(load["kind"] == "register" for load in sinks.get(net, [])))
        if tree == "gated":
            print(f"  core_clk gates driving registers directly: {gate_leaves}")

    # Memory clock buffers
    memory = [info for net, info in nets.items()
              if any(load["kind"] == "memory" for load in sinks.get(net, []))]
    levels = collections.Counter((info["level"], info["master"].split("_")[0]) for info in memory)
    print(f"  memory clock nets: {len(memory)}, "
          + ", ".join(f"level {level} {cell} {count}" for (level, cell), count in sorted(levels.items())))

    # Gates against their registers
    registers = registers_of(nets, sinks)
    members = collections.defaultdict(list)
    for register in registers.values():
        if register["clock"] == "core_clk" and register["gate"] != "-":
            members[register["gate"]].append(register)
    gates = {info["driver"]: info for info in nets.values() if info["master"].startswith("ICG")}
    offsets = []
    spans = []
    for gate, flops in members.items():
        info = gates[gate]
        cx = statistics.mean(flop["x"] for flop in flops)
        cy = statistics.mean(flop["y"] for flop in flops)
        offsets.append(abs(info["x"] - cx) + abs(info["y"] - cy))
        spans.append(max(f["x"] for f in flops) - min(f["x"] for f in flops)
                     + max(f["y"] for f in flops) - min(f["y"] for f in flops))
    print(f"  core_clk gates: {len(members)}, registers under gates {sum(len(m) for m in members.values())}")
    print(f"  gate to the centre of its registers (um): {quartiles(offsets)}")
    print(f"  span of a gate's registers (x + y, um): {quartiles(spans)}")
    return registers


def neighbours(registers, radius):
    """Mean count of registers of the same clock branch within a radius."""
    cells = collections.defaultdict(list)
    for register in registers.values():
        cells[(register["gate"], int(register["x"] // radius), int(register["y"] // radius))].append(register)
    counts = []
    for register in registers.values():
        gx, gy = int(register["x"] // radius), int(register["y"] // radius)
        near = 0
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for other in cells.get((register["gate"], gx + dx, gy + dy), []):
                    if math.hypot(other["x"] - register["x"], other["y"] - register["y"]) <= radius:
                        near += 1
        counts.append(near - 1)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dumps", nargs="+", help="NAME=DUMP pairs")
    parser.add_argument("--placed", nargs=2, metavar="NAME=DUMP",
                        help="two placement dumps whose registers are compared")
    parser.add_argument("--radius", type=float, default=10.0)
    arguments = parser.parse_args()

    for item in arguments.dumps:
        name, path = item.split("=", 1)
        nets, sinks = read_dump(path)
        registers = report_tree(name, nets, sinks)
        core = {key: value for key, value in registers.items() if value["clock"] == "core_clk"}
        for tree in ("main", "gated"):
            chosen = {k: v for k, v in core.items() if (v["gate"] == "-") == (tree == "main")}
            print(f"  {tree} registers with others of their branch within {arguments.radius:g} um: "
                  f"{quartiles(neighbours(chosen, arguments.radius))}")

    if arguments.placed:
        placed = []
        for item in arguments.placed:
            name, path = item.split("=", 1)
            nets, sinks = read_dump(path)
            placed.append((name, registers_of(nets, sinks)))
        (first, before), (second, after) = placed
        common = sorted(set(before) & set(after))
        print(f"== registers moved from {first} to {second}: {len(common)} in both, "
              f"{len(set(before) - set(after))} only in {first}, {len(set(after) - set(before))} only in {second}")
        for tree in ("main", "gated"):
            moves = [abs(before[n]["x"] - after[n]["x"]) + abs(before[n]["y"] - after[n]["y"])
                     for n in common if (after[n]["gate"] == "-") == (tree == "main")]
            print(f"  {tree} registers moved (um): {quartiles(moves)}")

        # Each gate: its registers' move, and its distance from their centre in both placements
        gates = {}
        for name, registers, path in ((first, before, arguments.placed[0]), (second, after, arguments.placed[1])):
            nets, sinks = read_dump(path.split("=", 1)[1])
            for info in nets.values():
                if info["master"].startswith("ICG"):
                    gates.setdefault(info["driver"], {})[name] = (info["x"], info["y"])
        print(f"  gate, registers, mean move of its registers (um), distance from their centre in {first} and {second} (um)")
        for gate in sorted(gates):
            members = [n for n in common if after[n]["gate"] == gate]
            if not members:
                continue
            move = statistics.mean(abs(before[n]["x"] - after[n]["x"]) + abs(before[n]["y"] - after[n]["y"]) for n in members)
            distances = []
            for name, registers in ((first, before), (second, after)):
                x, y = gates[gate].get(name, (None, None))
                own = [registers[n] for n in members]
                cx = statistics.mean(r["x"] for r in own)
                cy = statistics.mean(r["y"] for r in own)
                distances.append(abs(x - cx) + abs(y - cy) if x is not None else float("nan"))
            print(f"    {gate} {len(members)} {move:.1f} {distances[0]:.1f} {distances[1]:.1f}")


if __name__ == "__main__":
    main()
