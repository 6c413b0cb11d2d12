#!/usr/bin/env python3
"""Picture of the metal-only change: used spares and new wiring over the start cells"""

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco1"))
from drc_windows import net_wires  # noqa: E402
from image import read_def, read_sizes, write_png  # noqa: E402

GREY = (96, 96, 96)
SRAM = (70, 110, 70)
FREE = (40, 200, 255)
USED = (255, 64, 32)
WIRE = {"M1": (255, 255, 255), "M2": (255, 220, 0), "M3": (255, 140, 0), "M4": (255, 0, 200)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--start", required=True, help="DEF of the start database")
    parser.add_argument("--changed", required=True, help="list of the changed nets")
    parser.add_argument("--spares", required=True, help="CSV of the spare cells and their state")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, cells = read_def(args.def_file)
    used = {row["name"] for row in csv.DictReader(open(args.spares)) if row["state"] == "used"}
    if not used:
        sys.exit(f"image: no used spare in {args.spares}")
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = int(round((die[3] - die[1]) * scale))
    pixels = bytearray(width * height * 3)

    # paint one box, at least some pixels wide so that single cells and wires show
    def paint(x, y, w, h, colour, least):
        x0 = int((x - die[0]) * scale)
        y1 = height - int((y - die[1]) * scale)
        x1 = max(x0 + least, int((x + w - die[0]) * scale))
        y0 = min(y1 - least, height - int((y + h - die[1]) * scale))
        for row in range(max(0, y0), min(height, y1)):
            for column in range(max(0, x0), min(width, x1)):
                pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(colour)

    # start cells and SRAMs, then the spares
    later = []
    for name, master, x, y, orient in cells:
        if master.startswith(("FILLER", "TAPCELL")) or master not in sizes:
            continue
        w, h = sizes[master]
        if name in used:
            later.append((x, y, w, h, USED, 5))
        elif name.startswith("spare_"):
            paint(x, y, w, h, FREE, 3)
        elif master.startswith("fakeram"):
            paint(x, y, w, h, SRAM, 1)
        else:
            paint(x, y, w, h, GREY, 1)

    # new wiring of the changed nets
    names = {line.split()[1] for line in open(args.changed) if len(line.split()) >= 2}
    _, start = net_wires(args.start, names)
    units, final = net_wires(args.def_file, names)
    drawn = 0
    for name in names:
        for layer, kind, (x1, y1, x2, y2) in final.get(name, set()) - start.get(name, set()):
            if kind == "wire" and layer in WIRE:
                paint(x1 / units, y1 / units, (x2 - x1) / units, (y2 - y1) / units, WIRE[layer], 1)
                drawn += 1
    for box in later:
        paint(*box)
    write_png(args.out, width, height, pixels)
    print(f"image: {len(used)} used spares and {drawn} new wires drawn, wrote {args.out}")


if __name__ == "__main__":
    main()
