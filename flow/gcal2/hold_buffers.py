#!/usr/bin/env python3
"""Hold buffers by endpoint class"""

import argparse
import os
import re
import statistics
import sys
from collections import Counter

HOLD = re.compile(r"^hold\d+$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)")
TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|([()\[\]{}.,;:=]))")
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
SRAM_PINS = ("wd_in", "addr_in", "ce_in", "we_in")


def progress(text):
    print(f"hold_buffers: {text}", flush=True)


def fail(text):
    print(f"hold_buffers: error: {text}", file=sys.stderr, flush=True)
    sys.exit(1)


# read cell sizes and pin directions
def read_lef(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no LEF file {path}")
        macro = None
        pin = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if macro is None:
                    if words[0] == "MACRO" and len(words) == 2:
                        macro = {"name": words[1], "size": None, "block": False, "pins": {}}
                    continue
                if pin is not None:
                    if words[0] == "DIRECTION":
                        pin["direction"] = words[1].lower()
                    elif words[0] == "USE":
                        pin["use"] = words[1].lower()
                    elif words[0] == "END" and len(words) == 2 and words[1] == pin["name"]:
                        macro["pins"][pin["name"]] = pin
                        pin = None
                    continue
                if words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        fail(f"{path}:{number}: unparsed SIZE line: {line.strip()}")
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS":
                    macro["block"] = words[1] == "BLOCK"
                elif words[0] == "PIN" and len(words) == 2:
                    pin = {"name": words[1], "direction": None, "use": "signal"}
                elif words[0] == "END" and len(words) == 2 and words[1] == macro["name"]:
                    if macro["size"] is None:
                        fail(f"{path}: macro {macro['name']} has no SIZE")
                    known = cells.get(macro["name"])
                    if known and known["size"] != macro["size"]:
                        fail(f"{macro['name']} has two sizes in the LEF files")
                    cells[macro["name"]] = macro
                    macro = None
        if macro is not None:
            fail(f"{path}: macro {macro['name']} has no END")
    if not cells:
        fail("the LEF files define no cell")
    return cells


def tokenize(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)
    words = []
    offsets = []
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            fail(f"netlist line {line}: unparsed text {text[position:position + 40].strip()!r}")
        words.append(match.group(match.lastindex))
        offsets.append(match.start(match.lastindex))
        position = match.end()
    return words, offsets


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.words, self.offsets = tokenize(self.text)
        self.position = 0
        self.vectors = {}
        self.ports = {}
        self.instances = {}
        self.parse()

    def where(self):
        offset = self.offsets[min(self.position, len(self.offsets) - 1)] if self.offsets else 0
        line = self.text.count("\n", 0, offset) + 1
        return f"{self.path} line {line}"

    def peek(self):
        return self.words[self.position] if self.position < len(self.words) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None:
            fail(f"{self.path}: unexpected end of the netlist")
        if expected is not None and word != expected:
            fail(f"{self.where()}: expected {expected!r}, found {word!r}")
        self.position += 1
        return word

    def name(self):
        word = self.take()
        if word.startswith("\\"):
            return word[1:]
        if not re.match(r"^[A-Za-z_]", word):
            fail(f"{self.where()}: expected a name, found {word!r}")
        return word

    def number(self):
        word = self.take()
        if not word.isdigit():
            fail(f"{self.where()}: expected a number, found {word!r}")
        return int(word)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def bits(self, name, span):
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    # expand an expression into its nets, most significant bit first
    def expression(self):
        if self.peek() == "{":
            self.take("{")
            nets = self.expression()
            while self.peek() == ",":
                self.take(",")
                nets += self.expression()
            self.take("}")
            return nets
        if re.match(r"^\d", self.peek() or ""):
            fail(f"{self.where()}: constant {self.peek()} on a pin is not supported")
        escaped = self.peek().startswith("\\")
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                return self.bits(name, (high, low))
            self.take("]")
            return [f"{name}[{high}]"]
        if not escaped and name in self.vectors:
            return self.bits(name, self.vectors[name])
        return [name]

    def parse(self):
        self.take("module")
        self.module = self.name()
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                self.name()
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword is None:
                fail(f"{self.path}: no endmodule")
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration()
            elif keyword in ("assign", "module", "reg", "always", "initial", "parameter", "localparam"):
                fail(f"{self.where()}: {keyword} is not supported in a flat gate netlist")
            else:
                self.instance()
        self.take("endmodule")
        if self.peek() is not None:
            fail(f"{self.where()}: text after endmodule; only one flat module is supported")

    def declaration(self):
        kind = self.take()
        span = self.range()
        while True:
            name = self.name()
            if span is not None:
                self.vectors[name] = span
            if kind != "wire":
                if kind == "inout":
                    fail(f"{self.where()}: inout port {name} is not supported")
                for bit in self.bits(name, span):
                    self.ports[bit] = kind
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self):
        cell = self.name()
        name = self.name()
        if name in self.instances:
            fail(f"{self.where()}: instance {name} appears twice")
        self.take("(")
        connections = []
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            nets = [] if self.peek() == ")" else self.expression()
            self.take(")")
            connections.append((pin, nets))
            if self.peek() == ",":
                self.take(",")
            elif self.peek() != ")":
                fail(f"{self.where()}: expected ',' or ')' in instance {name}")
        self.take(")")
        self.take(";")
        self.instances[name] = (cell, connections)


