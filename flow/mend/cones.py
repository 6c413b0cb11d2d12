#!/usr/bin/env python3
"""ECO cone extraction"""

import argparse
import os
import re
import sys


def progress(text):
    print(f"cones: {text}", flush=True)


# read pin directions from the LEF views
def read_lef_pins(paths):
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return pins


# split a gate-level netlist into ports, widths and instances
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, flags=re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    instances = []
    pattern = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", flags=re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire"):
            continue
        name = name[1:] if name.startswith("\\") else name
        connections = {}
        for pin, net in re.findall(r"\.([A-Za-z0-9_]+)\s*\(((?:[^()]|\{[^}]*\})*)\)", body):
            connections[pin] = net.strip()
        instances.append((master, name, connections))
    return ports, instances


def net_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [bit.strip() for bit in expression[1:-1].split(",")]
    return [expression]


def clean(net):
    net = net.strip()
    return net[1:] if net.startswith("\\") else net


# expand bus pins of macros to single bits, most significant first as Verilog writes them
def bit_pins(pin, expression):
    bits = net_bits(expression)
    if len(bits) == 1 and not expression.strip().startswith("{"):
        return [(pin, clean(bits[0]))]
    width = len(bits)
    return [(f"{pin}[{width - 1 - index}]", clean(bit)) for index, bit in enumerate(bits)]


def direction_of(pins, master, pin):
    return pins[master].get(pin, pins[master].get(pin.split("[")[0]))


