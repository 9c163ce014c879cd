R19: the slices' grid straps off their upper pin edges
======================================================

R18 left 15,000 router markers on the top.
Read by place, about 6,000 of them stood within 0.3 um of two lines, y = 163.0 um (the south row's spine edge) and y = 326.1 um (the north row's shader edge), spread evenly over all eight slices.
These are the slices' upper edges, and the slices' macro grid puts one VSS strap on M6 at 162.756 to 163.044 um and at 325.836 to 326.124 um, over the pins of those edges, because the slice is exactly 14 mesh pitches (151.2 um) tall and the pair pattern that is centred on the slice's supply pins reaches the upper edge.
The lower edges get no such strap, since the pair that would fall there starts outside the slice and pdngen drops it.
At those pins the router left 2,549 M6 shorts against VSS and 2,619 M5 spacing markers against the slice's abstract, all of the kind that later passes cannot move.

The fix takes every M6 strap of the slices' grid within 1 um of a slice's edge, and the vias under and over it, out at the start of the global route stage (8 straps and 576 vias).
Placement keeps the full grid: the placer reads the grid's blockages, and drawing the grid without those straps from the start gave other placements, which routed far worse (below).
Sign-off's IR check passes on R19 as on R18 (below).

Runs
----

All on the R18 netlist and flow, four threads, at commit ``5f99404`` unless named.

* On R18's routed database: two further passes of the router (13,687 markers, after which it stopped with no gain), the router's own marker repair (15,587 left after 20 s), and a pass of the tree builder's repair of routed trees (its round was taken back: skew 248.2 to 246.0 ps, hold -113.3 to -109.4 ps, with 5,663 broken connections after its reroute). None of them is kept.
* On R18's global routes, with the edge straps removed: detailed routing from the start left 11,067 markers after four passes, against R18's 15,042, with the edge markers down from about 6,000 to 3,364. A fifth pass took 16 minutes and left 9,069, a sixth 9,483. The flow keeps four passes.
* The grid drawn without the edge straps from the floorplan on: the placer's draw overflowed 8.9% of the die at global route (up to 153%, setup -378.4 ps) and the router had 194,312 markers after four passes, so the run was stopped. A second draw of the placer (another seed) overflowed 5.9% (up to 152%, setup -320.2 ps) and left 146,263 markers after the first pass; it was stopped too.
* R19: the straps go before global route, on the R18 placement.
* ECO rounds on R19's route (three rounds of the ECO stage, as the slice takes them, in a scratch copy): the rounds' routes left 12,260, 27,866, 17,857 and 45,572 violations, and timing ended at setup -170.3 ps (TNS -135.7 ns) and hold -108.2 ps. The top keeps no ECO rounds, as after run R16.

==========================================  ==================  =================
figure                                      R18                 R19
==========================================  ==================  =================
global route over capacity                  5.9%, up to 145%    5.8%, up to 149%
setup WNS at SS after global route          -239.9 ps           -221.1 ps
router markers                              15,000              13,286
setup WNS / TNS at SS                       -176.0 / -106.1 ns  -167.2 / -77.7 ns
setup WNS at FF                             +35.5 ps            +36.4 ps
hold WNS at SS / FF                         -111.1 / -112.1     -128.6 / -110.2
flip-flop skew at SS                        99.9 ps             92.3 ps
insertion delay at SS, with OCV             719.4, 755.4 ps     735.1, 771.9 ps
slowest clock edge                          173.3 ps            144.8 ps
hold buffers / SLVT                         0.41% / 7.2%        0.41% / 7.2%
cells routed                                112,135             112,135
==========================================  ==================  =================

The figures are the flow's final timing on extracted wires and the layout checks (``make final-timing-rast_top layout-checks-rast_top``).
R19's worst hold path at SS runs from ``fab_rdata[71]`` into ``u_feeder.r_data[71]``: the input's budget counts from the early arrival of the register nearest the mean (606.7 ps), and the port register is clocked late (751.3 ps), 145 ps apart with the 5% derates, as the top's register trees grow once routed (R18).

Flat timing on R19 (``make flat-timing``): setup -167.2 ps at SS and +53.1 ps at FF in func, +54.9 ps at SS in shift; hold -194.4 ps at SS and -165.5 ps at FF; flip-flop arrivals 582.4 to 735.1 ps at SS (152.8 ps apart) over 146,989 flip-flops, 771.9 ps with OCV.

Sign-off's IR check alone on R19 (``--only ir``, 30 minutes) passes: 0.790% on VDD at a feeder register by the west edge and 1.496% on VSS at a clock delay cell at (164.0, 146.3) um, against the top's 1.5% share (R18: 0.790% and 1.498%).
With the slice's 0.681% that is 2.177% for both levels together, against 2.5%.

Sign-off's slack and electrical checks on R19 (``--only slack,electrical``, four threads):

::

  OPEN  electrical   7 of 13 items passed, 1374 s
  fail slew/func/SS: 1626 pins over; worst _103463_/A 0.307 ns (at most 0.12)
  fail slew/func/FF: 39 pins over; worst _103463_/A 0.2471 ns (at most 0.12)
  OPEN  slack        28 of 36 items passed, 1380 s
  fail setup/func/SS: -0.15423 ns (at least 0), u_gather.w_skid_valid$_DFFE_PP_/QN to u_gather.fab_wdata[235]$_DFFE_PP_/D; 1873 of 55017 endpoints miss, by 86.45 ns in all
  fail setup/func/TT: -0.017462 ns (at least 0), fab_wready to u_gather.fab_wstrb[30]$_DFFE_PP_/D; 18 of 55017 endpoints miss
  fail hold/func/SS: -0.12892 ns (at least 0), fab_rdata[71] to u_feeder.r_data[71]$_DFF_P_/D; 729 of 55071 endpoints miss
  fail hold/func/FF: -0.11212 ns (at least 0), fab_rdata[218] to u_feeder.r_data[218]$_DFF_P_/D; 3327 of 55071 endpoints miss

Against R18's sign-off: setup at SS from -161.1 to -154.2 ps on 1,873 ends (2,309), setup at TT -17.6 to -17.5 ps, setup at FF met; hold at SS from -112.9 to -128.9 ps, at FF from -115.0 to -112.1 ps; pins over the transition limit at SS 1,626 against 1,687.

What is left at the pin edges: 2,450 M5 spacing markers, all at the north row's shader pins.
The top's M6 tracks lie at 0.016 + 0.064k um, so at the south row's shader pins (11.88 to 11.964 um) a track runs through the middle of each pin, while at the north row's (326.076 to 326.16 um) the nearest track is at 326.096 um, and the via onto it reaches below the pin to within 0.02 um of the abstract's blockage, which starts 0.12 um inside the slice edge.
The via's M5 reaches 0.036 um on either side of its track, so a track offset that keeps every edge's via within its pin or outside the slice clears them, and 0.028 um (for the four pin edges at 11.88, 163.08, 174.96 and 326.16 um) is one.
On R19's global routes with the M6 tracks moved from 0.016 to 0.028 um and the routes redone (four passes, scratch copy), the north row's shader edge fell from 2,715 markers to 206, but the route elsewhere came out different and the total rose from 13,292 to 14,216 (west channel 2,351 to 4,333, x = 120 to 240 um 5,492 to 6,780), so the change is not in the flow yet.
A deeper notch in the slice's abstract would do the same, but it changes the slice's hand-off views and what the placer sees.

Not run on R19: the top's whole sign-off (DRC, LVS, routing, parasitics), the clocks check and the hand-off check.