# name the pin of each bit
def pin_bits(cells, cell, instance, pin, nets):
    pins = cells[cell]["pins"]
    if len(nets) == 1 and pin in pins:
        return [(pin, nets[0])]

    # match a bus to its LEF bits, most significant first
    indices = sorted(int(match.group(1)) for other in pins
                     for match in [re.match(rf"^{re.escape(pin)}\[(\d+)\]$", other)] if match)
    if not indices or indices != list(range(len(indices))) or len(indices) != len(nets):
        fail(f"pin {pin} of {instance} ({cell}) has {len(nets)} nets, which match no pin of the LEF view")
    width = len(nets)
    return [(f"{pin}[{width - 1 - index}]", net) for index, net in enumerate(nets)]


class Graph:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.inputs = {}
        self.outputs = {}
        for bit, kind in netlist.ports.items():
            if kind == "input":
                self.driver[bit] = ("port", bit)
            else:
                self.loads.setdefault(bit, []).append(("port", bit))
        for instance, (cell, connections) in netlist.instances.items():
            if cell not in cells:
                fail(f"cell {cell} of {instance} is in no LEF file, so its area and pins are unknown")
            self.inputs[instance] = []
            self.outputs[instance] = []
            for pin, nets in connections:
                for bit, net in pin_bits(cells, cell, instance, pin, nets):
                    lef_pin = cells[cell]["pins"].get(bit)
                    if lef_pin is None or lef_pin["direction"] is None:
                        fail(f"pin {bit} of {cell} ({instance}) has no direction in the LEF files")
                    if lef_pin["use"] in ("power", "ground"):
                        continue
                    if lef_pin["direction"] == "output":
                        if net in self.driver:
                            fail(f"net {net} has two drivers, {self.driver[net]} and {instance}/{bit}")
                        self.driver[net] = (instance, bit)
                        self.outputs[instance].append((bit, net))
                    elif lef_pin["direction"] == "input":
                        self.loads.setdefault(net, []).append((instance, bit))
                        self.inputs[instance].append((bit, net))
                    else:
                        fail(f"pin {bit} of {cell} ({instance}) is {lef_pin['direction']}, which is not supported")

    def cell(self, instance):
        return self.netlist.instances[instance][0]

    def is_block(self, instance):
        return self.cells[self.cell(instance)]["block"]


