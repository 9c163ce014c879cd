#!/usr/bin/env python3
"""Fails on metal spacing gaps that signoff/pending does not list.

Reads the report database of one of two decks:
- floor (scripts/metal_space.drc): each metal is one figure, LEVEL-metal_space-LAYER, its number
  of gaps under the metal's smallest spacing;
- short_edge (scripts/short_edge_space.drc): each rule of M2 and M3 is one figure,
  LEVEL-short_edge-RULE (M3.S.4, say), its number of gaps under the rule's spacing for the
  lengths of the two edges.
Zero passes, a listed figure is open, and any other fails. A report or log that is missing, cut
short or lacks a metal or rule fails too.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
DECKS = {
    # deck: (categories in the report, figure name, line that the deck's log must hold)
    "floor": ([f"{layer}.S.floor" for layer in LAYERS], "metal_space",
              f"metal spacing floor: {len(LAYERS)} metals checked"),
    "short_edge": ([f"{layer}.S.{rule}" for layer in ("M2", "M3") for rule in range(1, 6)], "short_edge",
                   "short edge spacing: 2 metals checked, 5 rules each"),
}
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


def read_report(path, top_cell, expected):
    """Gap places by category of the figure; every expected category must be in the report."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise SystemExit(f"FAIL  {path}: {error}")
    if root.findtext("top-cell") != top_cell:
        raise SystemExit(f"FAIL  {path}: top cell is {root.findtext('top-cell')!r}, not {top_cell!r}")
    categories = [category.findtext("name") for category in root.iter("category")]
    gaps = {category: [] for category in expected}
    for category in expected:
        if category not in categories:
            raise SystemExit(f"FAIL  {path}: no category {category}")
    for item in root.iter("item"):
        category = item.findtext("category", "").strip("'")
        if category not in gaps:
            raise SystemExit(f"FAIL  {path}: item of unknown category {category!r}")
        if item.findtext("cell") != top_cell:
            raise SystemExit(f"FAIL  {path}: marker in cell {item.findtext('cell')!r}, not in the die's frame")
        value = item.findtext("values/value", "")
        if not value.startswith("edge-pair:"):
            raise SystemExit(f"FAIL  {path}: marker of {category} is not an edge pair: {value!r}")
        try:
            gaps[category].append(gap_place(value[len("edge-pair:"):]))
        except ValueError:
            raise SystemExit(f"FAIL  {path}: unparsed marker {value!r}")
    return gaps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--top-cell", required=True)
    parser.add_argument("--deck", choices=sorted(DECKS), default="floor")
    parser.add_argument("--report", required=True, help="report database of the deck")
    parser.add_argument("--log", required=True, help="KLayout's log of that run")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    try:
        log = open(args.log).read()
    except OSError as error:
        raise SystemExit(f"FAIL  {args.log}: {error.strerror}")
    expected, figure_name, done = DECKS[args.deck]
    if done not in log or re.search(r"^ERROR|Error|error in", log, re.M):
        raise SystemExit(f"FAIL  {args.log}: the run did not check every metal")
    pending = read_pending(args.pending)
    failed = 0
    for category, places in read_report(args.report, args.top_cell, expected).items():
        key = f"{args.level}-{figure_name}-{category.removesuffix('.S.floor')}"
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
