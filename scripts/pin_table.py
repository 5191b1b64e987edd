#!/usr/bin/env python3
import argparse
import os
import re
import statistics
import sys
import textwrap

EDGES = ("north", "east", "south", "west")
SUPPLY_USES = ("POWER", "GROUND")


class PinError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []


def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


# ports of the top module, as bits

def rtl_ports(path, top):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise PinError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    parameters = r"(#\s*\((?:[^()]|\([^()]*\))*\)\s*)?"
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b\s*" + parameters + r"\((.*?)\)\s*;", text, re.S)
    if not match:
        raise PinError(f"{path}: no port list of module {top}")
    ports = {}
    direction = None
    bits = [None]
    for item in match.group(2).split(","):
        item = item.strip()
        declared = re.fullmatch(r"(input|output|inout)\s+(?:(?:wire|logic|reg|tri)\s+)?(?:signed\s+)?"
                                r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)", item)
        bare = re.fullmatch(r"\w+", item)
        if declared:
            direction = declared.group(1).upper()
            if declared.group(2) is None:
                bits = [None]
            else:
                high, low = int(declared.group(2)), int(declared.group(3))
                bits = list(range(min(high, low), max(high, low) + 1))
            name = declared.group(4)
        elif bare and direction:
            name = item
        else:
            raise PinError(f"{path}: port declaration not understood: {item!r}")
        for bit in bits:
            ports[name if bit is None else f"{name}[{bit}]"] = direction
    if not ports:
        raise PinError(f"{path}: module {top} has no ports")
    return ports


# DEF pins, in um from the die's lower left corner

def transform(orient, x, y):
    return {
        "N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
        "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x),
    }[orient]


