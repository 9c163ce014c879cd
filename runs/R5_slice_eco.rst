R5: slice ECO on the routed database
====================================

The whole sign-off run on the R3 slice passed every check but two:

::

  FAIL  electrical   fail slew/func/SS: 3 pins over; worst u_back.u_early_depth.u_depth_bank1.u_macro/wdata_in[61]
                     0.1337 ns (at most 0.12), rebuffer12765/A 0.1273 ns (at most 0.12)
  FAIL  gatesim      nothing fails under the pending row rast_slice:gatesim: remove the row

Detailed routing had lengthened three nets past what global route foresaw.
A new flow stage (``11_eco``) repairs slew, capacitance, setup and hold on extracted wires, routes
each round again and keeps a round only where it gains; the finish stage then reads its database.
On the slice it resized three cells and added seven buffers in two rounds, and the pins over the
limit went from four to none:

::

  RCX-0910  Routed: setup slack 14.396, total 0.000, hold slack 4.975, pins at or over limits 4.
  RCX-0911  Round 2 kept: setup slack 14.396, total 0.000, hold slack 7.649, pins at or over limits 0.

The round also padded hold to the flow's margin, so the hold buffers rose from 2.74% to 3.35% of the
cell area.
The gatesim row left the pending list.

==========================================  ==============  ==============
figure (commit ``efa6efe``)                 R3              R5
==========================================  ==============  ==============
setup WNS at SS, flow on extracted wires    +14.4 ps        +14.4 ps
hold WNS at SS / FF                         +19.6 / +4.8    +22.2 / +7.1
pins over the transition limit              4               0
hold buffers                                2.74 %          3.35 %
SLVT cells                                  6.0 %           5.8 %
cells (layout check count)                  71,693          72,673
router markers                              0               0
==========================================  ==============  ==============

The routed picture is ``R5_rast_slice_routed.png``.
