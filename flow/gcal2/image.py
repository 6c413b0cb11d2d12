#!/usr/bin/env python3
"""Clock gates of release 2.0"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco1"))
from image import GREY, SRAM, SPARE, read_def, read_sizes, write_png  # noqa: E402

SRAM_GATE = (255, 48, 32)
REGISTER_GATE = (255, 210, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()
    sizes = read_sizes(args.lef)
    die, cells = read_def(args.def_file)
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = int(round((die[3] - die[1]) * scale))
    pixels = bytearray(width * height * 3)

    # paint one box, at least a given number of pixels wide so that single cells show
    def paint(x, y, w, h, colour, least):
        x0 = int((x - die[0]) * scale)
        y0 = int((die[3] - y - h) * scale)
        x1 = max(x0 + least, int((x + w - die[0]) * scale))
        y1 = max(y0 + least, int((die[3] - y) * scale))
        for row in range(max(0, y0), min(height, y1)):
            for column in range(max(0, x0), min(width, x1)):
                pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(colour)

    # cells and SRAMs, then the spares and the clock gates on top
    counts = {"SRAM gates": 0, "register gates": 0, "spares": 0}
    later = []
    for name, master, x, y, orient in cells:
        if master.startswith(("FILLER", "TAPCELL")) or master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if master.startswith("ICG"):
            sram = ".u_sram.u_gate." in name or ".u_model.u_gate." in name
            later.append((x, y, w, h, SRAM_GATE if sram else REGISTER_GATE, 6))
            counts["SRAM gates" if sram else "register gates"] += 1
        elif name.startswith("spare_"):
            later.insert(0, (x, y, w, h, SPARE, 3))
            counts["spares"] += 1
        elif master.startswith("fakeram"):
            paint(x, y, w, h, SRAM, 1)
        else:
            paint(x, y, w, h, GREY, 1)
    for box in later:
        paint(*box)
    if not counts["SRAM gates"] or not counts["register gates"]:
        sys.exit(f"image: {args.def_file} holds no SRAM or no register clock gate")
    write_png(args.out, width, height, pixels)
    print("image: " + ", ".join(f"{count} {kind}" for kind, count in counts.items()) + f" drawn, wrote {args.out}")


if __name__ == "__main__":
    main()
