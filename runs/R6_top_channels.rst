R6: top storage, channels and grid
==================================

Run R4 left the top's route open (design review R19) and its static drop at 3.12% against the
top's 1.5% share (run W1).
R6 takes the top again from synthesis to GDS with three changes, each judged at global route
first, on the views of the R5 slice.

Changes
-------

* Clock gates in place of load multiplexers (commit ``0c488a5``).
  Each entry of a writeback chain stage, each half entry of a gather row buffer and the
  write-data skid load through a kit clock gate, held open by ``scan_en``.
  The top synthesizes to 57,028 cells against 77,824, and its own cell area falls from 12,301 to
  10,392 um2; the flip-flops stay at 24,232.
  Smaller buffers were tried first and dropped: with the column 0 stage at three words the
  ``test=store`` run took 156 cycles for a tile pass against its 136, and with half-size row
  buffers 221 cycles, so the buffering is what the credit loop needs.
* Channels of 12 um all round (commit ``49fdb93``).
  The outer and east channels widen from 7.83 and 7.776 um to 11.88 and 11.664 um, and the die
  grows from 683.424 x 342.9 um to 687.312 x 351 um.
* The chain stages of columns 1 to 3 leave the spine for the inner halves of the column
  channels, all but the registers beside their slice's pins, and the grid takes M1 and M2
  followpins with 0.12 um straps at 3.456 um (commit ``49fdb93``).

Global route
------------

Each step was judged at global route with the same flow settings:

====================================  ==============  ====================================
step                                  over capacity   worst gcell
====================================  ==============  ====================================
R4                                    9.3% of die     262% at (282.7, 163.0)
g1: clock gates, 12 um channels       7%              244% at (310.1, 181.3)
g2: chain entries alone in the        14%             371% at (166.4, 181.3)
column channels
g3: whole chain stages there          8%              244% at (310.1, 181.3)
g4: g3 with the new grid (R6)         9%              245% at (277.0, 181.3)
====================================  ==============  ====================================

In g2 the entries left the spine, but their read multiplexer stayed behind with its loads, so
each stage's entries sent three words' worth of wires back into the spine.
Placing the whole stage beside the spine (g3) emptied the spine stretches of columns 1 to 3 to
10 to 19% at placement, but the overflow stayed where it was.
The new grid takes 15% of the M2 capacity and added about one point.

Detailed route
--------------

The router stopped after six rounds with 136,167 violations, against 130,536 in R4.
The markers by place:

==========================================  ===========
place                                       markers
==========================================  ===========
spine                                       75,841
over the slices, within 30 um of the spine  38,308
west channel                                18,186
column and east channels                    3,675
outer channels                              51
==========================================  ===========

M6 (44,308) and M7 (20,549) carry most of them, then M4 and M2.
Between 1,062 and 1,225 top nets span each column boundary west of the middle within 20 um of
the spine (counted by their pins' extent on the R4 placement), mostly the record bus with its
configuration fields (about 360 bits) and the two writeback chains (2 x 259 bits), beside the
665 pins of each slice's spine edge on both sides.
The 11.88 um spine holds about 430 horizontal tracks on M4 and M6, so most of that traffic must
leave the spine for M6 over the slices, and each such net climbs and jogs on M7 beside the
spine, where the slices' pin rows already take M5.
The placement changes moved cells but not this demand, so R19 stays open: the spine's bus
width, not the top's cell area, now limits the route.

Results
-------

Figures are from the flow's reports on extracted parasitics and from the project's layout checks.

====================================  =================  =================
figure                                R4                 R6
====================================  =================  =================
cells of the top's own                121,029            108,662
cell area of the top's own            not recorded       17,962 um2
router markers                        130,536            136,167
setup WNS at SS                       -171.0 ps          -284.2 ps
setup TNS at SS                       -131.2 ns          -158.0 ns
hold WNS at SS / FF                   -4.1 / -15.7 ps    -68.9 / -68.0 ps
insertion at SS                       629.0 to 675.9 ps  587.2 to 680.6 ps
flip-flop skew at SS                  46.9 ps            93.4 ps
slowest clock edge                    83.8 ps            116.6 ps
hold buffers                          1.12%              3.12%
SLVT cells                            9.2%               12.5%
====================================  =================  =================

Timing is worse than in R4, because the routes through the overflowed spine are longer.
The clock tree is still the tree builder's alone; the trunk is the subject of the next run.
The routed picture is ``R6_rast_top_routed.png``.
