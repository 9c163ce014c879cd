#!/usr/bin/env python3
"""Fold alike clock gates of a flat netlist into one, for the equivalence proof.

The clock tree stage shares the registers of each enable out among copies of its clock gate.
Gates whose clock, enable and test enable come from the same nets through the same number of
inversions, over buffers and inverters alone, give the same gated clock, so the registers of
every copy can hang on one of them.  The folded netlist is then proved equal to the RTL; the
fold itself changes no function.

usage: fold_clock_gates.py NETLIST OUT
"""
import re
import sys

GATE = re.compile(r"ICG\w*")
REPEATER = re.compile(r"(BUF|INV|HB)\w*")
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")


def name(text):
    return text.strip()


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    gates = []
    repeaters = {}
    for match in STATEMENT.finditer(text):
        cell, inst, body = match.group(1), name(match.group(2)), match.group(3)
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {pin: name(net) for pin, net in CONNECTION.findall(body) if net}
        if GATE.fullmatch(cell):
            missing = {"CLK", "ENA", "SE", "GCLK"} - set(pins)
            if missing:
                sys.exit(f"fold: clock gate {inst} lacks pins {sorted(missing)}")
            gates.append((inst, pins, match.span()))
        elif REPEATER.fullmatch(cell):
            if set(pins) != {"A", "Y"}:
                sys.exit(f"fold: {cell} {inst} is not a one-input repeater: {sorted(pins)}")
            repeaters[pins["Y"]] = (pins["A"], cell.startswith("INV"))
    if not gates:
        sys.exit("fold: no clock gate found")

    def root(net):
        inverted = False
        seen = set()
        while net in repeaters:
            if net in seen:
                sys.exit(f"fold: loop of repeaters at {net}")
            seen.add(net)
            net, inverting = repeaters[net]
            inverted ^= inverting
        return net, inverted

    groups = {}
    for inst, pins, span in gates:
        key = tuple(root(pins[pin]) for pin in ("CLK", "ENA", "SE"))
        groups.setdefault(key, []).append((inst, pins, span))

    renames = {}
    drops = []
    for members in groups.values():
        members.sort(key=lambda member: member[0])
        kept = members[0][1]["GCLK"]
        for inst, pins, span in members[1:]:
            renames[pins["GCLK"]] = kept
            drops.append(span)
    for start, end in sorted(drops, reverse=True):
        text = text[:start] + text[end:]

    # Escaped names end with a space; plain names are whole words.
    def rename(match):
        token = match.group(0)
        return renames.get(name(token), name(token)) + (" " if token.endswith(" ") else "")
    text = re.sub(r"\\\S+\s|(?<![\w$\\])[A-Za-z_][\w$]*(?![\w$])", rename, text)

    # A renamed net's declaration now repeats the kept one's.
    lines = []
    declared = set()
    for line in text.split("\n"):
        stripped = line.strip()
        if stripped.startswith("wire ") and stripped.endswith(";"):
            key = " ".join(stripped[:-1].split())
            if key in declared:
                continue
            declared.add(key)
        lines.append(line)
    open(target, "w").write("\n".join(lines))
    print(f"fold: {len(gates)} clock gates in {len(groups)} groups of alike gates, {len(drops)} folded")


if __name__ == "__main__":
    main()
