F1: flat timing across the hierarchy
====================================

The routed top of R4 was timed with all eight routed R5 slice netlists and the slice's extracted
parasitics under each instance, one corner and mode a session (``make flat-timing``).
The constraints are the top's own; they are read again once the clock tree's arrivals are known,
since the port budgets count from the mean arrival at the port registers.
Each session takes about half a minute.

==================================  ==================  ================  ================  ================
figure                              func, SS            func, FF          shift, SS         shift, FF
==================================  ==================  ================  ================  ================
setup WNS / TNS                     -171.0 / -132.2 ns  +40.7 / 0         -41.2 / -0.12 ns  +325.2 / 0
hold WNS / TNS                      -7.8 / -0.02 ns     -17.4 / -9.09 ns  -7.8 / -0.02 ns   -17.4 / -9.09 ns
flip-flop arrivals on clk           615.7 to 675.9      407.1 to 451.9    as func           as func
skew, nominal / with OCV            60.2 / 148.0        44.8 / 102.7      as func           as func
insertion, nominal / with OCV       675.9 / 709.7       451.9 / 474.5     as func           as func
==================================  ==================  ================  ================  ================

The eight slices' 17,048 flip-flops each are clocked 615.7 to 654.4 ps at SS, 22.5 ps apart within a
slice, and the top's own flip-flops 629.0 to 675.9 ps, so the tree builder's balance of the slices by
their timing views holds: the spread across the hierarchy is 60.2 ps against the 120 ps limit.
The insertion delay misses the 650 ps limit by 26 ps at SS (R4).

Against the top's timing on the slice views (R4), flat setup at SS is the same (-171.0 ps, on the
gather row buffers), and flat hold is 3.7 ps worse at SS (-7.8 against -4.1 ps) and 1.7 ps worse at
FF (-17.4 against -15.7 ps).
The worst flat hold ends are the gather's write data registers at SS and the feeder's read data
input registers at FF, whose input budgets count from the mean clock arrival with 5% OCV on both
sides; on the views, the worst at SS is a chain stage's scan input.
Hold inside a slice stays met.
The shift mode's setup miss at SS lies on the same overflowed routes as the functional one.

The bad case runs the functional constraints with a 500 ps clock and fails on setup
(``make flat-timing-bad``).
Once the top's flat misses were listed in the pending list, the bad case printed them as open and
passed; it now reads an empty pending list, as the layout check's bad case does too.
F1 changes no layout; its pictures are those of R4 (``R4_rast_top_routed.png``) and R5 (``R5_rast_slice_routed.png``).
