#!/usr/bin/env python3
"""Map the release-1.2 patch onto the spare cells of the release-1.1 layout.

Reads the patch (flow/eco2/patch.txt), the start netlist and the start DEF. Resolves every signal of the patch
to start nets that carry it in either polarity, maps the logic onto the cell types that the spare groups hold,
gives each gate the nearest free spare of its type, and writes the connections as a Tcl list for the rewire
stage, with a report and a CSV of the spares used.

A start net that feeds the change is routed again on the lower layers, or keeps its wires and gains a branch.
"""

import argparse
import csv
import gzip
import math
import random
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


# cell functions and a bit-parallel simulation of the start netlist

def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as source:
            for line in source:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    if not functions:
        fail("no cell functions in the Liberty files")
    return functions


class Simulator:
    """Values of start nets over random patterns; registers, macros and ports are free unless forced."""

    def __init__(self, start, functions, patterns, seed):
        self.start = start
        self.functions = functions
        self.patterns = patterns
        self.mask = (1 << patterns) - 1
        self.random = random.Random(seed)
        self.values = {}
        self.compiled = {}

    def force(self, net, value):
        self.values[net] = value & self.mask

    def biased(self):
        return self.random.getrandbits(self.patterns) | self.random.getrandbits(self.patterns) | \
            self.random.getrandbits(self.patterns)

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.start.driver.get(current)
            expression = None
            if driver is not None and driver[1] in self.functions:
                expression = self.functions[driver[1]].get(driver[2])
            if expression is None or driver[1].startswith(("SDF", "DFF", "ICG")):
                self.values[current] = self.random.getrandbits(self.patterns)
                stack.pop()
                continue
            inputs = self.start.cells[driver[0]][1]
            # sorted, so that the free nets draw their patterns in one order in every run
            names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
            missing = [inputs[name] for name in names if inputs.get(name) is not None and inputs[name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            key = (driver[1], driver[2])
            if key not in self.compiled:
                text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                self.compiled[key] = compile(text, f"{key[0]}/{key[1]}", "eval")
            scope = {name: self.values.get(inputs.get(name), 0) for name in names}
            self.values[current] = eval(self.compiled[key], {}, scope) & self.mask
            stack.pop()
        return self.values[net]


# reuse of start logic
# An and() of signals can often take a start net that already forms part of it, such as an address decode.
# Random patterns of the start netlist, with each of the and's signals held true seven times in eight, find a
# net that equals the and of two or more of them exactly; the and then takes that net in their place. The
# equivalence of the routed netlist proves every such choice.

def literal_of(item):
    if item.kind == "leaf" and item.key[0] in ("port", "q", "net"):
        return item.key, True
    if item.kind == "not" and item.items[0].kind == "leaf" and item.items[0].key[0] in ("port", "q", "net"):
        return item.items[0].key, False
    return None


# A net that the random patterns show equal to an and of held signals may still differ from it in values
# that they did not draw: a wide decode whose other inputs were true in every pattern reads as the and itself.
# proven() takes a net only if its cone, and those of the reused nets among the and's signals, reach no net
# but held ones (no register, macro, free port or tie cell), and then checks the net against the and over
# every value of the held signals that the cones and the and read, at most 2**16 of them.
PROOF_VARIABLES = 16
PROOF_CONE = 5000


def proven(start, functions, net, polarity, covered, signals, held):
    by_net = {held_net: key for key, (held_net, _, _) in held.items()}
    keys = [signals[index][1][0] for index in covered]
    nets = [net] + [key[1] for key in keys if key[0] == "net"]
    # the cones down to the held nets
    read = {held[key][0] for key in keys if key[0] != "net"}
    seen = set()
    stack = list(nets)
    while stack:
        current = stack.pop()
        if current in by_net:
            read.add(current)
            continue
        if current in seen:
            continue
        seen.add(current)
        if len(seen) > PROOF_CONE:
            return False
        driver = start.driver.get(current)
        if driver is None or driver[1].startswith(("SDF", "DFF", "ICG", "fakeram")):
            return False
        expression = functions.get(driver[1], {}).get(driver[2])
        if expression is None:
            return False
        inputs = start.cells[driver[0]][1]
        names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
        # a tie cell's constant is not read as one here: such a cone is refused
        if not names:
            return False
        for name in names:
            if inputs.get(name) is None:
                return False
            stack.append(inputs[name])
    if len(read) > PROOF_VARIABLES:
        return False
    # every value of the signals read, one pattern each
    count = 1 << len(read)
    simulator = Simulator(start, functions, count, 0)
    truth = {}
    for index, held_net in enumerate(sorted(read)):
        key = by_net[held_net]
        true = 0
        for pattern in range(count):
            if pattern >> index & 1:
                true |= 1 << pattern
        truth[key] = true
        simulator.force(held_net, true if (key[0] == "port") == held[key][2] else ~true)
    conjunction = simulator.mask
    for key, literal_polarity in (signals[index][1] for index in covered):
        if key[0] == "net":
            value = simulator.value(key[1])
            conjunction &= value if literal_polarity else ~value & simulator.mask
        else:
            conjunction &= truth[key] if held[key][2] == literal_polarity else ~truth[key] & simulator.mask
    value = simulator.value(net)
    return (value if polarity else ~value & simulator.mask) == conjunction


def reuse(endpoints, start, functions, report, reuse_loads):
    seen = set()
    nodes = []
    origins = {}

    def walk(node):
        if id(node) in seen:
            return
        seen.add(id(node))
        for item in node.items:
            walk(item)
        if node.kind == "and":
            nodes.append(node)

    # the signals of an and, with those of the ands inside it, each with the item that carries it
    def terms(node):
        found = []
        for item in node.items:
            literal = literal_of(item)
            if literal:
                found.append((item, literal, None))
            elif item.kind == "and":
                found += [(inner, literal, item) for inner, literal, _ in terms(item)]
        return found

    for name, node in endpoints:
        walk(node)
    for node in nodes:
        while True:
            signals = terms(node)
            if len(signals) < 2:
                break
            simulator = Simulator(start, functions, 4096, 7)

            # hold each port and register signal true seven times in eight, also those behind a reused net
            held = {}
            for item, (key, polarity), _ in signals:
                for origin_key, origin_polarity in ([(key, polarity)] if key[0] != "net" else origins.get(key, [])):
                    if origin_key in held:
                        continue
                    kind, name = origin_key
                    net = name if kind == "port" else start.cells[start.register(name)][1]["QN"]
                    true = simulator.biased()
                    # a q register is read through its inverting output
                    simulator.force(net, true if (kind == "port") == origin_polarity else ~true)
                    held[origin_key] = (net, true, origin_polarity)
            values = []
            sources = []
            for item, (key, polarity), _ in signals:
                if key[0] == "net":
                    value = simulator.value(key[1])
                    values.append(value if polarity else ~value & simulator.mask)
                    sources.append(key[1])
                else:
                    net, true, _ = held[key]
                    values.append(true if held[key][2] == polarity else ~true & simulator.mask)
                    sources.append(net)
            candidates = []
            frontier = list(dict.fromkeys(sources))
            visited = set(frontier)
            for depth in range(6):
                following = []
                for net in frontier:
                    for cell, master, pin in start.loads.get(net, []):
                        if master.startswith(("SDF", "DFF", "ICG", "fakeram")):
                            continue
                        for out_pin, out_net in start.cells[cell][1].items():
                            if out_pin in OUTPUT_PINS and out_net not in visited:
                                visited.add(out_net)
                                following.append(out_net)
                for net in following:
                    # a net that already drives many loads has no edge to spare for one more far away
                    if not start.eligible(net) or len(start.loads.get(net, [])) > reuse_loads:
                        continue
                    value = simulator.value(net)
                    for polarity, ones in ((True, value), (False, ~value & simulator.mask)):
                        if ones == 0 or ones == simulator.mask:
                            continue
                        covered = [index for index, true in enumerate(values) if ones & ~true == 0]
                        if len(covered) < 2:
                            continue
                        conjunction = simulator.mask
                        for index in covered:
                            conjunction &= values[index]
                        if conjunction != ones:
                            continue
                        rank = (len(covered), start.top[net] <= TOP_LAYER, -len(start.loads.get(net, [])))
                        candidates.append((rank, net, polarity, covered))
                frontier = following
            # The random patterns only propose: a net is taken only once every value of the held signals
            # shows it equal to the and (proven()), best rank first, the first found among equals.
            candidates.sort(key=lambda candidate: candidate[0], reverse=True)
            best = next((candidate for candidate in candidates
                         if proven(start, functions, candidate[1], candidate[2], candidate[3], signals, held)), None)
            if best is None:
                break
            rank, net, polarity, covered = best
            taken = [signals[index] for index in covered]
            # An and inside goes only when all its signals are covered; a covered signal of one that stays
            # is then taken twice, which changes nothing.
            gone = {id(item) for item, _, parent in taken if parent is None}
            for parent in {id(parent): parent for _, _, parent in taken if parent is not None}.values():
                if all(any(inner is item for item, _, _ in taken) for inner, _, _ in terms(parent)):
                    gone.add(id(parent))
            leaf = Node("leaf", key=("net", net))
            node.items = [item for item in node.items if id(item) not in gone] + [leaf if polarity else Node("not", [leaf])]
            origins[("net", net)] = [origin for _, (key, polarity), _ in taken
                                     for origin in ([(key, polarity)] if key[0] != "net" else origins.get(key, []))]
            report.append(f"reuse: {net}{'' if polarity else ' inverted'} stands for "
                          f"and({', '.join(repr(item) for item, _, _ in taken)})")
            print(f"map: start net {net}{'' if polarity else ' inverted'} stands for the and of {len(taken)} signals")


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
    match = re.match(r"^(and|or|xor)\s*\(", text)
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
        if kind == "net":
            candidates = self.chain(name, True)
        elif kind == "port":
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
        if node.kind == "xor":
            if len(node.items) != 2:
                fail(f"xor of {len(node.items)} items: {node}")
            return self.add("XOR2", [self.get(item, True) for item in node.items]), True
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

def read_spares(places):
    spares = []
    for name, (master, x, y, orient) in places.items():
        match = SPARE.match(name)
        if match and match.group(2) != "tie":
            spares.append((name, master, x, y, int(match.group(1))))
    return spares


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
    parser.add_argument("--lib", action="append", required=True, help="Liberty files with the cells' functions")
    parser.add_argument("--reuse-loads", type=int, default=6, help="most loads of a start net that the patch reuses")
    parser.add_argument("--exclude", action="append", default=[], help="spare that the mapping leaves free")
    parser.add_argument("--group-limit", type=int, default=6, help="most cells that one spare group gives")
    parser.add_argument("--source-weight", type=float, default=6.0,
                        help="weight of a new load on a start net against a new net's length")
    parser.add_argument("--reach-complex", type=float, default=22.0,
                        help="reach in um of a start net driven by a small complex gate or a flop")
    parser.add_argument("--reach-simple", type=float, default=32.0,
                        help="reach in um of a start net driven by a small inverter, NAND or NOR")
    parser.add_argument("--reach-large", type=float, default=60.0, help="reach in um of a start net driven by a larger cell")
    parser.add_argument("--reach-weight", type=float, default=200.0,
                        help="weight of a new load on a start net beyond its driver's reach")
    parser.add_argument("--long-weight", type=float, default=50.0,
                        help="weight of a new net's length beyond the buffer span")
    parser.add_argument("--anneal-steps", type=int, default=200000, help="steps of the placement's annealing")
    parser.add_argument("--seed", type=int, default=1, help="seed of the annealing")
    parser.add_argument("--buffer-fanout", type=int, default=3, help="fanout from which a new net gets a buffer")
    parser.add_argument("--buffer-reach", type=float, default=30.0, help="span in um that a BUF spare drives")
    parser.add_argument("--buffer-cost", type=float, default=20.0, help="cost in um of a buffer on a new net")
    parser.add_argument("--buffer-span", type=float, default=30.0,
                        help="new nets longer than this, in um, get a buffer spare near their loads")
    args = parser.parse_args()

    endpoints = parse_patch(args.patch)
    print(f"map: {len(endpoints)} endpoints in {args.patch}")
    cells = read_netlist(args.netlist)
    units, places, top = read_def(args.def_path)
    print(f"map: {len(cells)} start cells, {len(top)} start nets")
    start = Start(cells, places, top)
    reused = []
    reuse(endpoints, start, read_functions(args.lib), reused, args.reuse_loads)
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

    # buffer the wide nets
    # A gate whose output goes to several others, such as the accepted read of 0x034, drives them through a
    # BUF spare, which the placement then puts where it serves best.
    for index in range(len(gates)):
        if gates[index][0] == "BUF" or len(loads[index]) < args.buffer_fanout:
            continue
        buffer = len(gates)
        gates.append(["BUF", [("gate", index)]])
        loads[buffer] = loads[index]
        loads[index] = [buffer]
        for load in loads[buffer]:
            if isinstance(load, str):
                roots[:] = [(register, buffer if register == load and root == index else root) for register, root in roots]
            else:
                gates[load][1] = [("gate", buffer) if ref == ("gate", index) else ref for ref in gates[load][1]]
        print(f"map: gate {index} drives its {len(loads[buffer])} loads through a buffer")

    # place the gates on free spares
    # The cost is the half perimeter of every new net, with the endpoints' registers, plus for each input
    # that a start net feeds its distance from that net's driver. A greedy start is annealed and then improved
    # by moves and swaps until no step lowers it.
    spares = read_spares(places)
    print(f"map: {len(spares)} spares")
    free = defaultdict(list)
    for spare in spares:
        if spare[0] not in args.exclude:
            free[kind_of(spare[1])].append(spare)

    cells_of = {}

    def net_cells(net):
        if net not in cells_of:
            members = [start.driver[net][0]] + [cell for cell, master, pin in start.loads.get(net, [])]
            cells_of[net] = [start.place(cell) for cell in members if cell in start.places]
        return cells_of[net]

    # A start net's driver is often small and already loaded, so each new load counts several times the wire
    # that it adds, its distance from the nearest cell on the net.
    # A start net's driver reaches only so far with a sharp edge: a small complex gate or a flop least, a small
    # simple gate further, a larger cell furthest. A new load beyond that reach weighs most of all, since no
    # buffer can help the start net's other loads.
    def reach(net):
        master = start.driver[net][1]
        size = re.search(r"x(\d+p?\d*)_ASAP7", master)
        small = size is None or size.group(1) in ("1", "p33", "p5", "p67", "1p5")
        if small and master.startswith(("AO", "OA", "A2O", "O2A", "SDF", "DFF", "AND", "OR", "XOR", "XNOR")):
            return args.reach_complex * units
        return (args.reach_simple if small else args.reach_large) * units

    def source_cost(ref, point):
        sources = mapper.leaf(ref[1])[ref[2]]
        best = None
        for net in sources:
            distance = min(abs(x - point[0]) + abs(y - point[1]) for x, y in net_cells(net))
            cost = args.source_weight * distance + args.reach_weight * max(0.0, distance - reach(net))
            best = cost if best is None else min(best, cost)
        return best

    def where(index, assigned):
        return assigned[index][2], assigned[index][3]

    def net_cost(index, assigned):
        points = [where(index, assigned)]
        points += [where(load, assigned) if not isinstance(load, str) else start.place(load) for load in loads[index]]
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        return max(xs) - min(xs) + max(ys) - min(ys)

    # A new net counts its half perimeter once for each load, so that long nets with many loads are avoided
    # first.
    span_limit = args.buffer_span * units

    # A net longer than the span gets a buffer, which reaches a few times further with a sharp edge, so the
    # cost rises steeply only beyond the buffer's reach.
    buffer_limit = args.buffer_reach * units

    def weighted(index, assigned):
        span = net_cost(index, assigned)
        cost = span * len(loads[index]) + args.long_weight * max(0.0, span - buffer_limit)
        if span > span_limit:
            cost += args.buffer_cost * units
        return cost

    def gate_cost(index, assigned):
        cost = weighted(index, assigned)
        for ref in gates[index][1]:
            if ref[0] == "gate":
                cost += weighted(ref[1], assigned)
            elif ref[0] == "leaf":
                cost += source_cost(ref, where(index, assigned))
        return cost

    def total_cost(assigned):
        cost = 0
        for index, (kind, inputs) in enumerate(gates):
            cost += weighted(index, assigned)
            cost += sum(source_cost(ref, where(index, assigned)) for ref in inputs if ref[0] == "leaf")
        return cost

    def point_of(load, assigned):
        return start.place(load) if isinstance(load, str) else where(load, assigned)

    anchor = [start.place(register) for register, index in roots]
    centre = (sum(p[0] for p in anchor) / len(anchor), sum(p[1] for p in anchor) / len(anchor))

    # A group gives at most a few of its cells, because the router cannot reach the pins of a group whose
    # every cell carries new wires.
    def crowded(spare, assigned, leaving=None):
        return sum(1 for index, other in assigned.items() if other[4] == spare[4] and index != leaving) >= args.group_limit

    def place(excluded):
        pool = {kind: [spare for spare in members if spare[0] not in excluded] for kind, members in free.items()}
        assigned = {}
        for index in range(len(gates)):
            kind = gates[index][0]
            options = [spare for spare in pool[kind] if not crowded(spare, assigned)]
            if not options:
                fail(f"no free {kind} spare left")
            best = min(options, key=lambda spare: abs(spare[2] - centre[0]) + abs(spare[3] - centre[1]))
            pool[kind].remove(best)
            assigned[index] = best
        before = total_cost(assigned)

        # anneal: moves to free spares and swaps of like gates, from a warm start down to a cold one
        chance = random.Random(args.seed)
        steps = args.anneal_steps
        warm = 20.0 * units
        for step in range(steps):
            temperature = warm * (1.0 - step / steps) + 1e-9
            index = chance.randrange(len(gates))
            kind = gates[index][0]
            own = assigned[index]
            if chance.random() < 0.5:
                spare = chance.choice(pool[kind]) if pool[kind] else None
                if spare is None or (spare[4] != own[4] and crowded(spare, assigned, index)):
                    continue
                current = gate_cost(index, assigned)
                assigned[index] = spare
                delta = gate_cost(index, assigned) - current
                if delta <= 0 or chance.random() < math.exp(-delta / temperature):
                    pool[kind].remove(spare)
                    pool[kind].append(own)
                else:
                    assigned[index] = own
            else:
                others = [other for other in range(len(gates)) if other != index and gates[other][0] == kind]
                if not others:
                    continue
                other = chance.choice(others)
                current = gate_cost(index, assigned) + gate_cost(other, assigned)
                assigned[index], assigned[other] = assigned[other], assigned[index]
                delta = gate_cost(index, assigned) + gate_cost(other, assigned) - current
                if not (delta <= 0 or chance.random() < math.exp(-delta / temperature)):
                    assigned[index], assigned[other] = assigned[other], assigned[index]
        improved = True
        rounds = 0
        while improved and rounds < 50:
            improved = False
            rounds += 1
            for index in range(len(gates)):
                kind = gates[index][0]
                current = gate_cost(index, assigned)
                own = assigned[index]
                for spare in list(pool[kind]):
                    if spare[4] != own[4] and crowded(spare, assigned, index):
                        continue
                    assigned[index] = spare
                    if gate_cost(index, assigned) < current - 1e-6:
                        pool[kind].remove(spare)
                        pool[kind].append(own)
                        own = spare
                        current = gate_cost(index, assigned)
                        improved = True
                    assigned[index] = own
                for other in range(len(gates)):
                    if other == index or gates[other][0] != kind:
                        continue
                    pair = gate_cost(index, assigned) + gate_cost(other, assigned)
                    assigned[index], assigned[other] = assigned[other], assigned[index]
                    if gate_cost(index, assigned) + gate_cost(other, assigned) < pair - 1e-6:
                        improved = True
                    else:
                        assigned[index], assigned[other] = assigned[other], assigned[index]
        print(f"map: placement cost {before / units:.1f} um at the start, {total_cost(assigned) / units:.1f} um after "
              f"{rounds} rounds")
        return assigned, pool

    assigned, pool = place(set(args.exclude))

    # buffer the long new nets
    # The spares are the kit's smallest cells, so a new net longer than the span takes the free BUF spare
    # nearest its driver, and the buffer drives the net. The nets with the most wire to their loads take the
    # buffers first, and buffers do not count against a group's limit.
    # A buffer whose loads still spread too far shares them with a second buffer on the same driver, near the
    # loads on the far side of the widest gap between them.
    for index in range(len(gates)):
        if gates[index][0] != "BUF" or len(loads[index]) < 3 or net_cost(index, assigned) <= span_limit:
            continue
        order = sorted(loads[index], key=lambda load: point_of(load, assigned)[0])
        gaps = [point_of(order[i + 1], assigned)[0] - point_of(order[i], assigned)[0] for i in range(len(order) - 1)]
        cut = gaps.index(max(gaps)) + 1
        here = where(index, assigned)
        near, far = order[:cut], order[cut:]
        if abs(point_of(near[0], assigned)[0] - here[0]) > abs(point_of(far[0], assigned)[0] - here[0]):
            near, far = far, near
        middle = (sum(point_of(load, assigned)[0] for load in far) / len(far),
                  sum(point_of(load, assigned)[1] for load in far) / len(far))
        if not pool["BUF"]:
            break
        spare = min(pool["BUF"], key=lambda item: abs(item[2] - middle[0]) + abs(item[3] - middle[1]))
        pool["BUF"].remove(spare)
        driver_ref = gates[index][1][0]
        second = len(gates)
        gates.append(["BUF", [driver_ref]])
        assigned[second] = spare
        loads[second] = far
        loads[index] = near
        loads[driver_ref[1]].append(second)
        for load in far:
            if isinstance(load, str):
                roots[:] = [(register, second if register == load and root == index else root) for register, root in roots]
            else:
                gates[load][1] = [("gate", second) if ref == ("gate", index) else ref for ref in gates[load][1]]
        print(f"map: buffer gate {index} shares its loads with {spare[0]}: spans {net_cost(index, assigned) / units:.1f} "
              f"and {net_cost(second, assigned) / units:.1f} um")

    buffers = 0
    longest = sorted(range(len(gates)), key=lambda index: -net_cost(index, assigned) * len(loads[index]))
    for index in longest:
        if gates[index][0] == "BUF" or net_cost(index, assigned) <= span_limit:
            continue
        driver = where(index, assigned)
        options = [item for item in pool["BUF"] if abs(item[2] - driver[0]) + abs(item[3] - driver[1]) <= span_limit]
        if not options:
            print(f"map: note: no free BUF spare near gate {index}, whose net spans {net_cost(index, assigned) / units:.1f} um")
            continue
        spare = min(options, key=lambda item: abs(item[2] - driver[0]) + abs(item[3] - driver[1]))
        pool["BUF"].remove(spare)
        buffer = len(gates)
        gates.append(["BUF", [("gate", index)]])
        assigned[buffer] = spare
        loads[buffer] = loads[index]
        loads[index] = [buffer]
        for load in loads[buffer]:
            if isinstance(load, str):
                roots[:] = [(register, buffer if register == load and root == index else root) for register, root in roots]
            else:
                gates[load][1] = [("gate", buffer) if ref == ("gate", index) else ref for ref in gates[load][1]]
        buffers += 1
        print(f"map: gate {index} drives its {len(loads[buffer])} loads over {net_cost(buffer, assigned) / units:.1f} um "
              f"through {spare[0]}")
    for index in range(len(gates)):
        if net_cost(index, assigned) > 2 * span_limit:
            print(f"map: note: the net of gate {index} still spans {net_cost(index, assigned) / units:.1f} um")

    # pick each source net near the gate that reads it
    def source_net(ref, spare):
        sources = mapper.leaf(ref[1])[ref[2]]
        if not sources:
            fail(f"no net of polarity {ref[2]} for {' '.join(ref[1])}")
        # a net on M1 to M4 is routed again, one with upper wires needs a branch: take it only where no other serves
        def distance(net):
            return min(abs(x - spare[2]) + abs(y - spare[3]) for x, y in net_cells(net))
        return min(sources, key=lambda net: (start.top[net] > TOP_LAYER, max(0.0, distance(net) - reach(net)), distance(net)))

    output_net = {index: f"eco2_{index:02d}_{kind_of(gates[index][0]).lower()}" for index in range(len(gates))}
    connections = []
    for index, (kind, inputs) in enumerate(gates):
        spare = assigned[index]
        master = spare[1]
        if kind_of(master) != kind:
            fail(f"gate {index} of type {kind} on {master}")
        pins = {"INV": ["A"], "BUF": ["A"], "NAND2": ["A", "B"], "NOR2": ["A", "B"], "XOR2": ["A", "B"],
                "AO22": ["A1", "A2", "B1", "B2"]}[kind]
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
        for line in reused:
            report.write(line + "\n")
        for name, node in endpoints:
            report.write(f"endpoint {name} = {node!r}\n")
        for key, sources in sorted(mapper.leaf_sources.items()):
            report.write(f"signal {' '.join(key)}: true {sources[True]}, inverted {sources[False]}\n")
        for index, (kind, inputs) in enumerate(gates):
            spare = assigned[index]
            report.write(f"gate {index:2d} {kind:5s} on {spare[0]} at {um(spare[2]):.3f} {um(spare[3]):.3f}, "
                         f"output net spanning {um(net_cost(index, assigned)):.1f} um\n")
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
