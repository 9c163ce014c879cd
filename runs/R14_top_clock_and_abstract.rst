R12 to R14: the top's clock estimate and the slice abstract's M5 pins
=====================================================================

R11 left the top's registers clocked 646 to 800 ps at SS on the routed layout, against the 533 to 607 ps that the tree stage balanced them to, because the tree stage estimated clock wires on M7 while the register trees route on M2 to M5 in the channels.
It also left 1,419 router shorts between top wires and the slices' M5 blockage, each a few nanometres past the end of an M5 pin on a slice's long edge.
Three layouts of the R11 netlist followed, each changing the flow only:

* R12: clock wires estimated on M5, and leaf clusters of 30 um tried before 60 um;
* R13: the M5 estimate with 60 um clusters, and the slice abstract's M5 blockage opened in front of the M5 edge pins (``flow/notch_abstract.py``: a notch 0.12 um deep and one spacing wider than the pin on either side, left closed at 19 of 727 pins where another net's M5 wire of the routed slice comes within a spacing);
* R14: the M5 estimate with 30 um clusters first, and the notched abstract. R14 is the layout of the flow at the commit of this record.

============================================  ==================  ==================  ==================  ==================
figure                                        R11                 R12                 R13                 R14
============================================  ==================  ==================  ==================  ==================
global route over capacity                    5.5%, up to 150%    5.3%, up to 149%    7.1%, up to 151%    6.0%, up to 148%
router markers                                15,556              12,886              36,251              16,607
shorts with a slice's blockage                1,419               not counted         0                   61
setup WNS / TNS at SS                         -265.7 / -139.3 ns  -213.0 / -119.1 ns  -230.3 / -161.9 ns  -213.3 / -126.0 ns
setup WNS at FF                               -25.0 ps            -42.7 ps            -63.1 ps            -49.9 ps
hold WNS at SS / FF                           -113.0 / -113.7     -138.7 / -133.0     -125.0 / -122.4     -117.8 / -122.0
flip-flop skew at SS                          146.6 ps            177.1 ps            not checked         177.2 ps
insertion delay at SS with OCV                800.4 ps            854.1 ps            not checked         839.3 ps
slowest clock edge                            133.7 ps            164.3 ps            not checked         162.1 ps
hold buffers / SLVT                           0.25% / 8.4%        0.41% / 9.8%        not checked         0.63% / 9.2%
cells routed                                  113,265             113,349             not counted         114,189
============================================  ==================  ==================  ==================  ==================

The figures are the flow's final timing on extracted wires and the layout checks (``make layout-checks-rast_top``).
The notch removes the slice-edge shorts (61 remain, at the 19 pins left closed and their neighbours).
The M5 estimate gains about 50 ps of setup at SS, but with 30 um clusters the trees grow a level and the clock figures lose 30 to 50 ps; with 60 um clusters (R13) global route came out 1.6 points worse and the router left more than twice the markers.
The runs differ in global route by more than the settings explain, so the placement's own variation is of the same size as these changes, and none of them moves the top near closure: the head's logic still fills the channels around column 0 (track budget: 17 of 34 cuts over 60% on R14).

Of R14's 16,607 markers, 8,380 lie in the west channel and over column 0, 5,535 over column 1 and 2,732 east of it; 2,551 are shorts with a supply net and 3,723 between signal nets.
The routed picture is ``R14_rast_top_routed.png``; R12 and R13 were laid out in the same scratch build before R14 and their databases were not kept, so they have figures but no picture.

Sign-off's slack, electrical, clocks, equiv and rtl checks on R14 (``--only``, 54 minutes at 6 threads):

::

  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  fail setup/func/SS: -0.20943 ns, u_gather.g_row[1].u_row.read_select[0]$_DFFE_PP_/QN to u_gather.fab_wdata[449]$_DFFE_PP_/D; 2217 of 54830 endpoints miss
  fail hold/func/FF: -0.12269 ns, u_gather.aw_skid_addr[13]$_DFFE_PP_/QN to u_gather.w_skid_data[165]$_DFF_P_/SI; 3783 of 54820 endpoints miss
  fail slew/func/SS: 1702 pins over; worst rebuffer14541/A 0.3466 ns (at most 0.12)
  fail port_skew/func/SS/clk: 0.039389 ns (at most 0.03545), u_gather.fab_wdata[255]$_DFFE_PP_/CLK at 0.7156, mean 0.6762; 53 of 945 port registers over

The same checks on R11 passed clocks (port skew within 35.45 ps) and failed setup by 257.3 ps and hold by 120.1 ps at SS.
The hold misses at FF are scan inputs of the write skid, whose registers sit behind the top's one clock gate and are clocked last (780 to 800 ps at SS on R11).
Flat timing on R14 (``make flat-timing``): setup -256.4 ps at SS and -71.9 ps at FF in func, hold -192.7 ps at SS and -170.9 ps at FF, skew 229.1 ps over 146,863 flip-flops.
