#!/usr/bin/env python3
"""Fails on negative slack or router violations of the flow that signoff/pending does not list."""
import argparse
import re
import sys


def read_pending(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def read_report(path, corner=None):
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"FAIL  {path}: {error.strerror}")
    if corner and not text.startswith(f"corner {corner},"):
        raise SystemExit(f"FAIL  {path}: not a report of corner {corner}")
    figures = {}
    for name, pattern in (("setup", r"^worst slack max (\S+)"), ("hold", r"^worst slack min (\S+)")):
        match = re.search(pattern, text, re.MULTILINE)
        if not match:
            raise SystemExit(f"FAIL  {path}: no line '{pattern[1:-6]}'")
        figures[name] = float(match.group(1))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True, help="timing report of the last stage run")
    parser.add_argument("--fast-report", required=True, help="timing report of the final layout at FF")
    parser.add_argument("--drc", help="router violation report, when the level was routed")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    failed = 0
    results = read_report(args.report)
    # Hold is repaired after the clock tree, so with ideal clocks it is only printed.
    if "clock network delay (ideal)" in open(args.report).read():
        print(f"note  {args.level}-flow-hold {results.pop('hold'):g} with ideal clocks, not judged")
    for name, value in read_report(args.fast_report, "FF").items():
        results[f"{name}_at_FF"] = value
    if args.drc:
        # Router violations count against zero, so they are kept as a negative figure.
        results["drc"] = -len(re.findall(r"^violation type:", open(args.drc).read(), re.MULTILINE))
    for name, value in results.items():
        key = f"{args.level}-flow-{name}"
        if value >= 0:
            print(f"pass  {key} {value:g}")
        elif key in pending:
            print(f"open  {key} {value:g} (listed in {args.pending})")
        else:
            print(f"FAIL  {key} {value:g} is not listed in {args.pending}")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
