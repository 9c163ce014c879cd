#!/usr/bin/env python3
"""Writes the bad case of the short edge spacing check, a GDS whose top cell is short_edge_bad.

All but one gap here are at or above the metal spacing floor (18 nm), so only the length classes
of the M1 to M3 spacing rules can find them. Shapes, in nm:
  M3 (30/0): two 18 nm wire ends 25 nm apart, tip to tip (S.4 wants 31);
  M3: a wire's 18 nm end 20 nm below a long wire across its path (S.2 wants 25);
  M3: two 30 nm wide ends 26 nm apart (S.3 wants 27);
  M3: a 30 nm end and an 18 nm end 28 nm apart (S.5 wants 31);
  M2 (20/0): two 18 nm wire ends 28 nm apart (S.4);
  M2: two long wires 15 nm apart (S.1 wants 18);
  M2: a port's pin shape of 84 x 18 nm on the pins' datatype (20/251) with no drawn metal under
      it, whose 18 nm end stands 20 nm from a long drawn wire (S.2 wants 25);
and, all meeting the rules: two long M3 wires 18 nm apart; two M3 wire ends 31 nm apart; a
90 x 34 nm M3 pad 21 nm beside a long wire, as the supply grid's via pads stand, whose 34 nm edge
is a length class that the check leaves out; and a pin shape on 20/251 lying on the end of a
drawn M2 wire, which adds no edge once the two are merged. The check must find exactly the seven
gaps, one each in M2.S.1, M2.S.2, M2.S.4, M3.S.2, M3.S.3, M3.S.4 and M3.S.5.
Run with a Python that has the klayout module: short_edge_case.py OUT.gds
"""
import sys

import klayout.db as db

M2 = (20, 0)
M2_PIN = (20, 251)
M3 = (30, 0)
SHAPES_NM = [
    (M3, (0, 0, 18, 1000)), (M3, (0, 1025, 18, 2000)),            # ends 25 nm apart
    (M3, (200, 1000, 1200, 1018)), (M3, (400, 500, 418, 980)),     # end 20 nm below a long wire
    (M3, (1400, 0, 1430, 1000)), (M3, (1400, 1026, 1430, 2000)),   # 30 nm ends 26 nm apart
    (M3, (3200, 0, 3230, 1000)), (M3, (3206, 1028, 3224, 2000)),   # 30 and 18 nm ends 28 nm apart
    (M2, (0, 3000, 1000, 3018)), (M2, (1028, 3000, 2000, 3018)),   # M2 ends 28 nm apart
    (M2, (0, 3500, 2000, 3518)), (M2, (0, 3533, 2000, 3551)),      # long M2 wires 15 nm apart
    (M2_PIN, (0, 4000, 84, 4018)), (M2, (104, 3600, 122, 4600)),   # pin's end 20 nm from a wire
    (M2, (0, 5000, 1000, 5018)), (M2_PIN, (916, 5000, 1000, 5018)),  # pin shape on a wire's end
    (M3, (2000, 0, 2018, 2000)), (M3, (2036, 0, 2054, 2000)),      # long wires 18 nm apart
    (M3, (2400, 0, 2418, 1000)), (M3, (2400, 1031, 2418, 2000)),   # ends 31 nm apart
    (M3, (2800, 0, 2818, 2000)), (M3, (2839, 1000, 2929, 1034)),   # pad 21 nm beside a wire
]


def main():
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("short_edge_bad")
    for (layer, datatype), (x1, y1, x2, y2) in SHAPES_NM:
        top.shapes(layout.layer(layer, datatype)).insert(db.DBox(x1 / 1000, y1 / 1000, x2 / 1000, y2 / 1000))
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
