R4: top through routing to GDS
==============================

The top was taken from its P5 placement through the clock tree, hold repair, global and detailed
routing, fill and the GDS merge, on the views of the R5 slice (commit ``efa6efe``, RTL as at
``63097c5``).
The route does not close.
The layout is carried to GDS and to a whole sign-off run as it stands, so that every class of
violation is known.

Clock tree
----------

The slices are sinks of the tree, which balances each slice's clock pin by the insertion delay in
its timing view, and the top's own flip-flops are balanced to the slice flip-flops behind it.

::

  CTS-0017  Max level of the clock tree: 17.
  CTS-0901  Latency 391.1 - 617.7 ps, skew 226.5 ps, largest slew at a register 47.1 ps

The tree builder joins cells in pairs over the whole 683 x 343 um die from the southwest clock pin.
The trunk reaches the middle of the die at about 230 ps, in hops of about 90 um that the 60 ps
clock transition limit allows, and nine more levels lead to the leaves.
Trials at the clock tree stage (SLVT buffers, clusters of 64 sinks, buffer distance 200 um, a
non-default rule on every level, a higher slew aim) moved the last top flip-flop from 653 ps to
584 ps at best, so the insertion delay sits at the 650 ps limit.

Routing
-------

Global route overflowed before any repair:

::

  GRT-9012  9% of the die asks for more than detailed routing can fill, up to 262% near (282.7, 163.0) um
  GRT-1285  2398 nets must cross the edge of the area from (298.1, 164.7) to (336.9, 177.8) um, but
            at these settings the router counts 1678 tracks across it

The cells fill the channels.
In 10 x 6 um bins, the west channel, the outer channels over column 0 and the column channel east
of it are 96 to 100% full, and the spine west of the middle about 80%; the outer channels over
columns 1 to 3 are 3 to 15% full.
The head's region holds 9,165 um2 of cells on 12,260 um2; the writeback chain stages (7,734 entry
bits), the gather head's row buffers (4,096 bits) and 0.25 to 0.37 of each spine stretch in repair
buffers make most of it.
Letting the head spread into the outer channels over column 1 took placed setup from +1.3 ps to
-368 ps (the gather's response and row pointers), so that was not kept.
This is design review R19, which stays open.

Repair on the overflowed global routes ran for over 35 minutes without an end, so the top goes
to detailed route with its placement repair, which is bounded at 12 passes, and takes no ECO round.
Extraction keeps the shorted nets.

Results
-------

Figures are from the flow's reports on extracted parasitics and from its layout checks.

====================================  =================================
figure                                R4
====================================  =================================
router markers on the final layout    130,536 (50,167 shorts)
setup WNS / TNS at SS                 -171.0 ps / -131.2 ns
hold WNS at SS / FF                   -4.1 ps / -15.7 ps (TNS -5.77 ns)
setup WNS at FF                       +39.2 ps
top flip-flop skew at SS              46.9 ps, 130.5 ps with OCV
insertion at SS                       629.0 to 675.9 ps, 709.7 ps with OCV
slowest clock edge                    83.8 ps, limit 60 ps
hold buffers                          1.12 % of cell area
SLVT cells                            9.2 % (11,090 of 121,029)
====================================  =================================

The worst setup paths end at the gather row buffers and the record spine, whose wires run through
the overflowed channels.
The routed picture is ``R4_rast_top_routed.png``.
The whole sign-off run on this layout is recorded in the README and in ``signoff/pending``.
