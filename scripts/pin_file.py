#!/usr/bin/env python3
"""Write a pin placement file from a build's LEF abstract and pin order file

Each line gives a signal pin's name, direction, edge and layer, in the order of the pin
order file, and the centre and size of its shape in the LEF, in um. flow/pins.tcl places
a build's pins from such a file (FLOW_PIN_FILE), so that every build keeps the pins of
glb_tile's release 1.2.

    scripts/pin_file.py --lef build/views/glb_tile.lef --pins build/views/glb_tile.pins -o constraints/glb_tile.pins
"""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--source", default="", help="the run that wrote the views, for the header")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    text = pathlib.Path(options.lef).read_text()
    shapes = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.M | re.S):
        rects = re.findall(r"LAYER (\S+) ;\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", pin.group(2))
        shapes[pin.group(1)] = rects
    lines = [f"# Pin placement of glb_tile {options.source}, written by scripts/pin_file.py from",
             f"# {options.lef} and {options.pins}: name, direction, edge, layer, and the centre and",
             "# size of the pin's shape in um. The 1.2 GHz grade places its pins from it (flow/pins.tcl)."]
    count = 0
    for line in pathlib.Path(options.pins).read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        name, direction, edge, layer = line.split()[:4]
        rects = shapes.get(name)
        if not rects or len(rects) != 1:
            sys.exit(f"pin file: FAIL, {name} has {len(rects or [])} shapes in {options.lef}, one expected")
        shape_layer, *values = rects[0]
        if shape_layer != layer:
            sys.exit(f"pin file: FAIL, {name} is on {shape_layer} in the LEF and {layer} in the pin order file")
        x0, y0, x1, y1 = (float(value) for value in values)
        lines.append(f"{name:<18} {direction:<7} {edge} {layer:<3} {(x0 + x1) / 2:10.4f} {(y0 + y1) / 2:10.4f} "
                     f"{x1 - x0:6.3f} {y1 - y0:6.3f}")
        count += 1
    pathlib.Path(options.output).write_text("\n".join(lines) + "\n")
    print(f"pin file: wrote {count} pins to {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
