Jalandhar-RAST integration notes
================================

The block is delivered as ``rast_top``, a hard macro that holds the fabric ports, the ring, the feeder, the writeback gather and the spine, with ``rast_slice`` hardened once and placed eight times inside it.
Both levels are handed over as layout, abstract, timing views, netlists, parasitics and constraints, for the A0 and the B0 stepping.
Port behaviour is in the interface specification (Jalandhar-RAST interface), and record, descriptor and surface formats are in the specification.

Figures of the slice come from its layout R24, which passes the sign-off command (SIGNOFF PASS, run W8), the project's own layout check, skew and insertion delay included, and both metal spacing decks over the whole die, the spacing floor and the short edges of M2 and M3 (runs D1 and D2); it passes the sign-off command again with both decks in its DRC (W10).
The top's layout does not close yet, and its figures come from run R24, whose route still leaves router violations (see the README).
Its timing will change when the route closes, so the top's timing should be taken from the views of the run that closes it.

Outline and pins
----------------

==============  ===================  ==============  ===========  ======
level           outline              routing layers  supply pins  layout
==============  ===================  ==============  ===========  ======
``rast_top``    661.392 x 338.04 um  M1 to M7        M7 straps    R24
``rast_slice``  150.768 x 151.2 um   M1 to M5        M5 straps    R24
==============  ===================  ==============  ===========  ======

The top is a wide rectangle with two rows of four slices around a central spine.
M8 and above are free over the whole macro.
The top places the slices in orientations R0 and MX only, so every slice has its spine edge towards the spine.

The top's pins stand on three edges:

=====  =================================================================  =====  =========
edge   pins                                                               count  layers
=====  =================================================================  =====  =========
west   ``clk``, 3.0 um from the southwest corner                          1      M4
west   ``ring_in_*``, ``scan_en``, ``scan_in``, ``scan_out``, ``rst_n``,  1,136  M4 and M6
       ``fab_ar*``, ``fab_r*``, ``fab_w*``, ``fab_aw*``, ``fab_b*``,
       ``ring_clk``, ``ring_out_*`` and ``ring_rst_n``, from south to
       north between 120.7 and 217.2 um
south  ``sh0_*`` to ``sh3_*``, each in front of its own slice             720    M5
north  ``sh4_*`` to ``sh7_*``, each in front of its own slice             720    M5
=====  =================================================================  =====  =========

The clock pin sits at the southwest corner so that the chip's clock source can reach it with a short wire.
The fabric and ring ports take the middle of the west edge, on both horizontal layers.
Each shader link leaves on the outer long edge of its row, in front of its slice, so its cluster should be placed beyond that edge.

The slice's pins stand on its two long edges, in bus order, as the floorplan note gives them: 404 on the north edge (spine side, all on M5) and 441 on the south edge (outer side, 323 on M5 and 118 on M3).
``clk``, ``rst_n`` and ``scan_en`` are at the middle of the north edge.
The record SRAMs and register files of the slice are ASAP7's abstract macros, which have no layout of their own, so their cells in the GDS are empty.

Supply and power grid
---------------------

The block has one supply, ``VDD`` and ``VSS``, with no power domains and no switches.
The chip grid connects to the top's vertical M7 straps, 0.288 um wide at 10.8 um for each net, which run the full height of the macro (61 of each net in the R24 abstract).
Under them the top has horizontal M6 straps at the same width and pitch, drawn over each slice as VDD and VSS pairs with a band of three pairs along the slice's midline.
In the channels the top's rows have M1 and M2 followpins joined along their length and vertical M5 straps 0.12 um wide at 3.456 um for each net.

The slice's supply pins are vertical M5 straps, 0.12 um wide at 2.592 um for each net, over its full height (58 of each net in the R24 abstract), with M1 and M2 followpins beneath and the macros' M4 supply bars crossed by three straps of each net.