# name the unit of a flop
def unit(instance):
    # Generate blocks such as g_pol[0].g_lane[1] are kept up to the first plain scope, with indices folded.
    parts = instance.split("$")[0].split(".")
    if len(parts) == 1:
        return "top"
    kept = []
    for part in parts[:-1]:
        kept.append(re.sub(r"\[\d+\]", "[*]", part))
        if not re.match(r"^g_\w+\[\d+\]$", part):
            break
    return ".".join(kept)


# name the class of an endpoint pin
def endpoint_class(graph, instance, pin):
    if instance == "port":
        return "output port"
    cell = graph.cell(instance)
    base = pin.split("[")[0]

    # split macro pins by kind
    if graph.is_block(instance):
        if base in SRAM_PINS:
            return f"SRAM {cell} {base}"
        return f"other: {cell} {base}"

    # leave combinational logic to the cone walk
    if not SEQUENTIAL.match(cell):
        return None

    # split sequential pins
    if cell.startswith("ICG"):
        if pin == "ENA":
            return "clock-gate enable"
        if pin == "SE":
            return "scan enable"
        return f"other: {cell.split('_')[0]} {pin}"
    if pin == "D":
        return f"flop D {unit(instance)}"
    if pin == "SI":
        return "scan in"
    if pin == "SE":
        return "scan enable"
    if pin in ("SETN", "RESETN"):
        return "flop set or reset"
    return f"other: {cell.split('_')[0]} {pin}"


def class_order(name):
    groups = ["SRAM ", "flop D ", "flop set", "scan in", "scan enable", "clock-gate", "output port", "other"]
    for rank, prefix in enumerate(groups):
        if name.startswith(prefix):
            return rank, name
    return len(groups), name


def majority(counts):
    # A tie goes to the class listed first, so a functional endpoint wins over a scan input.
    return min(counts, key=lambda name: (-counts[name], class_order(name)))


# endpoints of combinational cones
class Cones:
    def __init__(self, graph):
        self.graph = graph
        self.memo = {}

    def endpoints(self, net):
        if net in self.memo:
            return self.memo[net]
        reached = {}
        seen = {net}
        stack = [net]
        while stack:
            current = stack.pop()
            for instance, pin in self.graph.loads.get(current, []):
                name = endpoint_class(self.graph, instance, pin)
                if name is not None:
                    reached[(instance, pin)] = name
                    continue
                for _, output in self.graph.outputs[instance]:
                    if output not in seen:
                        seen.add(output)
                        stack.append(output)
        self.memo[net] = reached
        return reached


