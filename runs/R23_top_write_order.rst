R23: the top rebuilt for the write port's address order, and the clock checks with OCV
=======================================================================================

The gather head let the first beat of a write burst go only once the burst's address had been taken: its address credit counted the registered handshake ``fab_awvalid && fab_awready``.
AXI4 lets the slave wait for ``WVALID`` before it raises ``AWREADY`` (AMBA AXI and ACE Protocol Specification, A3.3.1).
With such a slave the first row's address stood on the port with ``fab_awvalid`` at 1, ``fab_wvalid`` stayed 0 and the frame never ended.
The bench could not show it, since its memory model reported a first beat taken before its address as an error, which is the slave's own choice.

Fix (commit ``e52cdcd``): the credit counts the addresses loaded into the address port register, ``aw_load && (aw_skid_valid || aw_push)``, still registered, so ``fab_awready`` reaches only the address port as before.
A burst's address is on the port at least two cycles before its first beat, and neither valid waits for a ready of its own burst.
The bench (commits ``db75ce6`` and ``953f814``) now checks only that the address of burst n is on the port or taken when the first beat of burst n is offered, and frame 3 of ``test=write_stall`` uses a slave that raises ``fab_awready`` and ``fab_wready`` only after it has seen the burst's first ``fab_wvalid``:

==========================================  ==================================  ==================================
gather head                                 at 2 pixels per clock               at 4 pixels per clock
==========================================  ==================================  ==================================
commit ``9c02ea1`` (credit on AW taken)     BENCH FAIL, frame 3 not ended       BENCH FAIL, frame 3 not ended
                                            after 12,028 cycles, no burst       after 12,029 cycles
commit ``e52cdcd``                          frame 3 in 3,211 cycles, 266 first  frame 3 in 3,212 cycles, 251 first
                                            beats taken ahead of their address  beats taken ahead of their address
==========================================  ==================================  ==================================

The clock tree repair stage moves a scan flip-flop whose clock edge is over 60 ps to the nearest leaf of its clock, and it matched leaves only by the list of clock names, so a register behind a clock gate could move to an ungated leaf or to a gate with another enable.
Each leaf now carries the gate that it hangs from, found by walking up the tree's buffers and inverters, a register is offered only leaves under its own gate, and the move stops the stage if the gate would change (commit ``1ec4fa9``).
``make clock-move-bad`` offers a gated register of the slice's tree stage a leaf under the clock root:

.. code-block:: text

   clock move bad case: clock: refused to move u_back.u_writeback.gen_lower\[0\].slot\[0\]$_DFF_P_ from the leaf
     clknet_leaf_0__016303_ under gate:u_back.u_writeback.gen_lower\[0\].u_gate.u_icg to the leaf
     clknet_leaf_11_clk under root:clk
   clock move bad case: refused, as it should

The stage moved no register in the slice and none in the top of R23, so the slice rebuilt from the same netlist is the R8 layout (same setup, hold and router figures).

The gate-level simulation of sign-off had failed all 24 runs at cycle 0 since the bench's link partners took their reset through two release flip-flops cleared on the falling edge of ``rst_n``.
Gate-level runs start every variable at random or at all ones, and with ``rst_n`` starting at 0 there is no falling edge, so the memory model left reset on the first edge and checked ports that the core's synchronized reset had not yet defined.
The partners are now in reset whenever ``rst_n`` is low (commit ``953f814``), and the same RTL bench built with a random start failed the same way before the change.

R23 layout
----------

R23 is the flow of R22 (commit ``c787ea0``) with the new tree repair stage, on the netlist with the new gather head (55,955 cells synthesized against 55,899).
The head's region is 75.8% full after electrical repair.
The small change of netlist gave another placement, and its route is worse than R22's at the spine's west end and in the west channel.
The figures below come from ``make final-timing-rast_top`` and ``make layout-checks-rast_top``.

.. figure:: R23_rast_top_routed.png
   :width: 600

   The routed top of R23 (``make image-routed-rast_top``).

====================================  =======================  =======================
figure                                R22                      R23
====================================  =======================  =======================
global route over capacity            4.8%, up to 145%         4.5%, up to 138%
setup WNS at SS after global route    -293.7 ps                -261.9 ps
hold cells put in behind the tree     5,359                    5,859
router markers after four passes      7,164                    12,596
setup WNS / TNS at SS                 -229.7 ps / -134.8 ns    -198.8 ps / -116.2 ns
setup WNS at FF                       -21.6 ps                 +19.4 ps
hold WNS at SS / FF                   +6.4 / -44.0 ps          -54.6 / -66.9 ps
insertion delay at SS, nominal        618.8 to 698.1 ps        646.3 to 744.2 ps
insertion delay at SS with OCV        733.0 ps                 781.4 ps
flip-flop skew, nominal               79.3 ps                  97.9 ps
flip-flop skew with OCV, credited     not measured             175.0 ps
slowest clock edge                    155.0 ps                 217.8 ps
slowest clock gate output             75.6 ps                  61.6 ps
hold buffers / SLVT                   2.52% / 8.4%             2.76% / 8.0%
cells routed                          96,151                   98,788
track budget, cuts over 60%           18 of 34, 97.3%          17 of 34, 92.4%
====================================  =======================  =======================

Of the 12,596 markers 11,736 lie between x = 0 and 200 um at y = 120 to 240 um, where the head's logic fills the spine's west end, and 1,814 of those within 40 um of the west edge beside the fabric pins; 352 lie east of x = 240 um.
The worst setup path runs from the write row contexts through the address skid and the port multiplexers into ``u_gather.fab_awaddr[16]``.
Hold misses at the write data port registers: ``fab_wready`` is timed from the register at the mean clock arrival (601.9 ps early at SS) and the port register captures at 730.2 ps, with no common path credited, and the hold repair could not add delay there without losing setup.
At FF the slices' ``wb_data`` outputs into the chain stages miss by up to 61.0 ps as in R22.