The specification's static IR drop limit is 2.5% of the supply for each rail.
It is shared as 1.0% in the slice and 1.5% in the top, since the drops add, and analysed at TT and 0.7 V with 2.5 mW for each bank and 3.5 mW for each record SRAM.
The drop in the chip grid above the M7 pins is not part of the block's 2.5%.

Clocks
------

============  =================  ========================  ========================================
clock         period             pin                       domain
============  =================  ========================  ========================================
``clk``       709 ps (1.41 GHz)  west, southwest corner    slices, feeder, gather and spine
``ring_clk``  5 ns (200 MHz)     west                      register ring, asynchronous to ``clk``
============  =================  ========================  ========================================

The block has no generated or divided clock.
In scan shift both clocks run at 100 MHz with ``scan_en`` at 1, and at-speed capture uses the functional timing.

The timing views give each clock pin's latency to the level's sequential pins as its ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.
The values below are for a rising clock edge with 20 ps of transition at the pin.
The views' corners are SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, and FF at 0.77 V and 0 C.
The slice's views were written by ``make handoff-rast_slice`` from the R24 layout, and the top's by ``make handoff-rast_top`` from the R24 top, whose route does not close.

============  ============  ======  ===========  ===========
level         clock         corner  min (ps)     max (ps)
============  ============  ======  ===========  ===========
rast_slice    ``clk``       SS      152.6        225.1
rast_slice    ``clk``       TT      122.8        182.1
rast_slice    ``clk``       FF      106.8        159.8
rast_top      ``clk``       SS      464.7        699.0
rast_top      ``clk``       TT      397.7        603.8
rast_top      ``clk``       FF      366.6        562.6
rast_top      ``ring_clk``  SS      247.7        282.3
rast_top      ``ring_clk``  TT      192.5        222.5
rast_top      ``ring_clk``  FF      160.2        188.0
============  ============  ======  ===========  ===========

The specification allows 650 ps of insertion delay at SS and 120 ps of skew across the hierarchy.
The R24 top is over both, and the chip's clock budget must not be set from it.

Resets and link partners
------------------------

Each clock domain has its own reset, ``rst_n`` for the core and ``ring_rst_n`` for the ring, active low.
Assertion may be asynchronous at the pin.
Release needs no timing relation to the clock, because both resets are synchronized inside.
Each reset must be held asserted for two cycles of its own clock or more, since a shorter pulse can fall between two edges and then reset a partner that asserts at the pin but not the block.

A reset domain includes the block's link partners:

* The fabric interconnect slave ports behind ``fab_ar*``, ``fab_r*``, ``fab_aw*``, ``fab_w*`` and ``fab_b*`` must be reset with ``rst_n``.
  An AXI4 link must reset at both ends together, or beats and responses of aborted transactions are taken as new ones after reset.
* The eight shader clusters behind ``sh0_*`` to ``sh7_*`` must be reset with ``rst_n``, for the same reason.
* The ring neighbours must be reset with ``ring_rst_n``.

Each partner may assert its reset at the pin but must release it through two flip-flops or more of its own clock, so that it is still in reset on the third edge after assertion, where the block's core reset begins.
A partner that leaves reset as soon as the pin is released can take a quad or a beat on that third edge, which the block then forgets.

A core reset alone aborts the running frame, keeps the frame registers and reports the abort in the ring registers.
A ring reset alone clears the ring registers and leaves the core rendering to the end of its frame.

Port timing
-----------

Input and output delays are counted from the mean clock arrival at the block's port registers, with a minimum of 0.
The hand-off SDC names that reference as the clock pin of the register whose latency is nearest the mean (``-reference_pin``), so the budgets move with the block's own clock latency when the chip is timed.
Read back on the routed layouts, the hand-off SDC gives the flow's own SS figures (setup +17.5 ps and hold +12.6 ps on R8, setup -373.5 ps and hold -134.7 ps on R10).
The block's own constraints drive every input with ``BUFx4_ASAP7_75t_R`` and load every output with 10 fF.

