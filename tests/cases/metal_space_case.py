#!/usr/bin/env python3
"""Writes the bad case of the metal spacing floor check, a GDS whose top cell is metal_space_bad.

On M3 (30/0), 18 nm wide: two long wires 12 nm apart; a wire whose 18 nm end stops 12 nm short
of a long wire across its path, a gap at a short edge; and two long wires exactly 18 nm apart,
which meet the floor. The check must find the first two gaps on M3 and nothing else.
Run with a Python that has the klayout module: metal_space_case.py OUT.gds
"""
import sys

import klayout.db as db

M3 = (30, 0)
WIRES_NM = [
    (0, 0, 18, 2000), (30, 0, 48, 2000),          # long edges 12 nm apart
    (200, 1000, 1200, 1018), (400, 500, 418, 988),  # a wire's end 12 nm below a long wire
    (600, 0, 618, 900), (636, 0, 654, 900),         # long edges 18 nm apart
]


def main():
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("metal_space_bad")
    layer = layout.layer(*M3)
    for x1, y1, x2, y2 in WIRES_NM:
        top.shapes(layer).insert(db.DBox(x1 / 1000, y1 / 1000, x2 / 1000, y2 / 1000))
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
