Jalandhar-RAST floorplan and clocking
=====================================

The block is built as two levels on ASAP7 at 709 ps.
``rast_slice`` is hardened once and placed eight times in ``rast_top``, which holds the fabric ports, the ring, the feeder, the writeback gather and the spine.
This note derives the main sizes and margins.
Figures marked with a run name come from that run's record in ``runs/``.

Slice outline
-------------

The slice core is sized from synthesis at 62% starting utilization, counting standard cells with their scan flops and the ten macros:

=====================================  ==================
item                                   area
=====================================  ==================
2 record SRAMs, 33.25 x 46.80 um       3,112 um2
8 banks, 8.36 x 33.60 um               2,247 um2
standard cells and scan (run R1)       about 9,930 um2
total                                  about 15,290 um2
core at 62%                            about 24,795 um2
=====================================  ==================

The core is square on the placement grid, 157.248 x 157.68 um, at 61.7% (run R1).
This is larger than the plan's 128 x 128 um because the slice synthesized to 53,000 cells with 17,000 flip-flops against 37,000 planned (runs S1 and R1).
The parameter ``PIXELS_PER_CLOCK`` stays at 4, because the throughput goal of the block is 32 pixels per clock and at 2 the block gives 16.

The record SRAMs stand in the two northern corners, buffer 0 mirrored, so both pin walls face the central strip where the record write path and the coefficient registers sit.
The color banks stand in two stacks of two on the west and east edges below the record SRAMs, pins facing inward, beside the blend.
The depth banks stand along the middle of the south edge as two facing pairs with a 20 um channel in each pair, beside the shader link pins.
Every pin wall has a routing channel of at least 15 um in front of it.
Narrower channels in the depth pairs left row pieces under 14 um, which get no taps and so no cells.

Slice pins
----------

=======  =====  =====================================================================
edge     pins   interfaces
=======  =====  =====================================================================
north    665    ``bin_`` 30, ``rec_`` 258, ``cfg_`` 93, ``wb_`` 261, ``stat_`` 4, clock, reset and scan 19
south    180    ``sh_q_`` 42, ``sh_r_`` 138
=======  =====  =====================================================================

Pins are on M5.
The record SRAMs close M1 to M4 under the north corners, so the north pins stand between the two SRAMs only, two tracks apart; wires from pins above the SRAMs reached 210 ps of transition.
The clock pin is at the middle of the north edge, where the top's column tap reaches it.

Top outline
-----------

The top is two rows of four slices around the spine.
With slice width ``W``, slice height ``H`` and channel widths ``c`` of at most 12 um:

* width = head channel + 4W + 3 column channels + east channel
* height = 2 outer channels + 2H + spine channel

With the run P1 slice this gives 671.328 x 338.58 um (run P2), with a head channel of 11.664 um, column channels of 11.664 um and a spine of 11.88 um.
The outer channels along the north and south edges are 7.83 um, enough for the shader link pins' port buffers.

Port budgets
------------

The top's port budgets are the specification's: 390 ps for ``fab_*``, 285 ps for ``sh*`` and 2.5 ns for the ring, each from the mean clock arrival at the port registers.
The slice's own budgets follow from them:

* Shader link: 285 ps plus 40 ps for the top's port buffer (about 20 ps), the wire across the outer channel (about 5 ps) and the offset between the top's mean clock arrival and the slice's (about 15 ps), so 325 ps.
* Spine ports (``bin_``, ``rec_``, ``cfg_``, ``wb_``, ``stat_``): the spine register beside the slice, with a clock-to-output of about 100 ps at SS with derate, 30 ps of channel wire and one repeater, and 30 ps of clock offset, so 160 ps.
* Core reset: the synchronizer at the head reaches every slice in one cycle through a buffer tree across the top, about 650 um of repeated wire (350 ps at SS) and 50 ps of clock offset, so 400 ps.

Clock tree
----------

Insertion delay is at most 650 ps at SS with 5% OCV.
We split it as about 270 ps from the southwest pin along the head and spine to the slice clock pins, 250 ps inside the slice including its clock gates, and about 100 ps of margin for OCV.
Skew is at most 120 ps across the hierarchy and 60 ps within a slice, counted at flip-flop clock pins.
The top's own flip-flops are balanced to the slice's internal latency from its timing view, so that spine stages are not clocked far ahead of the slice flops they feed.
Inside a slice, the macro clock pins are tapped about 40 ps ahead of the register leaves (34 to 45 ps in run R1), which covers most of the macros' 50 ps input hold at the cost of input setup, where the address and data registers have slack.
Every clock gate of the slice drives 129 to 585 flip-flops and is sized to ICGx8DC before the tree is built, so it drives the leaf buffers itself and its output stays within the 60 ps clock transition (51 ps in run R1).

The slice's register tree and macro branches are built from SLVT buffers (BUFx12, BUFx16f, BUFx24), which keeps it at seven levels and 188 to 211 ps, within the slice's 250 ps share (run R3).
At the top the slices are sinks of the tree, which balances each slice's clock pin by the insertion delay of its timing view.
The tree joins cells in pairs over the whole die from the southwest pin and reaches the middle at about 230 ps, so the top's flip-flops are clocked at 629 to 676 ps and the slices' at 616 to 654 ps, 60 ps apart across the hierarchy but over the 650 ps insertion limit (runs R4 and F1).
The dedicated trunk along the head and spine that the plan describes is not built yet.

Power grid and IR drop
----------------------

The static IR limit of 2.5% of 0.63 V is shared as 1.0% (6.3 mV) in the slice and 1.5% (9.45 mV) at the top, since the drops add.
Macro power for the analysis is 2.5 mW for each bank and 3.5 mW for each record SRAM, 27 mW for each slice.
The slice grid has M1 and M2 followpins joined along their length, and vertical M5 straps 0.12 um wide at 2.592 um for each net, centred on M5 tracks, which are its supply pins and cross the macros' M4 supply bars three times for each net.
An earlier grid of M1 rails and 0.216 um straps at 7.2 um dropped 3.7% on VDD and 4.8% on VSS at the clock buffers beside the macro halos and under the pin rows, and the new one drops 0.58% and 0.57% (runs R1 and R2).
The top grid has horizontal M6 and vertical M7 straps over the slices, joined to the slices' M5 straps, with M5 straps in the channels for the top's own rows.

Hold buffers and threshold voltage
----------------------------------

Hold buffers must stay under 7% of cell area; the first revision aims at 4% to leave room for the second, whose hold uncertainty doubles to 10 ps.
SLVT cells are at most 25% of cells; we aim at 15%, with LVT as the base for flip-flops and clock buffers and RVT off the critical paths.
At run S1 the slice had 4.5% SLVT cells; the routed slice has 5.8% and 3.35% of its cell area in hold buffers (run R5), and the routed top 9.2% and 1.12% (run R4).