def db(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def is_sequential(master):
    return re.match(r"^(DFF|SDF|DHL|DLL|ICG)", master) is not None


def register_name(name):
    return name.split("$")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--spares", default="spare_",
                        help="name prefix of the start's spare cells, which the patched netlist does not have")
    args = parser.parse_args()

    # read the changed endpoints from the ECO settings
    settings = open(args.settings).read()
    match = re.search(r"^set mend\(endpoints\)\s+\{([^}]*)\}", settings, flags=re.M)
    if not match:
        sys.exit("cones: mend(endpoints) is missing from the settings")
    endpoints = match.group(1).split()
    match = re.search(r"^set mend\(prefix\)\s+(\S+)", settings, flags=re.M)
    if not match:
        sys.exit("cones: mend(prefix) is missing from the settings")
    prefix = match.group(1)

    # read both netlists
    pins = read_lef_pins(args.lef)
    ports, instances = read_netlist(args.netlist)
    _, start_instances = read_netlist(args.start)
    progress(f"{len(instances)} cells in the patched netlist, {len(start_instances)} in the start netlist")
    start_registers = {register_name(name): name for master, name, _ in start_instances if is_sequential(master)}
    start_names = {name for _, name, _ in start_instances}

    # index drivers and loads
    driver = {}
    loads = {}
    by_name = {}
    for master, name, connections in instances:
        if master not in pins:
            sys.exit(f"cones: no LEF view of {master} ({name})")
        by_name[name] = (master, connections)
        for pin, expression in connections.items():
            for bit_pin, net in bit_pins(pin, expression):
                direction = direction_of(pins, master, bit_pin)
                if direction is None:
                    sys.exit(f"cones: {master} has no pin {bit_pin}")
                if direction == "output":
                    if net in driver:
                        sys.exit(f"cones: net {net} has two drivers")
                    driver[net] = (name, bit_pin)
                else:
                    loads.setdefault(net, []).append((name, bit_pin))

    # sort the registers into kept and new
    registers = {register_name(name): name for master, name, _ in instances if is_sequential(master)}
    new_registers = sorted(full for short, full in registers.items() if short not in start_registers)
    lost = sorted(name for name in set(start_registers) - set(registers) if not name.startswith(args.spares))
    if lost:
        sys.exit(f"cones: {len(lost)} registers of the start netlist are missing, such as {lost[0]}")
    for name in new_registers:
        if name in start_names:
            sys.exit(f"cones: new register {name} has the name of a start cell")
    progress(f"{len(new_registers)} new registers")

    # find the roots: D of every new and changed register, and each changed output port
    roots = []
    changed = []
    for endpoint in endpoints:
        if endpoint in ports:
            if ports[endpoint] != "output":
                sys.exit(f"cones: endpoint {endpoint} is not an output port")
            roots.append(endpoint)
            changed.append(("port", endpoint, endpoint))
            continue
        if endpoint not in registers or endpoint not in start_registers:
            sys.exit(f"cones: endpoint {endpoint} is not a register of both netlists")
        full = registers[endpoint]
        net = clean(by_name[full][1]["D"])
        roots.append(net)
        changed.append(("register", full, net))
    for name in new_registers:
        roots.append(clean(by_name[name][1]["D"]))

    # walk each cone back to registers, ports and macros
    imported = set(new_registers)
    boundary = {}
    stack = list(roots)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in driver:
            if ports.get(net) == "input":
                boundary[net] = ("port", net)
                continue
            sys.exit(f"cones: net {net} has no driver")
        name, pin = driver[net]
        master, connections = by_name[name]
        if name in imported and not is_sequential(master):
            continue
        if is_sequential(master) or master not in pins or re.match(r"^fakeram", master):
            if name not in imported:
                boundary[net] = ("cell", name, pin)
            continue
        imported.add(name)
        for input_pin, expression in connections.items():
            for bit_pin, input_net in bit_pins(input_pin, expression):
                if direction_of(pins, master, bit_pin) != "output":
                    stack.append(input_net)

    # every load of a new register must lie in the imported cones
    for name in new_registers:
        net = clean(by_name[name][1]["QN"])
        outside = [load for load, _ in loads.get(net, []) if load not in imported]
        if outside:
            sys.exit(f"cones: new register {name} feeds {outside[0]} outside the cones; list its endpoint")

    # find a clock sibling for each new register: a start register on the same clock net, nearest by name
    siblings = {}
    for name in new_registers:
        clock = clean(by_name[name][1]["CLK"])
        best = None
        best_length = -1
        for other_master, other, connections in instances:
            if not is_sequential(other_master) or other in imported or register_name(other) not in start_registers:
                continue
            if clean(connections.get("CLK", "")) != clock:
                continue
            length = len(os.path.commonprefix([name, other]))
            if length > best_length:
                best, best_length = other, length
        if best is None:
            sys.exit(f"cones: no start register shares the clock {clock} of {name}")
        siblings[name] = (start_registers[register_name(best)], clock)

    # name the imported nets
    def reference(net):
        if net in boundary:
            entry = boundary[net]
            if entry[0] == "port":
                return f"port {entry[1]}"
            return f"cell {{{db(start_registers.get(register_name(entry[1]), entry[1]))}}} {entry[2]}"
        return f"new {{{db(prefix + net)}}}"

    # write the change list
    combinational = sorted(name for name in imported if name not in new_registers)
    with open(args.out, "w") as out:
        out.write("# ECO change list, generated by flow/mend/cones.py from the patched netlist\n")
        out.write(f"set mend_registers {{{' '.join('{' + db(name) + '}' for name in new_registers)}}}\n")
        out.write("set mend_cells {\n")
        for name in new_registers:
            out.write(f"  {{{{{db(name)}}} {by_name[name][0]}}}\n")
        for name in combinational:
            out.write(f"  {{{{{db(prefix + name)}}} {by_name[name][0]}}}\n")
        out.write("}\n")
        out.write("set mend_pins {\n")
        for name in new_registers + combinational:
            master, connections = by_name[name]
            cell = name if name in new_registers else f"{prefix}{name}"
            for pin, expression in sorted(connections.items()):
                if name in new_registers and pin == "CLK":
                    continue
                for bit_pin, net in bit_pins(pin, expression):
                    out.write(f"  {{{{{db(cell)}}} {bit_pin} {reference(net)}}}\n")
        out.write("}\n")
        out.write("set mend_endpoints {\n")
        for kind, name, net in changed:
            target = start_registers[register_name(name)] if kind == "register" else name
            name_out = db(target) if kind == "register" else target
            out.write(f"  {{{kind} {{{name_out}}} {{{db(prefix + net)}}}}}\n")
        out.write("}\n")
        out.write("set mend_clocks {\n")
        for name in new_registers:
            sibling, clock = siblings[name]
            out.write(f"  {{{{{db(name)}}} {{{db(sibling)}}} {clock}}}\n")
        out.write("}\n")
    progress(f"{len(combinational)} gates and {len(new_registers)} registers in the cones of "
             f"{len(changed)} changed endpoints, {len(boundary)} boundary nets")
    progress(f"written {args.out}")


if __name__ == "__main__":
    main()
