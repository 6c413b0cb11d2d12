#!/usr/bin/env python3
"""Upper wires of the spares' tie nets that the change routes again.

A group's tie net that loses pins is routed again on the lower layers, but some tie nets also have wires on M5
and above, which the change must leave as they are. For each such net this script takes, from the start DEF,
every piece above the lower layers with the short pieces stacked under its vias, and for each island of them a
small square at the foot of each stack, where the route stage places a pin so that the new wiring joins it. The splice stage then adds the pieces to the
net's new wiring unchanged.
"""

import argparse
import re
import sys
from collections import defaultdict


def fail(message):
    sys.exit(f"skeleton: {message}")


def parse_wiring(text, widths):
    """Pieces of a net's wiring: (metal levels, box, DEF text), with half widths added to wires."""
    pieces = []
    for chunk in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        body = chunk.strip().rstrip(";").strip()
        layer = body.split()[0]
        level = int(layer[1:])
        points = []
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", body.split("RECT")[0]):
            last = points[-1] if points else (None, None)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        if not points:
            fail(f"unparsed wiring: {body[:60]}")
        rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", body)
        via = re.search(r"\)\s+(VIA(\d)(\d)\w*)\s*$", body)
        if rect:
            dx1, dy1, dx2, dy2 = map(int, rect.groups())
            x, y = points[0]
            pieces.append(({level}, (x + dx1, y + dy1, x + dx2, y + dy2), body))
        elif via:
            # a via reaches as far as its enclosures, which stand out of its cut by up to a wire width
            x, y = points[-1]
            reach = widths.get(layer, 0)
            pieces.append(({int(via.group(2)), int(via.group(3))}, (x - reach, y - reach, x + reach, y + reach), body))
        elif len(points) >= 2:
            half = widths.get(layer, 0) // 2
            (x1, y1), (x2, y2) = points[0], points[-1]
            pieces.append(({level}, (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half),
                           body))
        else:
            fail(f"unparsed wiring: {body[:60]}")
    return pieces


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="start DEF")
    parser.add_argument("--changed", required=True, help="reports/changed_nets.txt of the rewire stage")
    parser.add_argument("--tech", required=True, help="technology LEF, for the wire widths")
    parser.add_argument("--top-level", type=int, default=4, help="highest metal level of the change")
    parser.add_argument("--stack-length", type=int, default=150, help="longest piece, in DEF units, kept in a stack")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = {line.split()[1] for line in open(args.changed) if line.split()[:1] == ["skeleton"]}
    units = None
    entries = {}
    inside = False
    entry = ""
    with open(args.start) as source:
        for line in source:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if inside:
                entry += line
                if line.rstrip().endswith(";"):
                    name = entry.split()[1].replace("\\", "")
                    if name in names:
                        entries[name] = entry
                    entry = ""
    if units is None:
        fail(f"no UNITS line in {args.start}")
    widths = {}
    for layer, width in re.findall(r"LAYER\s+(M\d)\s.*?WIDTH\s+([\d.]+)\s*;", open(args.tech).read(), re.S):
        widths.setdefault(layer, round(float(width) * units))

    lower = f"M{args.top_level}"
    if lower not in widths:
        fail(f"no width of {lower} in {args.tech}")

    with open(args.out, "w") as out:
        for name in sorted(names):
            if name not in entries:
                fail(f"net {name} is not in {args.start}")
            pieces = parse_wiring("+ ROUTED" + entries[name].partition("+ ROUTED")[2], widths)
            upper = [piece for piece in pieces if max(piece[0]) > args.top_level]
            if not upper:
                fail(f"{name} has no wires above M{args.top_level}")

            # islands of the upper pieces, each joined to the rest of the net only through the lower layers
            island = list(range(len(upper)))

            def root(index):
                while island[index] != index:
                    island[index] = island[island[index]]
                    index = island[index]
                return index

            for i, (levels_i, box_i, _) in enumerate(upper):
                for j in range(i + 1, len(upper)):
                    levels_j, box_j, _ = upper[j]
                    if levels_i & levels_j - {args.top_level} and touches(box_i, box_j):
                        island[root(i)] = root(j)

            # Each via down from an island keeps the short pieces and vias stacked under it, as drawn, so that
            # the metal around the upper wires stays as it was. A pin sits at the foot of each stack.
            def short(piece):
                box = piece[1]
                return len(piece[0]) == 1 and max(box[2] - box[0], box[3] - box[1]) <= args.stack_length

            out.write(f"net {name}\n")
            islands = defaultdict(list)
            for index, piece in enumerate(upper):
                islands[root(index)].append(piece)
            kept = list(upper)
            for members in islands.values():
                feet = []
                todo = [piece for piece in members if args.top_level in piece[0]]
                if not todo:
                    fail(f"{name}: an island of upper wires has no via down")
                while todo:
                    via = todo.pop()
                    level = min(via[0])
                    stacked = [piece for piece in pieces if piece not in kept and level in piece[0] and short(piece)
                               and touches(piece[1], via[1])]
                    below = [piece for piece in pieces if piece not in kept and piece is not via
                             and piece[0] == {level - 1, level}
                             and any(touches(piece[1], other[1]) for other in stacked + [via])]
                    if level > 2 and stacked and below:
                        kept.extend(stacked + below)
                        todo.extend(below)
                    else:
                        feet.append((level, via[1]))
                out.write("pin\n")
                for level, box in feet:
                    half = widths[f"M{level}"] // 2
                    x, y = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
                    out.write(f"box M{level} {x - half} {y - half} {x + half} {y + half}\n")
            for levels, box, body in kept:
                out.write(f"wire {body}\n")
                via = re.search(r"\)\s+(VIA\w+)\s*$", body)
                if via:
                    x, y = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)", body)[-1]
                    out.write(f"via {via.group(1)} {x} {y}\n")
                else:
                    out.write(f"rect M{min(levels)} {box[0]} {box[1]} {box[2]} {box[3]}\n")
            print(f"skeleton: {name}: {len(upper)} upper and {len(kept) - len(upper)} stacked pieces kept in "
                  f"{len(islands)} islands")


if __name__ == "__main__":
    main()
