#!/usr/bin/env python3
"""ECO layout picture"""

import argparse
import re
import struct
import zlib

GREY = (96, 96, 96)
SRAM = (70, 110, 70)
NEW = (255, 64, 32)
SPARE = (40, 200, 255)


# read the cell sizes from the LEF views
def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# read the die and the placed components from the DEF
def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
            section):
        cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return die, cells


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--start", required=True, help="DEF of the start database")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, cells = read_def(args.def_file)
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = int(round((die[3] - die[1]) * scale))
    pixels = bytearray(width * height * 3)
    start = {name for name, *_ in read_def(args.start)[1]}

    # paint one box, at least two pixels wide so that single cells show
    def paint(x, y, w, h, colour, least):
        x0 = int((x - die[0]) * scale)
        y1 = height - int((y - die[1]) * scale)
        x1 = max(x0 + least, int((x + w - die[0]) * scale))
        y0 = min(y1 - least, height - int((y + h - die[1]) * scale))
        for row in range(max(0, y0), min(height, y1)):
            for column in range(max(0, x0), min(width, x1)):
                pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(colour)

    # start cells and SRAMs, then the new and spare cells on top
    counts = {"new": 0, "spare": 0}
    later = []
    for name, master, x, y, orient in cells:
        if master.startswith(("FILLER", "TAPCELL")) or master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if name.startswith("spare_"):
            later.append((x, y, w, h, SPARE, 3))
            counts["spare"] += 1
        elif name not in start:
            later.append((x, y, w, h, NEW, 3))
            counts["new"] += 1
        elif master.startswith("fakeram"):
            paint(x, y, w, h, SRAM, 1)
        else:
            paint(x, y, w, h, GREY, 1)
    for box in later:
        paint(*box)
    write_png(args.out, width, height, pixels)
    print(f"image: {counts['new']} new and {counts['spare']} spare cells drawn, wrote {args.out}")


if __name__ == "__main__":
    main()
