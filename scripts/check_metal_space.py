#!/usr/bin/env python3
"""Fails on gaps under the metal spacing floor that signoff/pending does not list.

Reads the report database that scripts/metal_space.drc writes. Each metal is one figure,
LEVEL-metal_space-LAYER, its number of gaps: zero passes, a listed figure is open, and any other
fails. A report that is missing, cut short or lacks a metal fails too.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SHOWN = 5


def read_pending(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def gap_place(value):
    """The middle of an edge pair '(x1,y1;x2,y2)/(x3,y3;x4,y4)', in um, and its width."""
    numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", value)]
    if len(numbers) != 8:
        raise ValueError(value)
    xs, ys = numbers[0::2], numbers[1::2]
    return (sum(xs) / 4, sum(ys) / 4)


def read_report(path, top_cell):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise SystemExit(f"FAIL  {path}: {error}")
    if root.findtext("top-cell") != top_cell:
        raise SystemExit(f"FAIL  {path}: top cell is {root.findtext('top-cell')!r}, not {top_cell!r}")
    categories = [category.findtext("name") for category in root.iter("category")]
    gaps = {layer: [] for layer in LAYERS}
    for layer in LAYERS:
        if f"{layer}.S.floor" not in categories:
            raise SystemExit(f"FAIL  {path}: no category {layer}.S.floor")
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        match = re.fullmatch(r"(M\d)\.S\.floor", category)
        if not match or match.group(1) not in gaps:
            raise SystemExit(f"FAIL  {path}: item of unknown category {category!r}")
        if item.findtext("cell") != top_cell:
            raise SystemExit(f"FAIL  {path}: marker in cell {item.findtext('cell')!r}, not in the die's frame")
        value = item.findtext("values/value", "")
        if not value.startswith("edge-pair:"):
            raise SystemExit(f"FAIL  {path}: marker of {category} is not an edge pair: {value!r}")
        try:
            gaps[match.group(1)].append(gap_place(value[len("edge-pair:"):]))
        except ValueError:
            raise SystemExit(f"FAIL  {path}: unparsed marker {value!r}")
    return gaps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--top-cell", required=True)
    parser.add_argument("--report", required=True, help="report database of scripts/metal_space.drc")
    parser.add_argument("--log", required=True, help="KLayout's log of that run")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    try:
        log = open(args.log).read()
    except OSError as error:
        raise SystemExit(f"FAIL  {args.log}: {error.strerror}")
    if f"metal spacing floor: {len(LAYERS)} metals checked" not in log or re.search(r"^ERROR|Error|error in", log, re.M):
        raise SystemExit(f"FAIL  {args.log}: the run did not check every metal")
    pending = read_pending(args.pending)
    failed = 0
    for layer, places in read_report(args.report, args.top_cell).items():
        key = f"{args.level}-metal_space-{layer}"
        if not places:
            print(f"pass  {key} 0")
            continue
        shown = "; ".join(f"({x:.3f}, {y:.3f})" for x, y in sorted(places)[:SHOWN])
        figure = f"{len(places)} gaps, first by x at {shown} um"
        if key in pending:
            print(f"open  {key} {figure} (listed in {args.pending})")
        else:
            print(f"FAIL  {key} {figure}, not listed in {args.pending}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
