R15 to R18: the gather's row output stage, the scan setup exception and the slices' reset on M6 and M7
======================================================================================================

R14 left the top with setup at -213.3 ps at SS, from the head row's read selects into the write data port register through the beat buffers' read multiplexers and the port's row and skid multiplexers in one cycle, and with its registers clocked up to 177 ps apart, the latest the write skid behind the top's one clock gate.
This set of runs changes the gather head, then the constraints and the slices' reset net.
All four were laid out on a new machine, from a clean build, at four threads.

* R15: the flow and RTL of R14 (commit ``cafe189``) again. From a clean checkout ``make final-rast_top`` synthesized the top before the slice's timing view existed, and that first layout left 38,505 router markers. Since commit ``6dd209c`` the top's synthesis waits for the view. With the view, the layout repeats R14 exactly (16,607 markers, -213.3 ps, -117.8 ps), so the flow is repeatable across machines at a fixed thread count.
* R16 (commit ``78445ce``): a register stage for each row between its beat buffer and the port multiplexers, so that the read multiplexer and the port's row and skid multiplexers each take a cycle; the beat buffer falls from six beats to five, which keeps the storage, and the write skid loads whenever it is empty, on an enable in place of the top's one clock gate. ``test=store`` takes 11,565 cycles against 11,537, 126 cycles a tile pass, with the write port busy in every cycle in which two passes are open; the bench passes 24 of 24 runs and the top's quick sign-off (design, bench, coverage, mutants 2 of 2) passes.
* R17: R16's commit with a copy of the head row and of the skid's valid for each 64 bits of the port (the change of commit ``261bbc4``, taken out again in ``38dbb7f``).
* R18 (commit ``1288e63``): R16, with the setup of the paths from the scan ports into the slices' scan pins timed in the shift mode alone, and the slices' reset net on M6 and M7 from electrical repair on (``route_upper_nets`` in the top's region script).

==========================================  ==================  ==================  ==================  ==================
figure                                      R15 (as R14)        R16                 R17                 R18
==========================================  ==================  ==================  ==================  ==================
global route over capacity                  6.0%, up to 148%    6.2%, up to 147%    8.5%, up to 154%    5.9%, up to 145%
setup WNS at SS after global route          -270.3 ps           -289.0 ps           -397.4 ps           -239.9 ps
router markers                              16,607              38,996              118,232             15,000
setup WNS / TNS at SS                       -213.3 / -126.0 ns  -225.7 / -132.0 ns  -362.0 / -238.2 ns  -176.0 / -106.1 ns
setup WNS at FF                             -49.9 ps            -30.4 ps            -125.2 ps           +35.5 ps
hold WNS at SS / FF                         -117.8 / -122.0     -102.5 / -107.4     -23.2 / -63.2       -111.1 / -112.1
flip-flop skew at SS                        177.2 ps            81.1 ps             100.2 ps            99.9 ps
insertion delay at SS, with OCV             799.3, 839.3 ps     692.0, 726.6 ps     734.6, 771.3 ps     719.4, 755.4 ps
slowest clock edge                          162.1 ps            126.3 ps            147.4 ps            173.3 ps
hold buffers / SLVT                         0.63% / 9.2%        0.37% / 8.2%        1.78% / 8.7%        0.41% / 7.2%
cells routed                                114,189             111,711             116,808             112,135
==========================================  ==================  ==================  ==================  ==================

The figures are the flow's final timing on extracted wires and the layout checks.
R18's final timing and layout checks read the constraints again after the extraction (commits ``a33f9e1`` and ``ce29665``), so that the port budgets count from the mean clock arrival on the routed wires; read before it, as for R15 to R17, the reference register was taken from estimated clock wires, and R18 showed a hold miss of -150.2 ps and a setup TNS of -81.0 ns instead.

What R16 changed: the write skid's registers no longer sit behind a clock gate of their own, and the flip-flop skew fell from 177.2 to 81.1 ps, the insertion delay from 799.3 to 692.0 ps.
The write data paths no longer lead the worst list, but the route got no better (38,996 markers), and two classes came to the top: the paths from the scan ports into the slices' scan pins (-225.7 ps in the functional mode) and the slices' reset from the synchronizer at the middle of the die to the east slices (-220.6 ps), where repair had spaced its repeaters about 20 um apart for the lower layers.

What R17 showed: the select copies add 16 registers and their wiring in the channels around column 0, and global route overflowed 8.5% of the die; the router left 118,232 markers.
The copies were taken out.

What R18 changed: with ``scan_en`` at 0 no slice selects its scan inputs, and the equivalence proof of the routed top with ``scan_en`` at 0 against the RTL, whose slices read no scan input, shows that these paths reach no register or port, so their setup is a false path in the functional mode and is timed in the shift mode, where it passes (flat timing, +24.4 ps at SS).
The slices' reset lost its 13 placement buffers and took M6 and M7 before electrical repair, and its worst path fell from -220.6 ps (R16) to -90.7 ps.
At placement the worst path of the top fell to -62.2 ps (R16: -149.8 ps), and after the route setup at SS is -176.0 ps, 37.3 ps better than R14, with setup met at FF; the router's markers fell to 15,000.

Where R18's misses lie (final timing at SS, endpoints grouped by register):

::

     512   -176.0  u_gather.fab_wdata[*]
      40   -159.5  u_gather.fab_awaddr[*]
      23   -158.5  u_gather.aw_skid_addr[*]
     297   -150.4  u_gather.g_row[*].u_row.g_entry[*].low[*]
     265   -138.3  u_gather.q_data[*][*]
       4    -90.7  g_slice[*].u_slice/rst_n
     hold at FF:
      53   -112.1  g_slice[*].u_wb_stage.g_entry[*].entry[*]  (scan input)
     968   -107.3  g_slice[*].u_wb_stage.own_q_data[*]        (from the slices' wb_data pins)
     256    -89.4  u_feeder.r_data[*]                         (fabric read data port registers)

The write data path now runs from the skid's valid through its fanout tree to the skid and port multiplexers and then over about 300 ps of repeated wire to the port registers beside their pins at the west edge.
The hold misses are skew: once routed, the top's register trees clock its registers 620 to 719 ps, about 100 to 170 ps later than the tree stage balanced them (532 to 552 ps against the slices' 526 ps), while the slices' registers move by about 35 ps; so paths from the slices into the top's chain stages, and scan hops between registers of different trees, miss hold.
Of R18's markers, 3,215 lie in the west channel, 7,465 between x = 120 and 240 um, over the east part of column 0, its column channel and the west part of column 1, and about 3,400 east of it; the picture (``R18_rast_top_routed.png``) shows the head's horizontal wiring over slices 0, 4, 1 and 5.

ECO rounds on the routed R16 top (two rounds of the ECO stage, as the slice takes them, in a scratch copy): the first round added 4,011 hold buffers and repair, the route left 29,680 violations, and the round was undone; the second kept 2,770 changed cells and ended at setup -223.0 ps and hold -107.1 ps, no better than before.
On a route this crowded the ECO cannot place its cells, so the top's flow keeps no ECO rounds.

Flat timing on R18 (``make flat-timing``): setup -176.0 ps at SS and +78.6 ps at FF in func, +24.4 ps at SS in shift; hold -176.0 ps at SS and -147.2 ps at FF; skew across the hierarchy 158.7 ps at SS over 146,989 flip-flops; latest arrival 719.4 ps, 755.4 ps with OCV.

Sign-off's slack, electrical, clocks, equiv and rtl checks on R18 (``--only``, four threads):

::

  PASS  equiv        6 of 6 items passed, 139 s
  PASS  rtl          6 of 6 items passed, 230 s
  OPEN  electrical   7 of 13 items passed, 1246 s
  fail slew/func/SS: 1687 pins over; worst _116777_/B1 0.2938 ns (at most 0.12)
  fail slew/func/FF: 43 pins over; worst _116777_/B1 0.2367 ns (at most 0.12)
  OPEN  slack        28 of 36 items passed, 1251 s
  fail setup/func/SS: -0.16105 ns (at least 0), u_gather.w_skid_valid$_DFFE_PP_/QN to u_gather.fab_wdata[140]$_DFFE_PP_/D; 2309 of 55017 endpoints miss, by 97.53 ns in all
  fail setup/func/TT: -0.017636 ns (at least 0), fab_wready to u_gather.fab_wstrb[3]$_DFFE_PP_/D; 129 of 55017 endpoints miss
  fail hold/func/FF: -0.11496 ns (at least 0), g_slice[1].u_wb_stage.g_entry[1].entry[102]$_DFFE_PP_/QN to g_slice[1].u_wb_stage.g_entry[0].entry[140]$_DFFE_PP_/SI; 3376 of 55071 endpoints miss
  FAIL  clocks       16 of 17 items passed, 8476 s
  fail pending/*: nothing fails under the pending row rast_top:clocks: remove the row

The clocks check's every measured item passes on R18, among them the port skew, within its 35.45 ps (R14: 39.4 ps, with 53 of 945 port registers over); it failed only on the pending row that R14 had left for it, which is removed.
Against R14's sign-off: setup at SS from -209.4 to -161.1 ps, setup at TT from -91.6 to -17.6 ps, setup at FF now met, hold at FF from -122.7 to -115.0 ps, and the output setup miss at ``scan_out[5]`` (-125.4 ps) gone with the exception; pins over the transition limit at SS 1,687 against 1,702.

Sign-off's IR check alone on R18 (``--only ir``, 30 minutes) passes: 0.79% on VDD at a feeder register by the west edge and 1.50% on VSS at a clock delay cell at (164.0, 146.3) um, against the top's 1.5% share; it failed only on the pending row left from run I1, which is removed.
The project's IR split check on that report and on sign-off's IR check alone on the slice (0.681% on VDD) passes: 2.180% for both levels together against 2.5%.

``make track-budget-rast_top`` on R18: 13 of 34 cuts over 60% of their tracks, worst 103.7% in the west channel's north half (R14: 17 of 34, worst 129.7%).

Not run on R18: the top's whole sign-off (DRC, LVS, routing, parasitics) and the hand-off check.
