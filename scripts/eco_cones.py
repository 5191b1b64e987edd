#!/usr/bin/env python3
# Counts the cells that the layout ECO must copy: the fan-in cones of the new registers, of the registers
# whose next state changes, and of the enables of the clock gates in front of them, in the flattened netlist
# of the patched RTL's synthesis. Cones stop at registers, clock gates, latches, macros and ports.
# usage: eco_cones.py RELEASED.json PATCHED.json --top NAME --changed REGEX
import argparse
import json
import re
import sys
from collections import Counter

SEQUENTIAL = re.compile(r'sg13g2_(s?dfrbpq?|s?lgcp|dllrq|dlhq)_|RM_IHPSG13')
FLOP = re.compile(r'sg13g2_s?dfrbpq?_')
GATE = re.compile(r'sg13g2_s?lgcp_')


def load(path, top):
    module = json.load(open(path))['modules'][top]
    cells = module['cells']
    drivers = {}
    for name, cell in cells.items():
        for pin, direction in cell['port_directions'].items():
            if direction == 'output':
                for bit in cell['connections'][pin]:
                    if isinstance(bit, int):
                        drivers[bit] = name
    return cells, drivers


def cone(cells, drivers, bits):
    found = set()
    stack = [bit for bit in bits if isinstance(bit, int)]
    while stack:
        name = drivers.get(stack.pop())
        if name is None or name in found or SEQUENTIAL.match(cells[name]['type']):
            continue
        found.add(name)
        cell = cells[name]
        for pin, direction in cell['port_directions'].items():
            if direction == 'input':
                stack += [bit for bit in cell['connections'][pin] if isinstance(bit, int)]
    return found


parser = argparse.ArgumentParser()
parser.add_argument('released')
parser.add_argument('patched')
parser.add_argument('--top', required=True)
parser.add_argument('--changed', required=True)
args = parser.parse_args()

released, _ = load(args.released, args.top)
cells, drivers = load(args.patched, args.top)
released_flops = {n for n, c in released.items() if FLOP.match(c['type'])}
patched_flops = {n for n, c in cells.items() if FLOP.match(c['type'])}
new = sorted(patched_flops - released_flops)
removed = sorted(released_flops - patched_flops)
changed = sorted(n for n in patched_flops & released_flops if re.fullmatch(args.changed, n))
if not changed:
    sys.exit(f'eco_cones: FAIL no register of both netlists matches {args.changed}')
if removed:
    print(f'eco_cones: registers removed: {", ".join(removed)}')

gates = set()
logic = set()
for flop in new + changed:
    connections = cells[flop]['connections']
    logic |= cone(cells, drivers, connections['D'])
    clock = drivers.get(connections['CLK'][0])
    if clock and GATE.match(cells[clock]['type']):
        gates.add(clock)
        logic |= cone(cells, drivers, cells[clock]['connections']['GATE'])

print(f'eco_cones: {len(new)} new registers: {", ".join(new)}')
print(f'eco_cones: {len(changed)} changed registers matching {args.changed}')
print(f'eco_cones: {len(gates)} clock gates whose enable cone is copied: {", ".join(sorted(gates))}')
kinds = ', '.join(f'{kind} {count}' for kind, count in Counter(cells[n]['type'] for n in logic).most_common())
print(f'eco_cones: {len(logic)} gates in the cones ({kinds})')
print(f'eco_cones: cells to add at most {len(logic) + len(new)} ({len(logic)} gates and {len(new)} registers)')
