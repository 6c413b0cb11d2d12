#!/usr/bin/env python3
"""Which DRC windows the sign-off drew, and how many of them hold the ECO's new and spare cells.

The sign-off's DRC cuts the die into a grid of windows (35 x 18 on this macro) and checks a draw of them,
each as a clipped GDS file (windowN.gds) in the run's drc folder. This script reads each clip, takes
its x extent from the supply straps that run the die's height and its y extent from the rails that run its
width (both are cut at the clip's sides, a small halo past its window), and maps the clip's centre to a grid
cell; without such layers the median edges of all layers stand in. A run whose clips do not map to as many
windows shows the mapping's error in its line.
It then maps every component of the final DEF whose name starts with one of the given prefixes to the cell
of its origin, and prints the windows drawn over all the given runs and those of them that hold ECO cells.
With --start and --nets (a list of changed nets, one "kind name" a line), it maps instead every wire and via
of those nets that the start DEF does not have, so that the windows are those that the changed wiring crosses.

Exit status: 0 with the counts printed, 1 when a folder holds no clip or a clip cannot be mapped.
Run with the Python that has the klayout module.
"""

import argparse
import glob
import os
import re
import statistics
import sys

import klayout.db as kdb


def window_of_clip(path, columns, rows, width, height):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        # the die boundary spans the whole outline and says nothing of the window
        if box.width() >= 0.99 * width and box.height() >= 0.99 * height:
            continue
        boxes.append(box)
    if not boxes:
        raise ValueError(f'{path}: no shapes besides the die boundary')
    # Straps that run the die's height, cut at the clip's west and east sides, give its x extent; rails that
    # run its width give its y extent. Without them, the median edges of all layers stand in.
    upright = [box for box in boxes if box.height() >= 0.95 * height]
    level = [box for box in boxes if box.width() >= 0.95 * width]
    source = upright or boxes
    left = statistics.median(box.left for box in source)
    right = statistics.median(box.right for box in source)
    source = level or boxes
    bottom = statistics.median(box.bottom for box in source)
    top_edge = statistics.median(box.top for box in source)
    column = int((left + right) / 2 / (width / columns))
    row = int((bottom + top_edge) / 2 / (height / rows))
    if not (0 <= column < columns and 0 <= row < rows):
        raise ValueError(f'{path}: centre outside the die')
    return column, row


