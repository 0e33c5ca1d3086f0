#!/usr/bin/env python3
"""ASAP7 cell models for gate-level simulation, in every threshold flavour."""

import argparse
import pathlib
import re
import sys

FLAVOURS = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's Verilog models")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sources = sorted(pathlib.Path(args.kit).glob("asap7sc7p5t_*_RVT_*.v"))
    if len(sources) != 5:
        print(f"cell models: FAIL, expected 5 model files in {args.kit}, found {len(sources)}")
        return 1

    # Rename the RVT models for each flavour
    # The kit models RVT only, and the other flavours differ in timing alone. The UDPs are
    # guarded by defines, so each is compiled once.
    text = ""
    for flavour in FLAVOURS:
        for source in sources:
            text += re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", source.read_text())
    pathlib.Path(args.output).write_text(text)
    cells = len(re.findall(r"^module ", text, re.M))
    print(f"cell models: wrote {args.output}, {cells} cells from {len(sources)} kit files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
