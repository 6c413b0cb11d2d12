#!/usr/bin/env python3
"""Count the nets that an ECO changed, from the start and the final DEF.

A net is new or removed when its name is in one DEF only. A net in both is changed when its connections
or its wires differ; the report splits those that the ECO touched (connections changed) from those whose
connections stayed and whose wires the router redrew. Special nets (the supplies) are counted apart, since
fill and the grid's connections to new cells change them.

Exit status: 0 with the counts printed, 1 when a DEF cannot be read or holds no NETS section.
"""

import argparse
import sys


def read_nets(path):
    """Return {('signal' or 'special', name): (connections, wires)} of a DEF."""
    nets = {}
    section = None
    seen = set()
    name = None
    text = []

    def close():
        joined = ' '.join(text)
        cut = joined.find('+ ROUTED')
        if cut < 0:
            cut = joined.find('+ FIXED')
        connections, wires = (joined, '') if cut < 0 else (joined[:cut], joined[cut:])
        nets[(section, name)] = (connections, wires)

    with open(path) as handle:
        for line in handle:
            if line.startswith('NETS '):
                section = 'signal'
                seen.add(section)
                continue
            if line.startswith('SPECIALNETS '):
                section = 'special'
                seen.add(section)
                continue
            if line.startswith('END NETS') or line.startswith('END SPECIALNETS'):
                section = None
                continue
            if section is None:
                continue
            stripped = line.strip()
            if stripped.startswith('- ') and name is None:
                name = stripped.split()[1]
                text = [stripped]
            elif name is not None:
                text.append(stripped)
            else:
                raise ValueError(f'{path}: unparsed line in {section} nets: {stripped[:80]}')
            if name is not None and stripped.endswith(';'):
                close()
                name = None
    if 'signal' not in seen:
        raise ValueError(f'{path}: no NETS section')
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('start', help='DEF of the start database')
    parser.add_argument('final', help='DEF of the final database')
    parser.add_argument('--list', help='write the names of the redrawn but untouched nets to this file')
    args = parser.parse_args()
    try:
        start = read_nets(args.start)
        final = read_nets(args.final)
    except (OSError, ValueError) as error:
        print(f'net_changes: FAIL {error}')
        return 1

    for kind in ('signal', 'special'):
        new = [key for key in final if key[0] == kind and key not in start]
        removed = [key for key in start if key[0] == kind and key not in final]
        touched = []
        redrawn = []
        for key in final:
            if key[0] != kind or key not in start or start[key] == final[key]:
                continue
            (touched if start[key][0] != final[key][0] else redrawn).append(key[1])
        kept = sum(1 for key in final if key[0] == kind and key in start and start[key] == final[key])
        print(f'net_changes: {kind} nets: {len(new)} new, {len(removed)} removed, {len(touched)} with changed '
              f'connections, {len(redrawn)} redrawn with the same connections, {kept} unchanged')
        if kind == 'signal' and args.list:
            with open(args.list, 'w') as handle:
                handle.write(''.join(f'{name}\n' for name in sorted(redrawn)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
