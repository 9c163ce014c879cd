F2: flat timing of the R7 top
=============================

The project's flat timing (``make flat-timing``) was run on the routed R7 top with all eight
routed R5 slices and their extracted parasitics, one corner and mode a session.

===================================  ===================  ===================  ===================  ===================
figure                               func, SS             func, FF             shift, SS            shift, FF
===================================  ===================  ===================  ===================  ===================
setup WNS / TNS                      -337.6 / -201.1 ns   +40.7 ps             -203.2 / -0.89 ns    +169.7 ps
hold WNS / TNS                       -156.6 / -58.2 ns    -135.8 / -144.0 ns   -156.6 / -58.2 ns    -135.8 / -143.9 ns
flip-flop arrivals (160,039)         558.5 to 720.7 ps    420.9 to 557.2 ps    558.5 to 720.7 ps    420.9 to 557.2 ps
skew across the hierarchy            162.2 ps             136.3 ps             162.2 ps             136.3 ps
latest arrival with OCV              756.7 ps             585.1 ps             756.7 ps             585.1 ps
===================================  ===================  ===================  ===================  ===================

The top's own timing on the slice views gives the same setup WNS (-337.6 ps) and a hold WNS of
-100.6 ps at SS and -109.2 ps at FF (run R7), so flat hold is 56 ps and 27 ps worse.
Skew across the hierarchy fails at both corners: the routed trunk and register trees come
120 to 150 ps later than at the clock tree stage, unevenly (run R7), where F1 had read 60.2 ps on
the tree builder's own tree.
Every miss stands in the pending list under ``rast_top-flat-``.
The layouts timed are pictured in ``R7_rast_top_routed.png`` and ``R5_rast_slice_routed.png``.
