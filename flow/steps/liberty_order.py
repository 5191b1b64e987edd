#!/usr/bin/env python3
"""Puts the timing groups of each pin of a Liberty view in a fixed order.

OpenSTA's write_timing_model writes the arcs of a pin that two clocks check (for example the setup arcs of
rst_cam3_n against clk_core and clk_cam3 at the top) in an order that changes from run to run, so two
builds of the same database gave hand-off views that differ only in that order. The hand-off sorts the
timing groups of every pin by related pin, timing type, timing sense and then their whole text, and leaves
everything else as written.

usage: liberty_order.py IN OUT
Fails on a group that does not close, a closing brace without a group, or a timing group outside a pin.
"""
import re
import sys

OPEN = re.compile(r'^\s*([A-Za-z_]+)\s*\(([^)]*)\)\s*\{\s*$')
ATTR = re.compile(r'^\s*(related_pin|timing_type|timing_sense|when)\s*:\s*"?([^";]*)"?\s*;')


def parse(lines):
    """A tree of groups: each node is (header line, [children], closing line); leaves are plain lines."""
    root = []
    stack = [(None, root)]
    for number, line in enumerate(lines, 1):
        if line.rstrip().endswith('{'):
            if not OPEN.match(line) and '{' in line.split('(')[0]:
                raise SystemExit(f'liberty_order: line {number}: unexpected group opening: {line.strip()}')
            node = [line, [], None]
            stack[-1][1].append(node)
            stack.append((node, node[1]))
        elif line.strip() == '}':
            if len(stack) == 1:
                raise SystemExit(f'liberty_order: line {number}: closing brace without a group')
            node, _ = stack.pop()
            node[2] = line
        else:
            stack[-1][1].append(line)
    if len(stack) != 1:
        raise SystemExit(f'liberty_order: {len(stack) - 1} groups do not close, the first at: {stack[1][0][0].strip()}')
    return root


def name(node):
    match = OPEN.match(node[0])
    return match.group(1) if match else None


def text(node):
    if isinstance(node, str):
        return node
    return node[0] + ''.join(text(child) for child in node[1]) + node[2]


def key(node):
    attrs = {}
    for child in node[1]:
        if isinstance(child, str):
            match = ATTR.match(child)
            if match:
                attrs[match.group(1)] = match.group(2)
    return (attrs.get('related_pin', ''), attrs.get('timing_type', ''), attrs.get('timing_sense', ''),
            attrs.get('when', ''), text(node))


def order(nodes, in_pin):
    for node in nodes:
        if isinstance(node, str):
            continue
        kind = name(node)
        if kind == 'timing' and not in_pin:
            raise SystemExit(f'liberty_order: a timing group outside a pin: {node[0].strip()}')
        order(node[1], in_pin or kind in ('pin', 'bus', 'bundle'))
        if kind in ('pin', 'bus', 'bundle'):
            timing = [child for child in node[1] if not isinstance(child, str) and name(child) == 'timing']
            ordered = iter(sorted(timing, key=key))
            node[1] = [next(ordered) if not isinstance(child, str) and name(child) == 'timing' else child
                       for child in node[1]]


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    with open(sys.argv[1]) as handle:
        lines = handle.readlines()
    tree = parse(lines)
    order(tree, False)
    result = ''.join(text(node) for node in tree)
    if sorted(result.splitlines()) != sorted(''.join(lines).splitlines()):
        raise SystemExit('liberty_order: the ordered view does not hold the same lines as the written one')
    with open(sys.argv[2], 'w') as handle:
        handle.write(result)


if __name__ == '__main__':
    main()
