#!/usr/bin/env python3
"""Unit wrappers for the equivalence of release 2.0 against release 1.2"""

import argparse
import re
import sys


def header(path, module):
    text = re.sub(r'//[^\n]*', '', open(path).read())
    match = re.search(r'\bmodule\s+' + module + r'\b(.*?\))\s*;', text, re.S)
    if not match:
        sys.exit(f'eq12_wrap: no module {module} in {path}')
    return match.group(1)


def split_ports(head):
    # Take the port list as the last parenthesized group of the header.
    depth = 0
    start = None
    for index in range(len(head) - 1, -1, -1):
        if head[index] == ')':
            depth += 1
        elif head[index] == '(':
            depth -= 1
            if depth == 0:
                start = index
                break
    return head[:start], head[start + 1:-1]


def port_names(ports):
    names = []
    depth = 0
    piece = ''
    for char in ports + ',':
        if char in '[({':
            depth += 1
        elif char in '])}':
            depth -= 1
        if char == ',' and depth == 0:
            words = re.findall(r'[A-Za-z_]\w*', re.sub(r'\[[^\]]*\]', ' ', piece))
            if words:
                names.append(words[-1])
            piece = ''
        else:
            piece += char
    return names


parser = argparse.ArgumentParser()
parser.add_argument('--module', required=True)
parser.add_argument('--golden', required=True, help='1.2 source of the module')
parser.add_argument('--candidate', required=True, help='2.0 source of the module')
parser.add_argument('--gated', action='store_true', help='the unit clock comes from a clock gate at the top')
parser.add_argument('--out', required=True, help='folder for golden.sv and candidate.sv')
parser.add_argument('--clock-from-gate', action='store_true',
                    help='with --shell: clock the 1.2 body from a gate on free_clk and gate_enable, not from clk')
parser.add_argument('--shell', action='store_true',
                    help='write MODULE.sv alone: the 1.2 unit with the ports that 2.0 adds')
args = parser.parse_args()

# read both headers
params, golden_ports = split_ports(header(args.golden, args.module))
_, candidate_ports = split_ports(header(args.candidate, args.module))
golden_names = port_names(golden_ports)
candidate_names = port_names(candidate_ports)
extra = [name for name in candidate_names if name not in golden_names]
allowed = {'test_mode', 'free_clk', 'gate_enable'} if args.gated else {'test_mode'}
if set(extra) - allowed:
    sys.exit(f'eq12_wrap: 2.0 {args.module} has new ports {sorted(set(extra) - allowed)}')
if set(golden_names) - set(candidate_names):
    sys.exit(f'eq12_wrap: 2.0 {args.module} lacks ports {sorted(set(golden_names) - set(candidate_names))}')

# build the wrapper ports
wrapper_ports = golden_ports
if args.gated:
    clk_line = re.compile(r'input\s+logic\s+clk\s*,')
    if not clk_line.search(wrapper_ports):
        sys.exit(f'eq12_wrap: no clk port in 1.2 {args.module}')
    wrapper_ports = clk_line.sub('input logic free_clk,\n  input logic gate_enable,', wrapper_ports, count=1)
param_names = re.findall(r'parameter\s+(?:\w+\s+)?(\w+)\s*=', params)
param_map = ', '.join(f'.{name}({name})' for name in param_names)
instance_params = f' #({param_map})' if param_names else ''


def wrapper(names, test_mode_tied):
    lines = [f'// {args.module} for the release check', '',
             f'module {args.module}_check{params}({wrapper_ports});', '']
    if args.gated:
        # The unit clock is gated at the top of both releases, so it is gated here too.
        lines += ['  logic clk;', '',
                  '  gcal_clkgate u_unit_gate (',
                  '    .clk       (free_clk),',
                  '    .enable    (gate_enable),',
                  "    .test_mode (1'b0),",
                  '    .gated_clk (clk)',
                  '  );', '']
    connections = []
    for name in names:
        if name == 'test_mode' and test_mode_tied:
            connections.append(f"    .{name}(1'b0)")
        else:
            connections.append(f'    .{name}({name})')
    lines += [f'  {args.module}{instance_params} u_unit (', ',\n'.join(connections), '  );', '', 'endmodule', '']
    return '\n'.join(lines)


# write the 1.2 unit with the 2.0 ports, for the check of the top
# The ports that 2.0 adds are declared and left unread, so this checks the wiring of the top alone.
if args.shell:
    text = open(args.golden).read()
    match = re.search(r'\bmodule\s+' + args.module + r'\b', text)
    params_end = match.end() + len(params)
    opening = text.index('(', params_end)
    added = ''.join(f'\n  input logic {name},' for name in extra)
    body = text[opening + 1:]
    if args.clock_from_gate:
        # Leave clk unread and take the clock from the new ports, so that their wiring is checked.
        ports_end = body.index(');') + 2
        gate = ('\n\n  logic unit_clk;\n\n  gcal_clkgate u_unit_gate (\n    .clk       (free_clk),\n'
                '    .enable    (gate_enable),\n    .test_mode (test_mode),\n    .gated_clk (unit_clk)\n  );')
        body = body[:ports_end] + gate + re.sub(r'(?<![.\w])clk\b', 'unit_clk', body[ports_end:])
    open(f'{args.out}/{args.module}.sv', 'w').write(text[:opening + 1] + added + body)
    use = 'clocking it' if args.clock_from_gate and extra else 'left unread'
    print(f'eq12_wrap: 1.2 {args.module} with the 2.0 ports {", ".join(extra) or "none"} {use}')
    sys.exit(0)

# write both wrappers
open(f'{args.out}/golden.sv', 'w').write(wrapper(golden_names, False))
open(f'{args.out}/candidate.sv', 'w').write(wrapper(candidate_names, 'test_mode' not in golden_names))
print(f'eq12_wrap: {args.module}, {len(golden_names)} ports, 2.0 adds {", ".join(extra) or "none"}')
