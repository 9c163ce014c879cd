R10: the revised top routed with four detailed routing passes
=============================================================

R10 is the layout of R9's B3 netlist (the writeback storage in the chain stages, with load enables), routed with the slice abstract whose M3 blockage ends at the slice's edge, so that detailed routing reaches the slices' M3 pins, and with four detailed routing passes, since the route does not close and each pass takes about 3.5 minutes.
It is the layout that CI builds at the commit of this record.

Global route:

::

  [WARNING GRT-9012] 12% of the die asks for more than detailed routing can fill, up to 312% near (13.7, 86.6) um.
  [INFO GRT-9011] Tightest area (13.7, 86.6) (16.0, 88.9) um: 312% of what detailed routing can fill; 11.5% of the die is above 100%.

With the M3 pins open to the top, the overflow moved from the spine over column 1 (8%, up to 191% in B3) to the west channel, where the head's logic and the routes to the slices' pins of column 0 meet.
The track budget of the placed top fails 14 of 34 cuts, all around column 0 and in the spine over column 1 (west channel north half 123.2%, spine west end 116.9%, spine at column 1's middle 84.4%); the spine east of column 1 stays within 44%.

=========================================  ==============================================
figure (layout check on the final layout)  R10
=========================================  ==============================================
setup WNS at SS, extracted                 -373.5 ps
hold WNS at SS / FF, extracted             -134.7 / -123.4 ps
router markers                             227,433
flip-flop skew at SS                       228.1 ps (358.9 ps with OCV)
insertion delay at SS                      643.8 to 871.9 ps, 915.5 ps with OCV
slowest clock edge                         160.6 ps
hold buffers                               1.24% of cell area
SLVT cells                                 10.8% (12,650 of 117,551 cells)
cells synthesized / routed                 77,188 / 117,551
utilization                                87.9% of 223,577 um2 with the slices
=========================================  ==============================================

At the clock tree stage the trunk clocked the slices' registers at 527.4 to 528.8 ps and the top's register trees at 534.0 to 650.9 ps after four rounds of balancing; the late ones are the taps of the head, whose 57,000 cells spread over the west channel, the spine over column 0 and column 0's channels.
The routed clock nets detour through the overflowed channels, so insertion and skew grow further after routing.
The top's equivalence proof of the routed netlist with its chains passes (``make equiv-rast_top``).

What limits the top now is the head's size: the feeder (10,148 cells), the gather head (4,828) and the two beat buffers (15,446, with load enables about 24,000) sit in channels of at most 12 um around column 0, and their own nets fill the cuts there.
The next step is to shrink the head's logic or spread it over the spine's idle stretches east of column 1, and to give the head's register taps more points along the long channels.
Sign-off's slack and electrical checks alone (``--only slack,electrical,clocks``) on R10:

::

  fail setup/func/SS: -0.37269 ns, g_slice[4].u_wb_stage.own_q_data[46] to g_slice[4].u_wb_stage.west_data[46]; 5556 of 53630 endpoints miss
  fail hold/func/FF: -0.13962 ns, g_slice[5].u_wb_stage.g_entry[1].entry[173] to g_slice[5].u_wb_stage.west_data[186]/SI; 4575 of 53620 endpoints miss
  fail setup/func/TT: -0.13568 ns, scan_in[6] to g_slice[0].u_slice/scan_in[6]; 563 of 53630 endpoints miss
  fail slew/func/SS: 4104 pins over; worst load_slew66600/A 0.314 ns (at most 0.12)

Both are open on the pending list; of the electrical check only the six slew items (two modes, three corners) fail.
The clocks check passes but for port skew: 8 of 945 port registers are more than 35.45 ps off their mean, the worst a feeder address register 53.8 ps after it at SS.
Not run on R10: the rest of the whole sign-off, flat timing and the scan shift simulation of the top.
The routed picture is ``R10_rast_top_routed.png``.
