#!/usr/bin/env python3
# Gates over 1.1 times the limit fail and those within it are listed. A report that is missing, does not
# parse, lacks a rule of the deck or has a marker without its ratio fails.
import argparse
import re
import sys
import xml.etree.ElementTree as ET

METALS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIAS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
        "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
LIMITS = {"Ant.b": 200.0, "Ant.d": 20.0}
ALLOWANCE = 1.1
RATIO_RULES = {f"Ant.b_{layer}": ("Ant.b", value) for layer, value in METALS.items()}
RATIO_RULES.update({f"Ant.d_{layer}": ("Ant.d", value) for layer, value in VIAS.items()})
# the rules with a diode never mark, since the stricter deck counts no diode; the rest mark shapes
OTHER_RULES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + [f"Ant.e_{m}" for m in METALS] + \
    [f"Ant.f_{v}" for v in VIAS]
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
POLYGON = re.compile(r"^polygon: \((.*)\)$")


def fail(message):
    print(f"antenna_strict: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"report {args.report} cannot be read: {error}")
    if root.findtext("top-cell") != args.top:
        fail(f"report {args.report} is of top cell {root.findtext('top-cell')}, expected {args.top}")
    categories = {c.findtext("name") for c in root.iter("category")}
    missing = sorted((set(RATIO_RULES) | set(OTHER_RULES)) - categories)
    if missing:
        fail(f"report {args.report} lacks the rules {', '.join(missing)}")

    gates = {}
    others = []
    for item in root.iter("item"):
        category = item.findtext("category").strip("'")
        cell = item.findtext("cell")
        values = [v.text or "" for v in item.iter("value")]
        shape = next((m.group(1) for m in map(POLYGON.match, values) if m), None)
        if category not in RATIO_RULES:
            others.append((category, cell, shape))
            continue
        rule, name = RATIO_RULES[category]
        ratios = {m.group(1): m.group(2) for m in map(VALUE.match, values) if m}
        if shape is None or name not in ratios:
            fail(f"a marker of {category} in {cell} has no polygon or no value {name}")
        ratio = float(ratios[name])
        key = (rule, cell, shape)
        if key not in gates or ratio > gates[key][0]:
            gates[key] = (ratio, category)

    rows = []
    over = within = 0
    for (rule, cell, shape), (ratio, category) in sorted(gates.items(), key=lambda kv: -kv[1][0]):
        points = [tuple(map(float, p.split(","))) for p in shape.split(";")]
        xs, ys = [p[0] for p in points], [p[1] for p in points]
        verdict = "over" if ratio > LIMITS[rule] * ALLOWANCE else "within"
        over += verdict == "over"
        within += verdict == "within"
        rows.append(f"{verdict}\t{category}\t{ratio:.1f}\t{cell}\t{min(xs):.3f}\t{min(ys):.3f}\t{max(xs):.3f}\t{max(ys):.3f}")
    with open(args.out, "w") as out:
        out.write("verdict\trule\tratio\tcell\tx1\ty1\tx2\ty2\n")
        out.write("".join(row + "\n" for row in rows))
        for category, cell, shape in others:
            out.write(f"other\t{category}\t\t{cell}\t{shape}\n")
    for row in rows[:40]:
        print("antenna_strict: " + row.replace("\t", " "))
    for category, cell, shape in others[:20]:
        print(f"antenna_strict: marker of {category} in {cell} at {shape}")
    print(f"antenna_strict {args.top}: {over} gates above 1.1 times the limit, {within} at the limit up to 1.1 times, "
          f"{len(others)} markers of other rules")
    if over or others:
        fail(f"{args.top}: {over} gates above 220 (metal) or 22 (via), {len(others)} markers of other rules")
    print(f"antenna_strict {args.top}: PASS")


main()