Clock checks with OCV
---------------------

The layout check and the flat timing now judge insertion delay at the latest late arrival with the 5% derates, and skew as the worst over every pair of flip-flops of the core clock, one late and the other early with the derates, less the late-minus-early arrival at the pin where their clock paths part.
On the slice the credit matched the timer's common path pessimism removal on eight setup and hold paths.
Before, both compared nominal arrivals with the limits, and the skew check took the earliest early against the latest late arrival with no credit.
The hold buffer share is judged strictly under 7%, and the flow slack step reads each level's FF report as well as its SS report.

==============================  =====================  =====================  ===============================
figure                          slice (R8 rebuilt)     top (R23)              flat, top and slices (R23)
==============================  =====================  =====================  ===============================
insertion delay, nominal        206.8 to 265.5 ps      646.3 to 744.2 ps      587.2 to 744.2 ps
insertion delay with OCV        278.7 ps (share 250)   781.4 ps               781.4 ps at SS, 628.6 ps at FF
skew, nominal                   58.6 ps                97.9 ps                156.9 ps
skew with OCV, credited         85.5 ps (limit 60)     175.0 ps               221.9 ps at SS, 200.2 ps at FF
==============================  =====================  =====================  ===============================

The slice's pair is a writeback row buffer register late at 278.7 ps against an edge evaluator register early at 184.8 ps, 57.7 ps apart nominally, whose paths part at the tree's second level, where 8.4 ps is credited.
The flat pair is a feeder queue register of the top late at 781.4 ps against an edge evaluator register of slice 6 early at 507.2 ps, parting at ``clock_trunk_5``.
Every one of these misses stands in the pending list.

Flat timing on R23 (``make flat-timing``): setup -198.8 ps at SS in func (TNS -80.4 ns), +51.7 ps at FF; hold -119.8 ps at SS and -125.2 ps at FF, on ``fab_wready`` into the write data port registers; shift setup -7.3 ps at SS on one of the crossing's shadow registers.
The bad cases of the flat timing refuse the 500 ps clock and the edge limits just above the nominal figures.

Whole sign-off W7
-----------------

Both levels were run through sign-off again on this build, the slice first (commit ``1d30d94``, four cores) and then the top (commit ``aeb2d72``, ten cores, 81 minutes); the commits between them changed documents and the pending list only.
The slice gives SIGNOFF PASS with 29 checks and the figures of W5 (setup +30.3 ps at SS, hold +2.0 ps at FF, 16 pixels per clock).
The top gives SIGNOFF OPEN for the first time: every check that fails is a miss that the pending list names, and 24 pass, among them gatesim (24 of 24 runs), crossings, clocks (16 of 16), equiv, rtl, ir and levels.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 663 s
   OPEN  slack        26 of 36 items passed, 943 s
         fail setup/func/SS: -0.19639 ns (at least 0), u_gather.g_row[0].u_row.ctx_rows[0][4]$_DFFE_PP_/QN
           to u_gather.fab_awaddr[16]$_DFFE_PP_/D; 2143 of 56485 endpoints miss, by 113.8 ns in all
         fail hold/func/SS: -0.051206 ns (at least 0), fab_wready to u_gather.fab_wdata[470]$_DFFE_PP_/D
         fail hold/func/FF: -0.067071 ns (at least 0), g_slice[4].u_slice/wb_data[176] to
           g_slice[4].u_wb_stage.own_q_data[176]$_DFF_P_/D; 3266 of 56260 endpoints miss
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 1114 pins over; worst _062763_/B1 0.3307 ns (at most 0.12)
   OPEN  lvs          6 of 7 items passed
         fail shorts: 881 shorts: fab_araddr[0] to net79244 to scan_out[1] to scan_out[5], ...
   PASS  ir           drop/VDD 1.2681 % (at most 1.5), drop/VSS 1.2196 % (at most 1.5)
   OPEN  drc          3 of 12 items passed (M4.S.2 734, V6.S.1-2-3 759, M6.S.2 558, M5.S.2 268, ...)
   OPEN  routing      4 of 46 items passed (3801 shorts)
   PASS  levels       1 of 1 items passed
   SIGNOFF OPEN rast_top (not signed off): 24 passed; open: routing, drc, lvs, slack, electrical, record

==============================  ==========================  ==========================
figure                          W6 on R22                   W7 on R23
==============================  ==========================  ==========================
verdict                         FAIL, 20 checks pass        OPEN, 24 checks pass
setup at SS / TT / FF           -226.1 / -93.1 / -21.6 ps   -196.4 / -24.3 ps / met
hold at SS / TT / FF            met / -21.1 / -47.7 ps      -51.2 / -56.7 / -67.1 ps
pins over 120 ps at SS          1,467, worst 242.6 ps       1,114, worst 330.7 ps
LVS shorts                      787                         881
DRC rule classes                8                           9
gatesim                         0 of 24                     24 of 24
IR drop of the top, VDD / VSS   passes                      1.268% / 1.220%
==============================  ==========================  ==========================

With the slice's 0.681% the two levels drop 1.949% together against 2.5% (``make ir-split``).
The project's own checks were run one by one on this build and pass or are open on listed rows: layout checks of both levels, floorplan, scan shift, four-state, flat timing, IR split, track budget, both equivalence proofs and the top's hand-off files (12 of 12).
``make signoff`` was not run as one command, and the B0 ECO of the slice was not run again, since the slice's layout is unchanged.
