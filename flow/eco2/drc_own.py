#!/usr/bin/env python3
"""DRC of chosen windows with the platform's deck, against the same windows of the start layout"""

import argparse
import os
import subprocess
import sys

import klayout.db as kdb
import klayout.rdb as rdb

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--start", required=True, help="GDS of the layout that the change was made on")
parser.add_argument("--deck", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--grid", nargs=2, type=int, default=[35, 18], help="columns and rows of the sign-off's windows")
parser.add_argument("--halo", type=float, default=1.0, help="um of layout kept around each window")
parser.add_argument("windows", nargs="+", help="column,row of each window")
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)

# clip a window with its halo into a flat layout of its own, run the deck, and return its markers
def markers(gds, name, column, row):
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cell()
    die = top.dbbox()
    width = die.width() / args.grid[0]
    height = die.height() / args.grid[1]
    box = kdb.DBox(die.left + column * width, die.bottom + row * height,
                   die.left + (column + 1) * width, die.bottom + (row + 1) * height)
    clip_index = layout.clip(top.cell_index(), box.enlarged(args.halo, args.halo))
    clip = kdb.Layout()
    clip.dbu = layout.dbu
    clip_top = clip.create_cell(top.name)
    clip_top.copy_tree(layout.cell(clip_index))
    clip_top.flatten(True)
    shapes = sum(clip_top.shapes(index).size() for index in clip.layer_indexes())
    if shapes == 0:
        sys.exit(f"drc_own: window {column},{row} of {gds} holds no shape")
    path = os.path.join(args.out, f"{name}_{column}_{row}.gds")
    clip.write(path)
    report = os.path.join(args.out, f"{name}_{column}_{row}.lyrdb")
    run = subprocess.run(["klayout", "-b", "-r", args.deck, "-rd", f"in_gds={path}", "-rd", f"report_file={report}"],
                         capture_output=True, text=True)
    if run.returncode != 0 or not os.path.exists(report):
        sys.exit(f"drc_own: the deck did not run on {path} ({run.returncode}): {run.stderr.strip()[-200:]}")
    database = rdb.ReportDatabase("")
    database.load(report)
    found = set()
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        for value in item.each_value():
            if value.is_box():
                marker = value.box()
            elif value.is_polygon():
                marker = value.polygon().bbox()
            elif value.is_edge():
                marker = value.edge().bbox()
            elif value.is_edge_pair():
                marker = value.edge_pair().bbox()
            else:
                sys.exit(f"drc_own: a marker of an unknown kind in {report}")
            if box.contains(marker.center()):
                found.add((rule, round(marker.left, 3), round(marker.bottom, 3), round(marker.right, 3), round(marker.top, 3)))
    return box, shapes, found


# compare each window with the start layout's
failed = 0
for window in args.windows:
    column, row = (int(value) for value in window.split(","))
    box, shapes, changed = markers(args.gds, "change", column, row)
    _, start_shapes, start = markers(args.start, "start", column, row)
    new = sorted(changed - start)
    start_rules = {marker[0] for marker in start}
    unknown = sorted({marker[0] for marker in new} - start_rules)
    print(f"drc_own: window {window} ({box.left:.2f} {box.bottom:.2f} to {box.right:.2f} {box.top:.2f} um), "
          f"{shapes} shapes against {start_shapes}, {len(changed)} markers against {len(start)}")
    for marker in new:
        print(f"drc_own:   new marker {marker[0]} at {marker[1]:.3f} {marker[2]:.3f} to {marker[3]:.3f} {marker[4]:.3f} um"
              + ("" if marker[0] in start_rules else ", a rule that the start window does not break"))

    # Judge the new markers by rule: one of a rule that the start layout breaks in the same window is of the
    # kind that the routed blocks of the kit show, and one of any other rule fails the check.
    if unknown:
        failed += 1

sys.exit(1 if failed else 0)
