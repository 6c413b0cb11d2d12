#!/usr/bin/env python3
"""Map, rewire, route and check the release-1.2 change until its layout is clean.

Each attempt runs the mapping, the rewiring, the routing with its splice and the check of the spliced layout.
An attempt whose layout has rule markers, or pins over their slew or capacitance limit, names the spare cells
behind them: at a marker, the used spare nearest to it on the nets that it names; at a slow pin, the spare
itself, or the farthest spare that reads the start net on which the pin lies. The next attempt leaves those
spares free. Every attempt keeps its logs and reports under attempts/N of the build folder.
"""

import argparse
import math
import os
import re
import shutil
import subprocess
import sys


def fail(message):
    sys.exit(f"close: {message}")


def run(command, log, env):
    with open(log, "w") as out:
        result = subprocess.run(command, shell=True, stdout=out, stderr=subprocess.STDOUT, env=env)
    return result.returncode == 0


def read_map(path):
    """Places of the used spares and the nets on their pins, from the mapping report."""
    places = {}
    nets = {}
    for line in open(path):
        match = re.match(r"gate\s+\d+\s+\S+\s+on\s+(\S+)\s+at\s+(\S+)\s+(\S+),", line)
        if match:
            places[match.group(1)] = (float(match.group(2)), float(match.group(3).rstrip(",")))
        match = re.match(r"pin\s+(\S+)/(\S+)\s+->\s+(\S+)", line)
        if match:
            nets.setdefault(match.group(3), set()).add(match.group(1))
    return places, nets


def markers(path):
    """Rule markers as (nets, centre) from the router's check."""
    found = []
    text = open(path).read() if os.path.exists(path) else ""
    for block in text.split("violation type")[1:]:
        names = re.findall(r"net:(\S+)", block)
        box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", block)
        if not box:
            fail(f"unparsed marker in {path}: {block[:80]}")
        x1, y1, x2, y2 = map(float, box.groups())
        found.append((names, ((x1 + x2) / 2, (y1 + y2) / 2)))
    return found


def slow_pins(path):
    """Pins of the changed nets over the slew limit: (net, cell, place in DEF units)."""
    found = []
    if os.path.exists(path):
        for line in open(path):
            fields = line.split()
            if len(fields) != 5:
                fail(f"unparsed line in {path}: {line.strip()}")
            net, pin, slew, x, y = fields
            found.append((net, pin.rsplit("/", 1)[0], (float(x) / 1000, float(y) / 1000)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", required=True)
    parser.add_argument("--map", required=True, help="mapping command, without its exclusions")
    parser.add_argument("--rewire", required=True)
    parser.add_argument("--skeleton", required=True)
    parser.add_argument("--route", required=True)
    parser.add_argument("--splice", required=True)
    parser.add_argument("--check", required=True)
    parser.add_argument("--exclude", action="append", default=[], help="spare left free from the first attempt")
    parser.add_argument("--attempts", type=int, default=8)
    args = parser.parse_args()

    env = dict(os.environ)
    excluded = list(args.exclude)
    record = open(os.path.join(args.build, "reports", "close.rpt"), "w")
    for attempt in range(1, args.attempts + 1):
        folder = os.path.join(args.build, "attempts", str(attempt))
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        for stale in ("eco_check.rpt", "eco_slow.txt"):
            if os.path.exists(os.path.join(args.build, "reports", stale)):
                os.remove(os.path.join(args.build, "reports", stale))
        exclusions = " ".join(f"--exclude={name}" for name in excluded)
        steps = [("map", f"{args.map} {exclusions}"), ("rewire", args.rewire), ("skeleton", args.skeleton),
                 ("route", args.route), ("splice", args.splice), ("eco", args.check)]
        failed = None
        for name, command in steps:
            if not run(command, os.path.join(folder, f"{name}.log"), env):
                failed = name
                break
        for report in ("map.rpt", "changed_nets.txt", "eco_check.rpt", "route_violations.rpt"):
            source = os.path.join(args.build, "reports", report)
            if os.path.exists(source):
                shutil.copy(source, folder)
        if failed not in (None, "eco"):
            fail(f"attempt {attempt}: the {failed} step failed, see {folder}/{failed}.log")

        places, nets = read_map(os.path.join(args.build, "reports", "map.rpt"))
        found = set()
        for names, (x, y) in markers(os.path.join(args.build, "reports", "eco_check.rpt")):
            cells = {cell for name in names for cell in nets.get(name, ()) if cell in places}
            if cells:
                found.add(min(cells, key=lambda cell: math.hypot(places[cell][0] - x, places[cell][1] - y)))
        # at a slow pin of a spare, that spare; at a slow pin of a start cell, the spare farthest from it that
        # reads its net
        slow = os.path.join(args.build, "reports", "eco_slow.txt")
        if os.path.exists(slow):
            shutil.copy(slow, folder)
        for net, cell, (x, y) in slow_pins(slow):
            if cell in places:
                found.add(cell)
                continue
            readers = [reader for reader in nets.get(net, ()) if reader in places]
            if readers:
                found.add(max(readers, key=lambda reader: math.hypot(places[reader][0] - x, places[reader][1] - y)))
        line = (f"attempt {attempt}: {'clean' if failed is None and not found else 'not clean'}, "
                f"{len(excluded)} spares left free" + (f", next leaves free {sorted(found)}" if found else ""))
        print(f"close: {line}")
        record.write(line + "\n")
        if failed is None and not found:
            record.close()
            return
        if not found:
            fail(f"attempt {attempt}: the check failed with nothing to leave free, see {folder}/eco.log")
        excluded += sorted(found - set(excluded))
    record.close()
    fail(f"no clean layout after {args.attempts} attempts, see {args.build}/reports/close.rpt")


if __name__ == "__main__":
    main()
