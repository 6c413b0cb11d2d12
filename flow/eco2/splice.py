#!/usr/bin/env python3
"""Splice the wires of the changed nets into the rewired release-1.2 DEF.

The routing session held every other net as special shapes, so its DEF has the new wiring only on the changed
nets and the branches. Each changed net takes its wires from there; each branch's wires join the start net
that it serves, after that net's own wires. Every other line of the rewired DEF is copied unchanged.
"""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"splice: {message}")


def read_entries(path):
    """Lines of the file and the NETS entries by name, each as (first line, last line) indices."""
    lines = open(path).read().split("\n")
    entries = {}
    inside = False
    start = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        if start is None:
            match = re.match(r"^\s*-\s+(\S+)", line)
            if not match:
                fail(f"{path}:{index + 1}: unparsed line in NETS: {line.strip()}")
            name = match.group(1).replace("\\", "")
            start = index
        if line.rstrip().endswith(";"):
            entries[name] = (start, index)
            start = None
    if not entries:
        fail(f"no NETS section in {path}")
    return lines, entries


def split_entry(lines, span):
    text = "\n".join(lines[span[0]:span[1] + 1]).rstrip()
    if not text.endswith(";"):
        fail(f"entry without its end: {text[:60]}")
    text = text[:-1].rstrip()
    at = text.find("+ ROUTED")
    if at < 0:
        return text, ""
    return text[:at].rstrip(), text[at:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--rewired", required=True)
    parser.add_argument("--rounds", required=True, help="list of the DEFs of the routing rounds, in order")
    parser.add_argument("--changed", required=True, help="reports/changed_nets.txt of the rewire stage")
    parser.add_argument("--branches", required=True, help="reports/branches.txt of the route stage")
    parser.add_argument("--skeletons", required=True, help="reports/skeletons.txt of the route stage")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    routed = []
    for line in open(args.changed):
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("new", "rerouted"):
            routed.append(fields[1])
        elif fields[0] not in ("tapped", "skeleton"):
            fail(f"unparsed line in {args.changed}: {line.strip()}")
    branches = {}
    for line in open(args.branches):
        fields = line.split()
        if fields:
            branches[fields[1]] = fields[0]

    upper = {}
    name = None
    for line in open(args.skeletons):
        kind, _, rest = line.rstrip("\n").partition(" ")
        if kind == "net":
            name = rest
            upper[name] = []
        elif kind == "wire":
            upper[name].append(rest)
        elif kind not in ("pin", "box", "rect", "via"):
            fail(f"unparsed line in {args.skeletons}: {line.strip()}")

    lines, entries = read_entries(args.rewired)
    # each net takes its wires from the last round that routed it
    paths = [line.strip() for line in open(args.rounds) if line.strip()]
    if not paths:
        fail(f"no routing round listed in {args.rounds}")
    rounds = [read_entries(path) for path in paths]

    def routed_entry(name):
        found = None
        for scratch_lines, scratch in rounds:
            if name in scratch:
                _, wires = split_entry(scratch_lines, scratch[name])
                if wires:
                    found = wires
        return found

    # vias that the router made
    def vias(text_lines):
        found = {}
        inside = False
        for line in text_lines:
            if line.startswith("VIAS "):
                inside = True
            elif line.startswith("END VIAS"):
                break
            elif inside and re.match(r"^\s*-\s+\S+", line):
                found[line.split()[1]] = line
        return found
    for scratch_lines, _ in rounds:
        if set(vias(scratch_lines)) - set(vias(lines)):
            fail(f"the router made vias that the rewired DEF lacks: {sorted(set(vias(scratch_lines)) - set(vias(lines)))}")

    # new wiring of each changed net and each served start net
    replace = {}
    for name in routed:
        if name not in entries:
            fail(f"changed net {name} is missing from the rewired DEF")
        head, wires = split_entry(lines, entries[name])
        if wires:
            fail(f"changed net {name} still has wires in the rewired DEF")
        new_wires = routed_entry(name)
        if not new_wires:
            fail(f"changed net {name} was not routed")
        kept = "".join(f"\n      NEW {piece}" for piece in upper.get(name, []))
        replace[name] = f"{head}\n      {new_wires}{kept} ;"
    for name, branch in branches.items():
        if name not in entries:
            fail(f"start net {name} of branch {branch} is missing from the rewired DEF")
        head, wires = split_entry(lines, entries[name])
        new_wires = routed_entry(branch)
        if not wires or not new_wires:
            fail(f"{name} or its branch {branch} has no wires")
        replace[name] = f"{head}\n      {wires}\n      NEW {new_wires[len('+ ROUTED '):]} ;"

    # write the spliced DEF
    spans = sorted((entries[name], text) for name, text in replace.items())
    out = []
    position = 0
    for (first, last), text in spans:
        out.extend(lines[position:first])
        out.append(text)
        position = last + 1
    out.extend(lines[position:])
    with open(args.out, "w") as target:
        target.write("\n".join(out))
    print(f"splice: {len(routed)} changed nets routed, {len(upper)} of them joined to their upper wires, "
          f"{len(branches)} start nets branched, "
          f"{len(entries) - len(replace)} nets copied unchanged")


if __name__ == "__main__":
    main()
