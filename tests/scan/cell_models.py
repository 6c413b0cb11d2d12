#!/usr/bin/env python3
"""Gather the kit's cell models under the threshold suffixes that a netlist uses."""

import argparse
import pathlib
import re
import sys

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # find the suffixes in use
    netlist = pathlib.Path(args.netlist).read_text()
    suffixes = sorted(set(re.findall(r"^\s*\w+_ASAP7_75t_(\w+)\s", netlist, re.M)))
    if not suffixes:
        sys.exit(f"cells: no kit cells found in {args.netlist}")

    # copy each module once per suffix and each primitive once
    primitives = {}
    modules = {}
    for name in KIT_FILES:
        path = pathlib.Path(args.kit) / name
        if not path.is_file():
            sys.exit(f"cells: {path} is missing")
        for match in BLOCK.finditer(path.read_text()):
            kind, cell = match.group(1), match.group(2)
            if kind == "primitive":
                primitives.setdefault(cell, match.group(0))
            elif cell.endswith("_ASAP7_75t_R"):
                modules.setdefault(cell, match.group(0))

    with open(args.out, "w") as out:
        out.write("`timescale 1ns/10ps\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        for cell, text in modules.items():
            for suffix in suffixes:
                out.write(re.sub(r"\b" + cell + r"\b", cell[:-1] + suffix, text) + "\n\n")
    print(f"cells: {len(modules)} cells for suffixes {' '.join(suffixes)}, {len(primitives)} primitives, in {args.out}")


if __name__ == "__main__":
    main()
