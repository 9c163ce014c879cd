#!/usr/bin/env python3
"""Writes the bad case of the metal spacing floor check, a GDS whose top cell is metal_space_bad.

On M3 (30/0), 18 nm wide: two long wires 12 nm apart; a wire whose 18 nm end stops 12 nm short
of a long wire across its path, a gap at a short edge; and two long wires exactly 18 nm apart,
which meet the floor. On M4, a port's pin shape of 84 x 24 nm on the pins' datatype (40/251) with
no drawn metal under it, as the top's ports at its west edge are drawn, 20 nm from a drawn wire
(40/0; the floor is 24 nm); and a pin shape lying on a drawn wire, which adds no gap. The check
must find the two gaps on M3 and the one on M4, and nothing else.
Run with a Python that has the klayout module: metal_space_case.py OUT.gds
"""
import sys

import klayout.db as db

M3 = (30, 0)
M4 = (40, 0)
M4_PIN = (40, 251)
SHAPES_NM = [
    (M3, (0, 0, 18, 2000)), (M3, (30, 0, 48, 2000)),            # long edges 12 nm apart
    (M3, (200, 1000, 1200, 1018)), (M3, (400, 500, 418, 988)),  # a wire's end 12 nm below a long wire
    (M3, (600, 0, 618, 900)), (M3, (636, 0, 654, 900)),         # long edges 18 nm apart
    (M4_PIN, (0, 3000, 84, 3024)), (M4, (0, 3044, 1000, 3068)),  # pin shape 20 nm from a wire
    (M4, (0, 3500, 1000, 3524)), (M4_PIN, (0, 3500, 84, 3524)),  # pin shape on a wire
]


def main():
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("metal_space_bad")
    for (layer, datatype), (x1, y1, x2, y2) in SHAPES_NM:
        top.shapes(layout.layer(layer, datatype)).insert(db.DBox(x1 / 1000, y1 / 1000, x2 / 1000, y2 / 1000))
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
