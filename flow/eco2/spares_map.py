#!/usr/bin/env python3
"""Map the release-1.2 patch onto the spare cells of the release-1.1 layout.

Reads the patch (flow/eco2/patch.txt), the start netlist and the start DEF. Resolves every signal of the patch
to start nets that carry it in either polarity, maps the logic onto the cell types that the spare groups hold,
gives each gate the nearest free spare of its type, and writes the connections as a Tcl list for the rewire
stage, with a report and a CSV of the spares used.

A source net keeps its wires and gains a branch. The tie net of each group that gives a spare is routed again,
so only groups whose tie net stays on M1 to M4 give spares.
"""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "CON", "SN"}
SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
TOP_LAYER = 4


def fail(message):
    sys.exit(f"map: {message}")


# start netlist

def read_netlist(path):
    text = open(path).read()
    head = text.find("module gcal")
    if head < 0:
        fail(f"no module gcal in {path}")
    body = text[text.index(");", head) + 2:]
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        master, name, pins = match.groups()
        if master in ("input", "output", "wire", "assign", "inout"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins):
            connections[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        cells[name.lstrip("\\")] = (master, connections)
    if len(cells) < 1000:
        fail(f"only {len(cells)} cells read from {path}")
    return cells


# start layout: places, top wiring layer of each net, spare cells

def read_def(path):
    places = {}
    top = {}
    units = None
    section = None
    net = None
    with open(path) as source:
        for line in source:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith(("COMPONENTS", "NETS", "SPECIALNETS", "PINS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            stripped = line.strip()
            if section == "COMPONENTS" and stripped.startswith("- "):
                match = re.match(r"-\s+(\S+)\s+(\S+).*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", stripped)
                if not match:
                    fail(f"unparsed component line: {stripped}")
                name, master, x, y, orient = match.groups()
                places[name.replace("\\", "")] = (master, int(x), int(y), orient)
            elif section == "NETS":
                if stripped.startswith("- "):
                    net = stripped.split()[1].replace("\\", "")
                    top[net] = 0
                for wire in re.finditer(r"(?:ROUTED|NEW)\s+M(\d)\b[^;]*?(?:\)\s*(VIA(\d)(\d)\w*))?(?=\s+NEW|\s*;|\s*$)", stripped):
                    layer = int(wire.group(1))
                    if wire.group(4):
                        layer = max(layer, int(wire.group(4)))
                    top[net] = max(top[net], layer)
    if units is None or not places or not top:
        fail(f"{path} has no units, components or nets")
    return units, places, top


# patch file

class Node:
    def __init__(self, kind, items=None, key=None):
        self.kind = kind
        self.items = items or []
        self.key = key

    def __repr__(self):
        if self.kind == "leaf":
            return " ".join(self.key)
        return f"{self.kind}({', '.join(map(repr, self.items))})"


def parse_patch(path):
    names = {}
    endpoints = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = re.match(r"^(let|set)\s+(\S+)\s*=\s*(.+)$", line)
        if not match:
            fail(f"{path}:{number}: unparsed line")
        kind, name, text = match.groups()
        node, rest = parse_expression(text, names, f"{path}:{number}")
        if rest.strip():
            fail(f"{path}:{number}: trailing text '{rest.strip()}'")
        if kind == "let":
            names[name] = node
        else:
            endpoints.append((name, node))
    if not endpoints:
        fail(f"no endpoints in {path}")
    return endpoints


def parse_expression(text, names, where):
    text = text.lstrip()
    if text.startswith("~"):
        node, rest = parse_expression(text[1:], names, where)
        return Node("not", [node]), rest
    match = re.match(r"^(and|or)\s*\(", text)
    if match:
        items = []
        rest = text[match.end():]
        while True:
            node, rest = parse_expression(rest, names, where)
            items.append(node)
            rest = rest.lstrip()
            if rest.startswith(","):
                rest = rest[1:]
            elif rest.startswith(")"):
                return Node(match.group(1), items), rest[1:]
            else:
                fail(f"{where}: expected , or ) at '{rest[:20]}'")
    match = re.match(r"^(port|q|d)\s+([\w.\[\]]+)", text)
    if match:
        return Node("leaf", key=(match.group(1), match.group(2))), text[match.end():]
    match = re.match(r"^(\w+)", text)
    if match and match.group(1) in names:
        return names[match.group(1)], text[match.end():]
    fail(f"{where}: unknown term at '{text[:30]}'")


# signals of the start netlist

class Start:
    def __init__(self, cells, places, top):
        self.cells = cells
        self.places = places
        self.top = top
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, master, pin)
                else:
                    self.loads[net].append((name, master, pin))

    def register(self, name):
        found = [cell for cell in self.cells if cell.startswith(name + "$") or cell == name]
        if len(found) != 1:
            fail(f"register {name} matches {len(found)} start cells")
        return found[0]

    def chain(self, net, polarity, depth=3):
        """Nets that carry the signal of net, through buffers and inverters, with their polarities."""
        found = [(net, polarity)]
        if depth == 0:
            return found
        for cell, master, pin in self.loads.get(net, []):
            if master.startswith(("BUF", "HB")):
                found += self.chain(self.cells[cell][1]["Y"], polarity, depth - 1)
            elif master.startswith("INV"):
                found += self.chain(self.cells[cell][1]["Y"], not polarity, depth - 1)
        return found

    def sources(self, key):
        """Start nets for a leaf: {polarity: [net, ...]}, polarity True for the signal itself."""
        kind, name = key
        if kind == "port":
            candidates = [item for item in self.chain(name, True) if item[0] != name]
        elif kind == "q":
            cell = self.register(name)
            candidates = self.chain(self.cells[cell][1]["QN"], False)
        else:
            cell = self.register(name)
            candidates = [(self.cells[cell][1]["D"], True)]
        result = {True: [], False: []}
        for net, polarity in candidates:
            if self.eligible(net):
                result[polarity].append(net)
        return result

    def eligible(self, net):
        return net in self.top and net in self.driver and not net.startswith("clknet")

    def place(self, cell):
        master, x, y, orient = self.places[cell]
        return x, y

    def net_place(self, net):
        cell = self.driver[net][0]
        return self.place(cell)


# logic mapping onto spare cell types
# A gate is [type, inputs, output polarity], an input is ("leaf", key, polarity), ("gate", index) or ("low",)
# for the tie net of the group that the gate lands in.

class Mapper:
    def __init__(self, start):
        self.start = start
        self.gates = []
        self.memo = {}
        self.leaf_sources = {}

    def leaf(self, key):
        if key not in self.leaf_sources:
            self.leaf_sources[key] = self.start.sources(key)
            if not any(self.leaf_sources[key].values()):
                fail(f"no start net carries {' '.join(key)}")
        return self.leaf_sources[key]

    def add(self, kind, inputs):
        self.gates.append([kind, inputs])
        return ("gate", len(self.gates) - 1)

    def invert(self, ref):
        return self.add("INV", [ref])

    # every way a node is available for free, as [(ref, polarity)]
    def free(self, node):
        if node.kind == "leaf":
            sources = self.leaf(node.key)
            return [(("leaf", node.key, polarity), polarity) for polarity in (True, False) if sources[polarity]]
        if node.kind == "not":
            return [(ref, not polarity) for ref, polarity in self.free(node.items[0])]
        return [self.natural(node)]

    def natural(self, node):
        key = (node, None)
        if key not in self.memo:
            self.memo[key] = self.build(node)
        return self.memo[key]

    def get(self, node, polarity):
        """A reference to node in the given polarity, adding an inverter only where none is free."""
        options = self.free(node)
        for ref, available in options:
            if available == polarity:
                return ref
        key = (node, polarity)
        if key not in self.memo:
            self.memo[key] = self.invert(options[0][0])
        return self.memo[key]

    def build(self, node):
        if node.kind == "and":
            return self.build_and([(item, self.free(item)) for item in node.items])
        if node.kind == "or":
            # or(x, y) = ~and(~x, ~y)
            ref, polarity = self.build_and([(item, [(ref, not p) for ref, p in self.free(item)]) for item in node.items])
            return ref, not polarity
        fail(f"cannot build {node}")

    def build_and(self, items):
        # pair inverted items by NOR2 and true ones by NAND2, round by round
        pool = [options for item, options in items]
        while len(pool) > 1:
            inverted = [options for options in pool if all(not p for _, p in options)]
            true = [options for options in pool if all(p for _, p in options)]
            both = [options for options in pool if len({p for _, p in options}) == 2]
            for options in both:
                (true if len(inverted) % 2 == 0 and len(true) % 2 == 1 else inverted).append(options)
            next_pool = []
            for group, kind, want in ((inverted, "NOR2", False), (true, "NAND2", True)):
                while len(group) >= 2:
                    left, right = group.pop(0), group.pop(0)
                    inputs = [[ref for ref, p in side if p == want][0] for side in (left, right)]
                    next_pool.append([(self.add(kind, inputs), kind == "NOR2")])
            if not next_pool:
                # one true and one inverted item left
                left = [ref for ref, p in true[0] if p][0]
                right = self.invert([ref for ref, p in inverted[0] if not p][0])
                next_pool.append([(self.add("NAND2", [left, right]), False)])
                inverted, true = [], []
            pool = next_pool + inverted + true
        return pool[0][0]

    # the new next state of an endpoint, true polarity
    # An or of two items is one AO22, each side a pair: an and of two (split from a longer and), or a signal
    # taken twice.
    def endpoint(self, node):
        if node.kind == "or":
            items = sorted(node.items, key=lambda item: item.kind != "and")
            while len(items) > 2:
                items = [Node("or", items[:2])] + items[2:]
            sides = []
            for item in items:
                if item.kind == "and":
                    sides += self.pair(item)
                elif item.kind == "or":
                    ref = self.endpoint(item)
                    sides += [ref, ref]
                else:
                    ref = self.get(item, True)
                    sides += [ref, ref]
            return self.add("AO22", sides)
        if node.kind == "and" and len(node.items) == 2:
            return self.add("AO22", self.pair(node) + [("low",), ("low",)])
        return self.get(node, True)

    def pair(self, node):
        inner = [item for item in node.items if item.kind != "leaf"]
        alone = inner[0] if inner else node.items[0]
        others = [item for item in node.items if item is not alone]
        second = others[0] if len(others) == 1 else Node("and", others)
        return [self.get(alone, True), self.get(second, True)]


# spare cells and their groups

def read_spares(places, top):
    spares = []
    groups_high = set()
    for name, (master, x, y, orient) in places.items():
        match = SPARE.match(name)
        if not match or match.group(2) == "tie":
            continue
        group = int(match.group(1))
        if top.get(f"spare_{group:02d}_low", 99) > TOP_LAYER:
            groups_high.add(group)
            continue
        spares.append((name, master, x, y, group))
    return spares, groups_high


def kind_of(master):
    return re.match(r"^([A-Z]+[0-9]*)", master).group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patch", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True, help="Tcl list of the rewiring")
    parser.add_argument("--report", required=True)
    parser.add_argument("--csv", required=True, help="spares used")
    args = parser.parse_args()

    endpoints = parse_patch(args.patch)
    print(f"map: {len(endpoints)} endpoints in {args.patch}")
    cells = read_netlist(args.netlist)
    units, places, top = read_def(args.def_path)
    print(f"map: {len(cells)} start cells, {len(top)} start nets")
    start = Start(cells, places, top)
    mapper = Mapper(start)

    # map every endpoint
    roots = []
    for name, node in endpoints:
        register = start.register(name)
        ref = mapper.endpoint(node)
        if ref[0] != "gate":
            fail(f"endpoint {name} maps to no gate")
        roots.append((register, ref[1]))
    gates = mapper.gates
    counts = defaultdict(int)
    for kind, inputs in gates:
        counts[kind] += 1
    print("map: " + ", ".join(f"{counts[kind]} {kind}" for kind in sorted(counts)) + f", {len(gates)} gates")

    # fanout of each gate
    loads = defaultdict(list)
    for index, (kind, inputs) in enumerate(gates):
        for ref in inputs:
            if ref[0] == "gate":
                loads[ref[1]].append(index)
    for register, index in roots:
        loads[index].append(register)

    # spread the gates between their fixed neighbours
    fixed = {}
    for index, (kind, inputs) in enumerate(gates):
        points = []
        for ref in inputs:
            if ref[0] == "leaf":
                sources = mapper.leaf(ref[1])
                net = (sources[ref[2]] or sources[not ref[2]])[0]
                points.append(start.net_place(net))
        for load in loads[index]:
            if isinstance(load, str):
                points.append(start.place(load))
        fixed[index] = points
    position = {}
    for index in range(len(gates)):
        points = fixed[index] or [start.place(roots[0][0])]
        position[index] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    for _ in range(200):
        for index, (kind, inputs) in enumerate(gates):
            points = list(fixed[index])
            points += [position[ref[1]] for ref in inputs if ref[0] == "gate"]
            points += [position[load] for load in loads[index] if not isinstance(load, str)]
            if points:
                position[index] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # give each gate the nearest free spare of its type
    spares, groups_high = read_spares(places, top)
    print(f"map: {len(spares)} spares in groups with their tie net on M1 to M4, groups {sorted(groups_high)} left out")
    free = defaultdict(list)
    for spare in spares:
        free[kind_of(spare[1])].append(spare)
    assigned = {}
    order = sorted(range(len(gates)), key=lambda index: -len(fixed[index]))
    for index in order:
        kind = gates[index][0]
        if not free[kind]:
            fail(f"no free {kind} spare left")
        x, y = position[index]
        best = min(free[kind], key=lambda spare: math.hypot(spare[2] - x, spare[3] - y))
        free[kind].remove(best)
        assigned[index] = best

    # pick each source net near the gate that reads it
    def source_net(ref, spare):
        sources = mapper.leaf(ref[1])[ref[2]]
        if not sources:
            fail(f"no net of polarity {ref[2]} for {' '.join(ref[1])}")
        # a net on M1 to M4 is routed again, one with upper wires needs a branch: take it only where no other serves
        return min(sources, key=lambda net: (start.top[net] > TOP_LAYER,
                                             math.hypot(start.net_place(net)[0] - spare[2], start.net_place(net)[1] - spare[3])))

    output_net = {index: f"eco2_{index:02d}_{kind_of(gates[index][0]).lower()}" for index in range(len(gates))}
    connections = []
    for index, (kind, inputs) in enumerate(gates):
        spare = assigned[index]
        master = spare[1]
        if kind_of(master) != kind:
            fail(f"gate {index} of type {kind} on {master}")
        pins = {"INV": ["A"], "NAND2": ["A", "B"], "NOR2": ["A", "B"], "AO22": ["A1", "A2", "B1", "B2"]}[kind]
        for pin, ref in zip(pins, inputs):
            if ref[0] == "leaf":
                net = source_net(ref, spare)
            elif ref[0] == "gate":
                net = output_net[ref[1]]
            else:
                net = f"spare_{spare[4]:02d}_low"
            connections.append((spare[0], pin, net))
        connections.append((spare[0], "Y", output_net[index]))
    endpoints_out = [(register, "D", output_net[index]) for register, index in roots]

    # write the rewiring
    with open(args.out, "w") as out:
        out.write("# Generated by flow/eco2/spares_map.py from the patch, the start netlist and the start DEF; do not edit.\n")
        out.write("set eco2_spares {\n")
        for index in range(len(gates)):
            out.write(f"    {{{assigned[index][0]} {gates[index][0]}}}\n")
        out.write("}\nset eco2_pins {\n")
        for cell, pin, net in connections:
            out.write(f"    {{{{{cell}}} {pin} {{{net}}}}}\n")
        out.write("}\nset eco2_endpoints {\n")
        for cell, pin, net in endpoints_out:
            out.write(f"    {{{{{cell}}} {pin} {{{net}}}}}\n")
        out.write("}\n")

    # report and list
    def um(value):
        return value / units

    with open(args.report, "w") as report:
        report.write(f"patch {args.patch}: {len(endpoints)} endpoints, {len(gates)} gates\n")
        for name, node in endpoints:
            report.write(f"endpoint {name} = {node!r}\n")
        for key, sources in sorted(mapper.leaf_sources.items()):
            report.write(f"signal {' '.join(key)}: true {sources[True]}, inverted {sources[False]}\n")
        report.write(f"groups left out, tie net above M4: {sorted(groups_high)}\n")
        for index, (kind, inputs) in enumerate(gates):
            spare = assigned[index]
            distance = um(math.hypot(spare[2] - position[index][0], spare[3] - position[index][1]))
            report.write(f"gate {index:2d} {kind:5s} on {spare[0]} at {um(spare[2]):.3f} {um(spare[3]):.3f}, "
                         f"{distance:.1f} um from its ideal place\n")
        for cell, pin, net in connections + endpoints_out:
            report.write(f"pin {cell}/{pin} -> {net}\n")
    with open(args.csv, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["name", "cell", "x_um", "y_um", "group", "function"])
        for index in range(len(gates)):
            spare = assigned[index]
            writer.writerow([spare[0], spare[1], f"{um(spare[2]):.3f}", f"{um(spare[3]):.3f}", spare[4], output_net[index]])
    print(f"map: {len(gates)} spares used in {len({assigned[i][4] for i in assigned})} groups, "
          f"{len(connections) + len(endpoints_out)} pin connections")
    print("map: done")


if __name__ == "__main__":
    main()