def read_def(path, top):
    header = {}
    pins_text = []
    declared = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if declared is None:
                if words[0] == "DESIGN":
                    header["design"] = words[1]
                elif words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    header["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    header["die"] = [int(value) for value in re.findall(r"-?\d+", line)]
                elif words[0] == "PINS":
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "PINS"]:
                break
            pins_text.append(line)
        else:
            raise PinError(f"{path}: no PINS section" if declared is None else f"{path}: PINS section has no end")
    for key, statement in (("design", "DESIGN"), ("units", "UNITS DISTANCE MICRONS"), ("die", "DIEAREA")):
        if key not in header:
            raise PinError(f"{path}: no {statement} statement before PINS")
    if header["design"] != top:
        raise PinError(f"{path}: design is {header['design']}, not {top}")
    if len(header["die"]) != 4:
        raise PinError(f"{path}: DIEAREA is not a rectangle")
    units = header["units"]
    die_x, die_y = min(header["die"][0::2]), min(header["die"][1::2])
    width = (max(header["die"][0::2]) - die_x) / units
    height = (max(header["die"][1::2]) - die_y) / units

    pins = {}
    statements = " ".join(pins_text).split(";")
    if statements[-1].strip():
        raise PinError(f"{path}: PINS section ends inside a statement: {statements[-1].strip()[:60]}")
    for statement in statements[:-1]:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) < 2 or tokens[0] != "-":
            raise PinError(f"{path}: pin statement not understood: {statement.strip()[:60]}")
        pin = Pin(tokens[1])
        ports = []
        shapes = []
        position = 2
        while position < len(tokens):
            if tokens[position] != "+":
                raise PinError(f"{path}: {pin.name}: unexpected {tokens[position]!r}")
            keyword = tokens[position + 1]
            position += 2
            if keyword == "NET":
                position += 1
            elif keyword == "SPECIAL":
                pass
            elif keyword == "DIRECTION":
                pin.direction = tokens[position]
                position += 1
            elif keyword == "USE":
                pin.use = tokens[position]
                position += 1
            elif keyword == "PORT":
                if shapes:
                    raise PinError(f"{path}: {pin.name}: a port has shapes but no placement")
            elif keyword == "LAYER":
                layer = tokens[position]
                position += 1
                while tokens[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    position += 2
                numbers = [token for token in tokens[position:position + 8] if token not in "()"]
                if tokens[position] != "(" or len(numbers) != 4:
                    raise PinError(f"{path}: {pin.name}: LAYER {layer} has no rectangle")
                shapes.append((layer, *[int(number) for number in numbers]))
                position += 8
            elif keyword in ("PLACED", "FIXED", "COVER"):
                if tokens[position] != "(":
                    raise PinError(f"{path}: {pin.name}: {keyword} has no point")
                x, y, orient = int(tokens[position + 1]), int(tokens[position + 2]), tokens[position + 4]
                position += 5
                if orient not in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    raise PinError(f"{path}: {pin.name}: orientation {orient} not understood")
                ports.append((x, y, orient, shapes))
                shapes = []
            else:
                raise PinError(f"{path}: {pin.name}: pin item {keyword} not understood")
        if shapes:
            raise PinError(f"{path}: {pin.name}: a port has shapes but no placement")
        for x, y, orient, port_shapes in ports:
            for layer, x0, y0, x1, y1 in port_shapes:
                corners = [transform(orient, x0, y0), transform(orient, x1, y1)]
                xs = [x + corner[0] - die_x for corner in corners]
                ys = [y + corner[1] - die_y for corner in corners]
                pin.shapes.append((layer, min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units))
        if not pin.shapes:
            raise PinError(f"{path}: pin {pin.name} is not placed")
        if pin.name in pins:
            raise PinError(f"{path}: pin {pin.name} appears twice")
        pins[pin.name] = pin
    if len(pins) != declared:
        raise PinError(f"{path}: PINS declares {declared} pins, the section holds {len(pins)}")
    return width, height, pins


# LEF pins of one macro, in um from its lower left corner

def read_lef(path, top):
    with open(path) as source:
        lines = source.read().split("\n")
    in_macro = False
    size = None
    origin = (0.0, 0.0)
    pins = {}
    pin = None
    layer = None
    skip_to = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0] == "#":
            continue
        if not in_macro:
            if words[0] == "MACRO" and len(words) > 1 and words[1] == top:
                in_macro = True
            continue
        if skip_to:
            if words == skip_to:
                skip_to = None
            continue
        where = f"{path}:{number}"
        if pin is None:
            if words[0] == "END" and len(words) > 1 and words[1] == top:
                break
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = Pin(words[1])
            elif words[0] == "OBS":
                skip_to = ["END"]
            elif words[0] not in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE"):
                raise PinError(f"{where}: macro statement {words[0]} not understood")
            continue
        if words[0] == "END" and len(words) > 1:
            if words[1] != pin.name:
                raise PinError(f"{where}: END {words[1]} inside pin {pin.name}")
            if not pin.shapes:
                raise PinError(f"{where}: pin {pin.name} has no shape")
            if pin.name in pins:
                raise PinError(f"{where}: pin {pin.name} appears twice")
            pins[pin.name] = pin
            pin = None
        elif words[0] == "DIRECTION":
            pin.direction = words[1]
        elif words[0] == "USE":
            pin.use = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            numbers = [word for word in words[1:] if word != ";"]
            if numbers and numbers[0] == "MASK":
                numbers = numbers[2:]
            if layer is None or len(numbers) != 4:
                raise PinError(f"{where}: RECT of pin {pin.name} not understood")
            x0, y0, x1, y1 = [float(value) for value in numbers]
            pin.shapes.append((layer, min(x0, x1) + origin[0], min(y0, y1) + origin[1],
                               max(x0, x1) + origin[0], max(y0, y1) + origin[1]))
        elif words[0] in ("PORT", "END"):
            layer = None
        elif words[0].startswith("ANTENNA") or words[0] in ("SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR",
                                                             "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                                                             "PROPERTY", "CLASS"):
            pass
        else:
            raise PinError(f"{where}: pin statement {words[0]} not understood")
    else:
        raise PinError(f"{path}: no macro {top}" if not in_macro else f"{path}: macro {top} has no end")
    if pin is not None:
        raise PinError(f"{path}: pin {pin.name} has no end")
    if size is None:
        raise PinError(f"{path}: macro {top} has no SIZE")
    return size[0], size[1], pins


# edge and position of each signal pin

def edge_of(pin, width, height, tolerance=0.005):
    edges = set()
    for _, x0, y0, x1, y1 in pin.shapes:
        touched = [x0 <= tolerance, x1 >= width - tolerance, y0 <= tolerance, y1 >= height - tolerance]
        if sum(touched) != 1:
            raise PinError(f"pin {pin.name} does not lie on exactly one edge of the die")
        edges.add(("west", "east", "south", "north")[touched.index(True)])
    if len(edges) != 1:
        raise PinError(f"pin {pin.name} has shapes on the {' and '.join(sorted(edges))} edges")
    edge = edges.pop()
    xs = [(x0 + x1) / 2 for _, x0, _, x1, _ in pin.shapes]
    ys = [(y0 + y1) / 2 for _, _, y0, _, y1 in pin.shapes]
    position = statistics.mean(xs) if edge in ("north", "south") else statistics.mean(ys)
    return edge, position


def bit_ranges(bits):
    bits = sorted(bits, reverse=True)
    ranges = []
    start = previous = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == previous - 1:
            previous = bit
            continue
        ranges.append(f"{start}:{previous}" if start != previous else f"{start}")
        if bit is not None:
            start = previous = bit
    return ",".join(ranges)


def signal_rows(pins, width, height):
    groups = {}
    for pin in pins:
        edge, position = edge_of(pin, width, height)
        base, bit = split_bit(pin.name)
        layers = ", ".join(sorted({shape[0] for shape in pin.shapes}))
        key = (base, edge, layers, pin.direction)
        groups.setdefault(key, []).append((bit, position))
    rows = []
    for (base, edge, layers, direction), members in groups.items():
        members.sort(key=lambda member: -1 if member[0] is None else member[0])
        bits = [bit for bit, _ in members if bit is not None]
        name = f"{base}[{bit_ranges(bits)}]" if bits else base
        first, last = members[0][1], members[-1][1]
        place = f"{first:.2f}" if len(members) == 1 else f"{first:.2f} to {last:.2f}"
        along = min(first, last) if edge in ("north", "south") else -max(first, last)
        rows.append((EDGES.index(edge), along, [name, direction.lower(), edge, layers, place]))
    rows.sort(key=lambda row: row[:2])
    return [row[2] for row in rows]


def supply_rows(pins):
    rows = []
    for pin in pins:
        layers = sorted({shape[0] for shape in pin.shapes})
        level = [shape for shape in pin.shapes if shape[3] - shape[1] >= shape[4] - shape[2]]
        upright = [shape for shape in pin.shapes if shape[3] - shape[1] < shape[4] - shape[2]]
        parts = []
        for kind, shapes, across in (("level", level, 2), ("upright", upright, 1)):
            if not shapes:
                continue
            widths = sorted({round(shape[across + 2] - shape[across], 3) for shape in shapes})
            centres = sorted((shape[across] + shape[across + 2]) / 2 for shape in shapes)
            axis, along = ("y", "x") if across == 2 else ("x", "y")
            start = min(shape[3 - across] for shape in shapes)
            end = max(shape[5 - across] for shape in shapes)
            text = f"{len(shapes)} {kind} straps {'/'.join(f'{value:.2f}' for value in widths)} um wide"
            if len(centres) > 1:
                steps = sorted({round(b - a, 2) for a, b in zip(centres, centres[1:])})
                pitch = "/".join(f"{value:.2f}" for value in steps[:3]) + (" and others" if len(steps) > 3 else "")
                text += f" at a pitch of {pitch} um, {axis} {centres[0]:.2f} to {centres[-1]:.2f}"
            else:
                text += f" at {axis} {centres[0]:.2f}"
            text += f", each from {along} {start:.2f} to {end:.2f}"
            parts.append(text)
        rows.append([pin.name, pin.use.lower(), ", ".join(layers), "; ".join(parts)])
    return rows


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def main():
    parser = argparse.ArgumentParser(description="pin table of a placed block, from its DEF or LEF")
    parser.add_argument("source", help="DEF of the routed block, or a LEF holding its abstract")
    parser.add_argument("output", help="reStructuredText file to write")
    parser.add_argument("--top", default="swa_top")
    parser.add_argument("--rtl", default="rtl/swa_top.sv", help="source holding the top module's port list")
    parser.add_argument("--supply", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--commit", required=True, help="commit of the build that wrote the source")
    arguments = parser.parse_args()

    try:
        if not re.fullmatch(r"[0-9a-f]{7,40}", arguments.commit):
            raise PinError(f"--commit {arguments.commit!r} is no commit id")
        ports = rtl_ports(arguments.rtl, arguments.top)
        if not os.path.isfile(arguments.source):
            raise PinError(f"{arguments.source} not found")
        with open(arguments.source, errors="replace") as source:
            head = source.read(4096)
        if re.search(r"^\s*DESIGN\s", head, re.M):
            width, height, pins = read_def(arguments.source, arguments.top)
        elif re.search(r"^\s*(MACRO|UNITS|VERSION)\b", head, re.M):
            width, height, pins = read_lef(arguments.source, arguments.top)
        else:
            raise PinError(f"{arguments.source} is neither DEF nor LEF")

        problems = []
        for name, direction in ports.items():
            if name not in pins:
                problems.append(f"port {name} of {arguments.rtl} has no pin")
            elif pins[name].direction != direction:
                problems.append(f"pin {name} is {pins[name].direction}, the port {direction}")
            elif pins[name].use in SUPPLY_USES:
                problems.append(f"pin {name} is a supply pin")
        for name in arguments.supply:
            if name not in pins:
                problems.append(f"supply pin {name} missing")
            elif pins[name].use not in SUPPLY_USES:
                problems.append(f"supply pin {name} has USE {pins[name].use}")
        for name in pins:
            if name not in ports and name not in arguments.supply:
                problems.append(f"pin {name} is no port of {arguments.top}")
        if problems:
            raise PinError("; ".join(problems))

        signals = signal_rows([pins[name] for name in ports], width, height)
        supplies = supply_rows([pins[name] for name in arguments.supply])
    except PinError as error:
        print(f"pin_table: {error}", file=sys.stderr)
        print("pin_table FAIL", file=sys.stderr)
        return 1

    sizes = {}
    for name in ports:
        for layer, x0, y0, x1, y1 in pins[name].shapes:
            sizes.setdefault(layer, set()).add(f"{x1 - x0:.2f} x {y1 - y0:.2f} um")
    shapes = ", ".join(f"{layer} {' or '.join(sorted(values))}" for layer, values in sorted(sizes.items()))
    summary = (f"The pins below are read from ``{arguments.source}`` of the build of commit {arguments.commit}. "
               f"The die is {width:.2f} x {height:.2f} um. Positions are pin centres in um from its lower left "
               f"corner, x on the north and south edges and y on the east and west edges, and a bus gives its "
               f"lowest bit first. Signal pin shapes are {shapes}.")
    lines = [f".. generated by scripts/pin_table.py (make pin-table) from {arguments.source}, do not edit", ""]
    lines += textwrap.wrap(summary, 115, break_on_hyphens=False) + [""]
    signal_header = ["port", "dir", "edge", "layer", "position (um)"]
    lines += list_table("Signal pins", signal_header, signals, [30, 8, 8, 10, 20])
    lines += [""]
    lines += list_table("Supply pins", ["pin", "use", "layer", "shapes"], supplies, [8, 8, 10, 50])
    temporary = arguments.output + ".new"
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(temporary, "w") as output:
        output.write("\n".join(lines) + "\n")
    os.replace(temporary, arguments.output)
    print(f"pin_table: {len(ports)} signal pins in {len(signals)} rows, {len(supplies)} supply pins, "
          f"written to {arguments.output}")
    print("pin_table PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
