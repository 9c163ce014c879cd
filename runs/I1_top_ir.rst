I1: the top's static IR drop at the slices' supply nodes
========================================================

The whole sign-off run W2 of the R7 top gave 6.04% on VDD and 4.37% on VSS at the eight slices' supply nodes, against the top's share of 1.5%.
The slice alone drops 0.71%, and the top's own cells dropped 1.53%.

Cause
-----

The static analysis treats each slice as one node, joined to the middle of each of its supply pins: 60 VDD and 61 VSS M5 straps, 0.12 um wide, over the slice's full height.
So each slice's whole current, 0.2015 A at 141 mW, enters the top's grid along the pins' midline.
In R7 the nearest M6 straps of the top's mesh lay 3.78 um (VDD) and 1.62 um (VSS) from that line, in both rows, and the current ran that far along the thin M5 pins (3.86 ohm/um) before it reached a via: 0.110 A went into the strap at y = 94.5 um and 0.068 A into the one at y = 83.7 um.
Straps and vias were not short: each slice pin was crossed by 14 VDD or 15 VSS M6 straps, with 840 V5 arrays and 196 V6 arrays of VDD per slice.

The layers were taken out one at a time by setting one layer's resistance near zero in the router's own grid analysis, solved with W2's instance powers and the M7 pins as the only sources, which reproduced W2's 6.04% and 4.37%:

==========================  ==========
layer set near zero         VDD drop
==========================  ==========
none                        6.04%
V5                          5.89%
V6                          5.83%
M6                          4.80%
M5 (the slice pins)         1.26%
==========================  ==========

The pins alone made about 33 of the 42 mV.
The earlier figure of 0.88% for the same grid rebuilt on the R4 layout was not reproduced: solved with the slices at 141 mW, R4 drops 5.59% at the south slices, whose VDD strap was 2.97 um from the midline, and 2.5% in the north row.
That earlier solve most likely gave the slices little or no current.

Fix
---

The top grid draws its M6 straps over each slice as VDD and VSS pairs, 0.072 um apart at the mesh's 10.8 um pitch, and adds a band of three pairs along the slice pins' midline, so each net has three straps within 1.1 um of the line where the slice's current enters.
The grid script reads the midline from the placed slices' supply pins, so the band follows the slices when the floorplan changes.

==========================================  ========  ========
grid, slice nodes (router's grid analysis)  VDD       VSS
==========================================  ========  ========
R7 grid                                     6.04%     4.37%
one pair on the midline                     1.88%     1.99%
two pairs                                   1.31%     1.43%
two pairs, outer pair 0.544 um wide         1.19%     1.30%
three pairs                                 1.07%     1.13%
==========================================  ========  ========

The sign-off IR check alone (``--only ir``) on the R7 route with the three-pair grid drawn into it, not routed again, gave:

==========================  ========  ========
node                        VDD       VSS
==========================  ========  ========
slices' supply nodes        1.07%     1.13%
the top's own cells         1.527%    1.055%
==========================  ========  ========

Its worst VDD node is a clock delay cell at the west end of the east channel's rows, 3.43 um of M1 and M2 rail from the nearest VDD strap, whose neighbour fell inside the slice halo; the rails carry 7.6 of its 10.7 mV.
Rows beside a slice halo get a strap of each net only where the strap pattern falls, since the column pitch of 168.912 um is not a multiple of the 3.456 um strap pitch.
That cell stays 0.03 points over the top's share, and is listed.
The picture of each net's drop is drawn from the sign-off run's voltages by ``scripts/ir_map.py``: before (``I1_rast_top_ir_before_VDD.png``, W2) and after (``I1_rast_top_ir_after_VDD.png``), at a full scale of 6.5%.

Not checked on this layout: the grid check, DRC and routing, since the new straps were drawn over the old route.
