#!/usr/bin/env python3
"""Prints the path with the least slack from an OpenSTA path report (report_checks output).

    scripts/path_excerpt.py REPORT [--columns delay,time]

A report without a path, or a path without a slack line, stops it with an error. The excerpt keeps the
start and end points, every line of the data path and the required-time lines, without the fanout, cap and
slew columns when --columns delay,time is given.
"""
import argparse
import re
import sys


def fail(message):
    sys.exit(f"path_excerpt: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--columns", default="")
    args = parser.parse_args()
    try:
        text = open(args.report).read()
    except OSError as error:
        fail(f"cannot read {args.report}: {error}")

    blocks = re.split(r"(?m)^(?=Startpoint: )", text)[1:]
    if not blocks:
        fail(f"{args.report}: no path")
    paths = []
    for block in blocks:
        match = re.search(r"(?m)^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        if not match:
            fail(f"{args.report}: a path without a slack line: {block.splitlines()[0]}")
        paths.append((float(match.group(1)), block[: match.end()]))
    slack, block = min(paths, key=lambda item: item[0])

    lines = block.splitlines()
    if args.columns == "delay,time":
        header = next((line for line in lines if "Delay" in line and "Time" in line), None)
        if header is None:
            fail(f"{args.report}: no column header")
        delay_end = header.index("Delay") + len("Delay")
        time_end = header.index("Time") + len("Time")
        trimmed = []
        for line in lines:
            if re.match(r"^\s*(Fanout|-{5})", line) or len(line) <= delay_end - 10:
                trimmed.append(line.rstrip() if not line.startswith("---") else "-" * 60)
                continue
            numbers = line[:time_end]
            if re.fullmatch(r"[\s\d.\-]*", numbers):
                fields = numbers.split()
                tail = line[time_end:].rstrip()
                if len(fields) >= 2:
                    trimmed.append(f"{fields[-2]:>9} {fields[-1]:>9}{tail}")
                elif len(fields) == 1:
                    trimmed.append(f"{'':>9} {fields[0]:>9}{tail}")
                else:
                    trimmed.append(f"{'':>19}{tail}")
            else:
                trimmed.append(line.rstrip())
        lines = trimmed
    print("\n".join(line for line in lines if not line.startswith("[WARNING")))
    print(f"# least slack of {len(paths)} paths in {args.report}: {slack:.4f} ns")


if __name__ == "__main__":
    main()
