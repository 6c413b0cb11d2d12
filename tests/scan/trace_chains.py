#!/usr/bin/env python3
"""Scan chain tracing in a netlist."""

import argparse
import re
import sys

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(";") + 1:]
    cells = {}
    drivers = {}
    for statement in body.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "assign", "module"):
            continue
        master, name, pins = match.group(1), match.group(2).strip(), dict(
            (pin, net.strip()) for pin, net in PIN.findall(match.group(3)))
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                drivers[net] = (name, pin)
    return cells, drivers


# Follow a clock pin back through buffers, inverters and clock gates to its port.
def clock_port(cells, drivers, net):
    for _ in range(64):
        if net not in drivers:
            return net
        master, pins = cells[drivers[net][0]]
        if BUFFER.match(master) or INVERTER.match(master):
            net = pins.get("A", "")
        elif CLOCK_GATE.match(master):
            net = pins.get("CLK", "")
        else:
            return f"logic ({master})"
    return "loop"


# Walk back from scan_out through flops, buffers and inverters to scan_in.
def trace(cells, drivers, index):
    net = f"scan_out[{index}]"
    start = f"scan_in[{index}]"
    flops = []
    inverters = 0
    while net != start:
        if net not in drivers:
            return flops, inverters, f"net {net} has no driver and is not {start}"
        name, pin = drivers[net]
        master, pins = cells[name]
        if SCAN_FLOP.match(master) and pin == "QN":
            flops.append(name)
            net = pins.get("SI", "")
        elif BUFFER.match(master):
            net = pins.get("A", "")
        elif INVERTER.match(master):
            inverters += 1
            net = pins.get("A", "")
        else:
            return flops, inverters, f"net {net} is driven by {name} ({master} pin {pin}), not by a scan flop or buffer"
        if len(flops) > len(cells):
            return flops, inverters, "loop"
    flops.reverse()
    return flops, inverters, ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, required=True, help="number of scan ports")
    parser.add_argument("--out", required=True, help="chain table for the bench: index, length, inversion")
    args = parser.parse_args()

    cells, drivers = read_netlist(args.netlist)
    scan_flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)}
    plain_flops = sorted(name for name, (master, _) in cells.items() if re.match(r"^DFF\w*_ASAP7", master))
    print(f"trace: {len(cells)} cells, {len(scan_flops)} scan flops, {len(plain_flops)} plain flops")
    for name in plain_flops:
        print(f"trace: plain flop off the chains {name}")

    # trace every chain
    faults = []
    seen = {}
    table = []
    for index in range(args.chains):
        flops, inverters, fault = trace(cells, drivers, index)
        if fault:
            faults.append(f"chain {index}: {fault} after {len(flops)} flops from scan_out")
            continue
        domains = sorted({clock_port(cells, drivers, cells[name][1].get("CLK", "")) for name in flops})
        inversion = (len(flops) + inverters) % 2
        print(f"trace: chain {index} length {len(flops)} inverters {inverters} inversion {inversion} clock {' '.join(domains)}")
        if len(domains) != 1:
            faults.append(f"chain {index}: flops on more than one clock ({' '.join(domains)})")
        for name in flops:
            if name in seen:
                faults.append(f"chain {index}: {name} is also on chain {seen[name]}")
            seen[name] = index
        table.append((index, len(flops), inversion))

    # every scan flop must be on a chain
    missing = sorted(scan_flops - set(seen))
    if missing:
        faults.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    print(f"trace: {len(seen)} of {len(scan_flops)} scan flops on {len(table)} chains")

    with open(args.out, "w") as out:
        for row in table:
            out.write("%d %d %d\n" % row)

    for fault in faults:
        print(f"trace: FAULT {fault}")
    if faults:
        print("FAIL")
        sys.exit(1)


if __name__ == "__main__":
    main()