def eco_cells(def_path, prefixes, columns, rows, width, height):
    cells = {}
    units = None
    in_components = False
    pattern = re.compile(r'^\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)')
    with open(def_path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            elif line.startswith('COMPONENTS '):
                in_components = True
            elif line.startswith('END COMPONENTS'):
                break
            elif in_components:
                match = pattern.match(line)
                if match and match.group(1).startswith(tuple(prefixes)):
                    x = int(match.group(2)) / units
                    y = int(match.group(3)) / units
                    window = (min(int(x / (width / columns)), columns - 1), min(int(y / (height / rows)), rows - 1))
                    cells.setdefault(window, []).append(match.group(1))
    if units is None:
        raise ValueError(f'{def_path}: no UNITS line')
    return cells


def net_wires(def_path, names):
    """Wires, vias and patches of the named nets, as (layer, kind, coordinates) tuples in DEF units."""
    shapes = {}
    units = None
    inside = False
    entry = ''
    with open(def_path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            elif line.startswith('NETS '):
                inside = True
            elif line.startswith('END NETS'):
                break
            elif inside:
                entry += line
                if not line.rstrip().endswith(';'):
                    continue
                name = entry.split()[1].replace('\\', '')
                if name in names:
                    found = set()
                    for chunk in re.split(r'\+ ROUTED|\bNEW\b', entry)[1:]:
                        layer = chunk.split()[0]
                        points = []
                        for x, y in re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', chunk.split('RECT')[0]):
                            last = points[-1] if points else (None, None)
                            points.append((last[0] if x == '*' else int(x), last[1] if y == '*' else int(y)))
                        via = re.search(r'\)\s+(\w*VIA\w*|\w+_\w+)\s*;?\s*$', chunk.strip())
                        rect = re.search(r'RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)', chunk)
                        if not points:
                            raise ValueError(f'{def_path}: unparsed wiring of {name}: {chunk.strip()[:60]}')
                        if rect:
                            x, y = points[0]
                            dx1, dy1, dx2, dy2 = map(int, rect.groups())
                            found.add((layer, 'rect', (x + dx1, y + dy1, x + dx2, y + dy2)))
                        elif len(points) >= 2:
                            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                                found.add((layer, 'wire', (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                        if via and not rect:
                            x, y = points[-1]
                            found.add((layer, 'via ' + via.group(1), (x, y, x, y)))
                    shapes[name] = found
                entry = ''
    if units is None:
        raise ValueError(f'{def_path}: no UNITS line')
    return units, shapes


def changed_wires(start_path, final_path, list_path, columns, rows, width, height):
    names = set()
    with open(list_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2:
                names.add(fields[1])
    if not names:
        raise ValueError(f'{list_path}: no nets')
    _, start = net_wires(start_path, names)
    units, final = net_wires(final_path, names)
    windows = {}
    for name in names:
        for layer, kind, (x1, y1, x2, y2) in final.get(name, set()) - start.get(name, set()):
            first = (int(x1 / units / (width / columns)), int(y1 / units / (height / rows)))
            last = (int(x2 / units / (width / columns)), int(y2 / units / (height / rows)))
            for column in range(first[0], min(last[0], columns - 1) + 1):
                for row in range(first[1], min(last[1], rows - 1) + 1):
                    windows.setdefault((column, row), []).append(name)
    if not windows:
        raise ValueError(f'{final_path}: the listed nets have no wiring that the start lacks')
    return windows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--def', dest='def_path', required=True, help='final DEF of the ECO')
    parser.add_argument('--prefix', action='append', default=[], help='name prefix of the ECO cells')
    parser.add_argument('--start', help='start DEF, with --nets')
    parser.add_argument('--nets', help='list of the changed nets, whose new wiring is mapped in place of cells')
    parser.add_argument('--columns', type=int, default=35)
    parser.add_argument('--rows', type=int, default=18)
    parser.add_argument('--width', type=float, default=340.2, help='die width in um')
    parser.add_argument('--height', type=float, default=170.1, help='die height in um')
    parser.add_argument('drc', nargs='+', help='drc folders of sign-off runs')
    args = parser.parse_args()

    drawn = set()
    try:
        for folder in args.drc:
            clips = sorted(glob.glob(os.path.join(folder, 'window*.gds')))
            if not clips:
                raise ValueError(f'{folder}: no window clips')
            own = {window_of_clip(clip, args.columns, args.rows, args.width, args.height) for clip in clips}
            print(f'drc_windows: {folder}: {len(clips)} clips, {len(own)} windows')
            drawn |= own
        if args.nets:
            if not args.start:
                raise ValueError('--nets needs --start')
            cells = changed_wires(args.start, args.def_path, args.nets, args.columns, args.rows, args.width, args.height)
        else:
            cells = eco_cells(args.def_path, args.prefix, args.columns, args.rows, args.width, args.height)
    except (OSError, ValueError) as error:
        print(f'drc_windows: FAIL {error}')
        return 1
    total = args.columns * args.rows
    eco_windows = set(cells)
    eco_count = sum(len(names) for names in cells.values())
    what = 'new shapes of the changed nets' if args.nets else 'ECO cells'
    reached = eco_windows & drawn
    print(f'drc_windows: {len(drawn)} of {total} windows drawn over {len(args.drc)} runs')
    print(f'drc_windows: {eco_count} {what} in {len(eco_windows)} windows; {len(reached)} of these windows drawn, '
          f'holding {sum(len(cells[w]) for w in reached)} of them')
    missed = sorted(eco_windows - drawn)
    print(f'drc_windows: {"changed" if args.nets else "ECO"} windows never drawn (column, row): ' + (' '.join(f'{c},{r}' for c, r in missed) or 'none'))
    return 0


if __name__ == '__main__':
    sys.exit(main())