# read the sign-off power table
def read_power(path):
    if not os.path.isfile(path):
        fail(f"no power table {path}")
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != POWER_COLUMNS:
            fail(f"{path}: header is {header}, expected {POWER_COLUMNS}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(POWER_COLUMNS):
                fail(f"{path}:{number}: unparsed row: {line.strip()[:80]}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: unparsed number in row: {line.strip()[:80]}")
            if fields[0] in rows:
                fail(f"{path}:{number}: instance {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        fail(f"{path}: the power table has no row")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--lef", nargs="+", action="extend", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rst", required=True)
    parser.add_argument("--run", required=True, help="sign-off run that made the power table")
    parser.add_argument("--label", help="layout name for the page title")
    args = parser.parse_args()
    label = args.label or os.path.basename(os.path.dirname(os.path.abspath(args.netlist)))

    # read the inputs
    progress(f"reading LEF files ({len(args.lef)})")
    cells = read_lef(args.lef)
    progress(f"reading netlist {args.netlist}")
    if not os.path.isfile(args.netlist):
        fail(f"no netlist {args.netlist}")
    netlist = Netlist(args.netlist)
    progress(f"{len(netlist.instances)} instances, {len(netlist.ports)} port bits")
    graph = Graph(netlist, cells)
    progress(f"reading power table {args.power}")
    power = read_power(args.power)

    # check the power table against the netlist
    missing = [instance for instance in netlist.instances if instance not in power]
    if missing:
        held = [instance for instance in missing if HOLD.match(instance)]
        fail(f"{len(missing)} instances of the netlist have no row in the power table "
             f"({len(held)} of them hold buffers), such as {(held or missing)[0]}")
    for instance, (cell, _) in netlist.instances.items():
        if power[instance][0] != cell:
            fail(f"{instance} is {cell} in the netlist but {power[instance][0]} in the power table")

    # find the hold buffers
    holds = sorted(instance for instance in netlist.instances if HOLD.match(instance))
    if not holds:
        fail(f"no instance of {args.netlist} is named like a hold buffer ({HOLD.pattern})")
    for instance in holds:
        if len(graph.inputs[instance]) != 1 or len(graph.outputs[instance]) != 1:
            fail(f"hold buffer {instance} ({graph.cell(instance)}) is not a one-input one-output cell")
    hold_set = set(holds)
    progress(f"{len(holds)} hold buffers: " + ", ".join(
        f"{count} {cell}" for cell, count in sorted(Counter(graph.cell(i) for i in holds).items())))

    # link each hold buffer to the hold buffers and sinks that it drives
    children = {}
    sinks = {}
    parent = {}
    for instance in holds:
        net = graph.outputs[instance][0][1]
        children[instance] = []
        sinks[instance] = []
        for load, pin in graph.loads.get(net, []):
            if load in hold_set:
                children[instance].append(load)
                parent[load] = instance
            else:
                sinks[instance].append((load, pin))
    heads = [instance for instance in holds if instance not in parent]
    progress(f"{len(heads)} chains, {len(holds) - len(heads)} buffers behind another hold buffer")

    # class each sink, through logic to its endpoints
    progress("tracing sinks to endpoints")
    cones = Cones(graph)
    sink_class = {}
    sink_endpoints = {}
    through_logic = set()
    other_pins = Counter()
    for instance in holds:
        for load, pin in sinks[instance]:
            name = endpoint_class(graph, load, pin)
            endpoints = {(load, pin)}
            if name is None:
                reached = {}
                for _, output in graph.outputs[load]:
                    reached.update(cones.endpoints(output))
                name = majority(Counter(reached.values())) if reached else "other: no endpoint"
                endpoints = {endpoint for endpoint, kind in reached.items() if kind == name}
                through_logic.add((load, pin))
            sink_class[(load, pin)] = name
            sink_endpoints[(load, pin)] = endpoints
            if name.startswith("other"):
                other_pins[name] += 1
    if other_pins:
        progress("sinks classed other: " + ", ".join(f"{count} {name}" for name, count in other_pins.most_common()))

    # walk each chain from its head
    below = {}
    depth = {}
    sink_depths = {}
    sizes = []
    for head in heads:
        order = [head]
        depth[head] = 1
        for instance in order:
            for child in children[instance]:
                depth[child] = depth[instance] + 1
                order.append(child)
        sizes.append(len(order))
        for instance in reversed(order):
            reached = list(sinks[instance])
            for child in children[instance]:
                reached += below[child]
            below[instance] = reached
            for sink in sinks[instance]:
                sink_depths[sink] = depth[instance]
    if len(depth) != len(holds):
        fail(f"{len(holds) - len(depth)} hold buffers are on a loop of hold buffers")

    # class each buffer by majority
    buffer_class = {}
    mixed = set()
    blends = Counter()
    for instance in holds:
        counts = Counter(sink_class[sink] for sink in below[instance])
        if not counts:
            buffer_class[instance] = "other: no sink"
            continue
        buffer_class[instance] = majority(counts)
        if len(counts) > 1:
            mixed.add(instance)
            blends[" + ".join(sorted(counts, key=class_order))] += 1
    progress(f"{len(mixed)} buffers reach more than one class, most often " + "; ".join(
        f"{count} {blend}" for blend, count in blends.most_common(4)) if mixed else "no buffer reaches two classes")

    # add up area and power by class
    def empty():
        return {"buffers": 0, "mixed": 0, "logic": 0, "area": 0.0, "power": [0.0] * 4, "sinks": set(),
                "endpoints": set(), "depths": []}

    def area(instance):
        width, height = cells[graph.cell(instance)]["size"]
        return width * height

    classes = {name: empty() for name in ("scan enable", "clock-gate enable", "output port")}
    for instance in holds:
        entry = classes.setdefault(buffer_class[instance], empty())
        entry["buffers"] += 1
        entry["mixed"] += instance in mixed
        entry["area"] += area(instance)
        entry["power"] = [total + value for total, value in zip(entry["power"], power[instance][1])]
    for sink, name in sink_class.items():
        if name in classes:
            classes[name]["sinks"].add(sink)
            classes[name]["endpoints"] |= sink_endpoints[sink]
            classes[name]["depths"].append(sink_depths[sink])
            classes[name]["logic"] += sink in through_logic

    # add up the whole macro
    cell_area = sum(area(instance) for instance in netlist.instances)
    block_area = sum(area(instance) for instance in netlist.instances if graph.is_block(instance))
    table_power = sum(values[3] for _, values in power.values())
    block_power = sum(power[instance][1][3] for instance in netlist.instances if graph.is_block(instance))
    hold_area = sum(entry["area"] for entry in classes.values())
    hold_power = [sum(entry["power"][i] for entry in classes.values()) for i in range(4)]
    standard_area = cell_area - block_area
    standard_power = table_power - block_power

    # write the class table
    names = sorted(classes, key=class_order)
    rows = []
    for name in names:
        entry = classes[name]
        depths = entry["depths"]
        endpoints = len(entry["endpoints"])
        rows.append([
            name, entry["buffers"], entry["mixed"], len(entry["sinks"]), entry["logic"], endpoints,
            f"{entry['buffers'] / endpoints:.2f}" if endpoints else "-",
            f"{statistics.mean(depths):.2f}" if depths else "-",
            f"{statistics.median(depths):g}" if depths else "-",
            max(depths) if depths else "-",
            f"{entry['area']:.3f}",
            *(f"{value * 1e3:.5f}" for value in (entry["power"][3], *entry["power"][:3])),
        ])
    total_depths = [depth for entry in classes.values() for depth in entry["depths"]]
    all_endpoints = set().union(*(entry["endpoints"] for entry in classes.values()))
    total = ["all hold buffers", len(holds), len(mixed), len(sink_class),
             sum(entry["logic"] for entry in classes.values()), len(all_endpoints),
             f"{len(holds) / len(all_endpoints):.2f}" if all_endpoints else "-",
             f"{statistics.mean(total_depths):.2f}", f"{statistics.median(total_depths):g}", max(total_depths),
             f"{hold_area:.3f}", *(f"{value * 1e3:.5f}" for value in (hold_power[3], *hold_power[:3]))]
    header = ["class", "buffers", "mixed", "sinks", "sinks_through_logic", "endpoints", "buffers_per_endpoint",
              "depth_mean", "depth_median", "depth_max", "area_um2", "total_mw", "internal_mw", "switching_mw",
              "leakage_mw"]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\t".join(header) + "\n")
        for row in rows + [total]:
            out.write("\t".join(str(field) for field in row) + "\n")
    progress(f"wrote {args.out}")

    # describe the visibility buffer SRAM inputs and the chain lengths
    notes = []
    visibility = [instance for instance in netlist.instances
                  if graph.is_block(instance) and graph.cell(instance) == "fakeram_256x128"]
    if visibility:
        pins = [(instance, bit) for instance in visibility for bit, _ in graph.inputs[instance]
                if bit.split("[")[0] in SRAM_PINS]
        served = set()
        buffers = 0
        depths = []
        for name, entry in classes.items():
            if name.startswith("SRAM fakeram_256x128 "):
                served |= entry["endpoints"]
                buffers += entry["buffers"]
                depths += entry["depths"]
        text = (f"The {len(visibility)} fakeram_256x128 SRAMs have {len(pins)} data, address, ce and we input pins; "
                f"{len(served)} of them are reached by {buffers} hold buffers")
        if served:
            text += (f", {buffers / len(served):.2f} buffers for each reached pin and {buffers / len(pins):.3f} for "
                     f"each pin of all, with {statistics.mean(depths):.2f} hold buffers in line to a sink on average")
        notes.append(text + ".")
    spread = Counter(total_depths)
    notes.append(
        f"{len(heads)} chains of {statistics.mean(sizes):.2f} hold buffers on average (median "
        f"{statistics.median(sizes):g}, largest {max(sizes)}); from a chain's head to a sink there are "
        f"{statistics.mean(total_depths):.2f} hold buffers on average (median {statistics.median(total_depths):g}): "
        + ", ".join(f"{spread[length]} sinks at {length}" for length in sorted(spread)) + ".")

    # write the page
    title = f"Hold buffers of {label}, sign-off run {args.run}"
    page = [
        f".. Generated by flow/gcal2/hold_buffers.py from the routed netlist and the power table of run {args.run}.",
        "",
        title,
        "=" * len(title),
        "",
        f"{len(holds)} hold buffers of the routed netlist ({netlist.module}) take {hold_area:.1f} um2 and "
        f"{hold_power[3] * 1e3:.3f} mW in the power table of run {args.run} (TT corner, the workload's activity). "
        f"That is {100 * hold_area / standard_area:.2f} % of the standard-cell area ({standard_area:.1f} um2 "
        f"without fillers, tap cells and SRAMs) and {100 * hold_power[3] / standard_power:.2f} % of the "
        f"standard-cell power ({standard_power * 1e3:.3f} mW); with the SRAMs counted, "
        f"{100 * hold_area / cell_area:.2f} % of {cell_area:.1f} um2 and {100 * hold_power[3] / table_power:.2f} % "
        f"of {table_power * 1e3:.3f} mW. Areas are the cells' LEF sizes.",
        "",
        "A chain is a tree of hold buffers that drive one another, and a sink is any other pin that a chain drives. "
        "A sink on combinational logic takes the class that most endpoints of its fanout cone have, and its "
        "endpoints of that class count as the class's endpoints. A buffer takes the class of most of the sinks "
        "below it in its chain, a tie going to the class listed first; mixed counts the buffers whose sinks have "
        "more than one class. Depth is the number of hold buffers from a chain's head down to a sink.",
        "",
    ]
    for note in notes:
        page += [note, ""]
    page += [f".. list-table:: Hold buffers by endpoint class, {args.run}", "   :header-rows: 1", ""]
    for row in [header] + rows + [total]:
        page.append(f"   * - {row[0]}")
        page += [f"     - {field}" for field in row[1:]]
    with open(args.rst, "w") as out:
        out.write("\n".join(page) + "\n")
    progress(f"wrote {args.rst}")

    # summarize
    for note in notes:
        progress(note)
    progress(f"{len(holds)} hold buffers, {hold_area:.3f} um2 ({100 * hold_area / standard_area:.2f} % of the "
             f"standard-cell area), {hold_power[3] * 1e3:.4f} mW ({100 * hold_power[3] / standard_power:.2f} % of "
             f"the standard-cell power, {100 * hold_power[3] / table_power:.2f} % of all), run {args.run}")
    width = max(len(name) for name in names)
    for name, row in zip(names, rows):
        progress(f"{name:<{width}}  {row[1]:>5} buffers  {row[10]:>9} um2  {row[11]:>8} mW "
                 f"(internal {row[12]}, switching {row[13]}, leakage {row[14]})")


if __name__ == "__main__":
    main()
