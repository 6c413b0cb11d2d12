#!/usr/bin/env python3
"""Reach from the register file to the spare cells"""

import argparse
import re
import statistics
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+\w+\s+)*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
UNITS = re.compile(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")


def fail(text):
    print(f"spare_reach: error: {text}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--unit", default="u_regs", help="instance prefix of the flops")
    parser.add_argument("--label", default="", help="name printed with the result")
    args = parser.parse_args()

    # read the placed components
    print(f"spare_reach: reading {args.def_file}", flush=True)
    text = open(args.def_file).read()
    units = UNITS.search(text)
    if not units:
        fail(f"no UNITS DISTANCE MICRONS in {args.def_file}")
    scale = int(units.group(1))
    groups = {}
    flops = []
    for match in COMPONENT.finditer(text):
        name = match.group(1).replace("\\", "")
        master = match.group(2)
        x, y = int(match.group(3)) / scale, int(match.group(4)) / scale
        group = re.match(r"spare_(\d+)_", name)
        if group:
            groups.setdefault(group.group(1), []).append((x, y))
        elif name.startswith(args.unit + ".") and re.match(r"(SDF|DFF)", master):
            flops.append((x, y))
    if not groups:
        fail("no spare cells (spare_NN_*) in the DEF")
    if not flops:
        fail(f"no flops of {args.unit} in the DEF")

    # distance from each flop to the nearest group's centre, Manhattan, as a new wire would run
    centres = [(sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells)) for cells in groups.values()]
    distances = [min(abs(fx - gx) + abs(fy - gy) for gx, gy in centres) for fx, fy in flops]
    print(f"spare_reach: {args.label or args.def_file}: {len(flops)} flops of {args.unit}, {len(groups)} spare groups, "
          f"nearest group centre median {statistics.median(distances):.1f} um, at most {max(distances):.1f} um")


if __name__ == "__main__":
    main()