===================================  ============  ================================================
top ports                            clock         budget
===================================  ============  ================================================
``fab_*``                            ``clk``       390 ps
``shN_*``                            ``clk``       285 ps
``scan_in[7:0]``, ``scan_out[7:0]``  ``clk``       390 ps
``ring_in_*``, ``ring_out_*``        ``ring_clk``  2.5 ns
``scan_in[8]``, ``scan_out[8]``      ``ring_clk``  2.5 ns
``rst_n``                            none          709 ps from the pin to its synchronizer, no hold
``ring_rst_n``                       none          5 ns from the pin to its synchronizer, no hold
===================================  ============  ================================================

Every output comes from a flip-flop and every data and valid input goes into a flip-flop.
The ready inputs (``fab_arready``, ``fab_awready``, ``fab_wready`` and ``shN_q_ready``) are the exception: each drives the load enable of its channel's output registers, because a sender must know in the same cycle that its word was taken.
The constant AXI4 fields below are driven from tie cells through the port buffers, so they have no timing arc.
Crossings between ``clk`` and ``ring_clk`` stay inside the block and are bounded there to one core cycle.

The slice's budgets follow from the top's, as the floorplan note derives them:

===============================================================================  ======
slice ports                                                                      budget
===============================================================================  ======
spine ports (``bin_*``, ``rec_*``, ``cfg_*``, ``wb_*``, ``stat_*``, ``scan_*``)  160 ps
shader link (``sh_q_*``, ``sh_r_*``)                                             325 ps
``rst_n``, synchronous in the slice                                              400 ps
===============================================================================  ======

The data transition limit is 120 ps in A0 and 90 ps in B0, and the clock transition limit 60 ps in both.

Fabric ports
------------

The bin feeder reads over ``fab_ar*`` and ``fab_r*``, and the writeback gather writes over ``fab_aw*``, ``fab_w*`` and ``fab_b*``.
Several fields never change:

===========  =======================  ===========  =================
read field   value                    write field  value
===========  =======================  ===========  =================
``arid``     0                        ``awid``     0
``arsize``   5 (32-byte beats)        ``awsize``   6 (64-byte beats)
``arburst``  INCR                     ``awburst``  INCR
``arcache``  0b0011                   ``awcache``  0b0011
``arprot``   0                        ``awprot``   0
``arlen``    0 to 15 (1 to 16 beats)  ``awlen``    1 (two beats)
===========  =======================  ===========  =================

A read burst never crosses a 4 KB boundary.
``fab_rready`` and ``fab_bready`` are 1 except in reset.
Each write burst is one 32-pixel row of one tile.
Its address is offered at least two cycles before its first beat, and neither waits for a ready of its own burst, so the slave may take them in either order.
The waits across bursts are given in the interface specification (Jalandhar-RAST interface, Writeback gather).
Inside a written row, ``fab_wstrb`` is low for the pixels beyond the surface width.

Memory rules for software
-------------------------

* The bin table, records and both surfaces lie in the 40-bit fabric address space.
* Bin table and records are 32-byte aligned.
  Surface bases and pitches are multiples of 128 bytes.
* The block writes each tile row as one 128-byte burst and writes nothing outside ``SURFACE_SIZE``.
* Frame registers can be written only while STATUS.busy is 0.

Ring
----

The block is ring node 0x21.
A flit taken on ``ring_in_*`` at one ``ring_clk`` edge is on ``ring_out_*`` from the next edge, so the next node takes it two edges later.
The block answers its own requests in the same slot.

Scan
----

The top has nine chains, all with their ports on the west edge:

======  ============  =====================================================================
chain   clock         order from ``scan_in`` to ``scan_out``
======  ============  =====================================================================
0 to 7  ``clk``       that chain of slices 0, 1, 2 and 3 (south row, west to east), then of
                      slices 7, 6, 5 and 4 (north row, east to west), then the top's own
                      flip-flops
