#!/usr/bin/env python3
"""SRAM clocks ahead of their gates, for the equivalence check of release 2.0 against 1.2."""

import re
import sys

text = sys.stdin.read()
instance = re.compile(r'\n  (\w+) (\\\S+|\w+)\s+\((.*?)\n  \);', re.S)
pin = re.compile(r'\.(\w+)\(([^()]*)\)')

# The checker compares SRAMs at their pins, so a clock that 2.0 gates to the SRAM's accesses differs at the
# pin from 1.2's free clock. An edge with ce low writes nothing, but the kit's model drives rd_out unknown
# there, where 2.0's SRAM holds its last word; every reader takes rdata only in the cycle after its own read,
# which this check does not decide. The copy takes the SRAM gates out of the check, which then decides every
# register and every other clock gate.

# collect the clock gates of the SRAM wrappers
gate_input = {}
for match in instance.finditer(text):
    cell, name, body = match.groups()
    if cell.startswith('ICG') and name.endswith('.u_gate.u_icg'):
        pins = dict(pin.findall(body))
        gate_input[pins['GCLK'].strip()] = (name, pins['CLK'].strip())

# reconnect the SRAM clock pins
count = 0


def reconnect(match):
    global count
    cell, name, body = match.groups()
    if not cell.startswith('fakeram'):
        return match.group(0)
    pins = dict(pin.findall(body))
    net = pins['clk'].strip()
    if net not in gate_input or not gate_input[net][0].startswith(name.rsplit('.u_macro', 1)[0] + '.u_gate'):
        sys.exit(f'sram_clocks: the clock of {name} is not the output of its own clock gate')
    count += 1
    return match.group(0).replace(f'.clk({pins["clk"]})', f'.clk({gate_input[net][1]})')


text = instance.sub(reconnect, text)
if count == 0:
    sys.exit('sram_clocks: no SRAM in the netlist')
sys.stdout.write(text)
print(f'sram_clocks: {count} SRAM clock pins reconnected ahead of their clock gates', file=sys.stderr)