8       ``ring_clk``  the top's ring flip-flops only
======  ============  =====================================================================

The RTL joins the slices' chains in this order, so each slice's scan input has the same driver in the RTL and in the netlist, and the top's own flip-flops are stitched behind slice 4 after placement.
Each slice's eight chains enter and leave on its north edge, each pair near its chain's stripe.
In the R24 slice each chain holds 1,908 or 1,909 flip-flops.
In the R24 top the top's own part of chains 0 to 7 holds 3,107 or 3,108 flip-flops, and chain 8 holds 577.
No chain ends on the first stage of a synchronizer.
ASAP7's scan flip-flop has an inverting output, so a chain may invert; the scan shift simulation gives each chain's length and sense.

Steppings
---------

A0 is the design as built.
B0 is an ECO on each level's routed A0 database for a later reliability review, which raises the hold uncertainty from 5 ps to 10 ps and lowers the data transition limit from 120 ps to 90 ps; the clock transition limit stays at 60 ps, and the setup targets are unchanged.
Logic, macros, outlines, pins, pin order and the clock tree are the same in both steppings, so a top integrates either slice in the same place, and the B0 netlist is the A0 netlist with cells added, resized or changed in threshold voltage.

* The B0 constraints (``constraints/LEVEL-b0.MODE.sdc``) read the A0 constraints and tighten them; modes and port budgets are unchanged.
* The B0 views (LEF, and Liberty at SS, TT and FF) are written from the B0 layout with the B0 constraints, and a top built for B0 reads them with the B0 slice's GDS.
* Each stepping has its own sign-off configuration, ``signoff/LEVEL.toml`` and ``signoff/LEVEL-b0.toml``, with the same limits; the B0 one holds a frozen table against the A0 database.

The B0 slice is routed clean with no A0 cell moved (run V3) and passes the sign-off command (W8).
The B0 top's ECO takes back its only round, whose repairs can't be routed around the A0 top's unclosed route, so the B0 top's files hold the A0 top's layout under the B0 constraints, with the A0 top's misses (run V4, whole sign-off W9).

Hand-off files
--------------

``make handoff`` writes each level and stepping into ``BUILD/handoff/NAME``, where NAME is ``rast_slice``, ``rast_slice-b0``, ``rast_top`` or ``rast_top-b0``, and ``make handoff-NAME`` writes one of them.
Each file is taken from the flow where the flow writes it, so the target rebuilds only what is out of date.
The target then fails on any file that is missing or empty and names it.

=====================  =================================================================================
file                   content
=====================  =================================================================================
``LEVEL.gds``          layout, with the kit's cells and, in the top, the slice's layout merged in
``LEVEL.lef``          abstract: outline, signal and supply pins, and a blockage over every layer in use,
                       cut back to the edge on M3 and, in the slice, opened 0.12 um deep in front of
                       its M5 edge pins where no other net of the slice comes near
``LEVEL_CORNER.lib``   timing view at SS, TT or FF, of the routed level with its extracted parasitics,
                       each corner written alone from the functional constraints without
                       ``set_driving_cell``
``LEVEL.v``            final netlist without physical-only cells (taps, fillers and decaps)
``LEVEL_physical.v``   final netlist with every cell of the layout
``LEVEL_CORNER.spef``  parasitics of the routed level at SS, TT or FF
``LEVEL.MODE.sdc``     constraints of the functional (``func``) or shift (``shift``) mode, as read
                       on the routed layout and written out by the timer, with no file to source
=====================  =================================================================================

The top's netlists and SPEF hold the eight slices as instances of ``rast_slice``, whose own netlists and SPEF are in the slice's folder of the same stepping.

The platform's extraction rules hold one process corner, and the flow times every corner on that one extraction, so the three SPEF files of a level are the same extraction under each corner's name.
Each timing view was written on that SPEF, so views and parasitics agree.
