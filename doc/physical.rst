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
standard cells and scan (run R8)       about 8,700 um2
total                                  about 14,060 um2
core at 62%                            about 22,800 um2
=====================================  ==================

The core is square on the placement grid, 150.768 x 151.2 um, at 61.7% (run R8).
At 4 pixels per clock the slice synthesized to 53,000 cells and took 157.248 x 157.68 um (runs S1 and R5); at 2, which the design uses, it synthesizes to 45,338 cells (run S2), above the plan's 37,000 because only the blend and the depth interpolator follow the pixel rate.

The record SRAMs stand at the west and east edges 15 um below the north edge, buffer 0 mirrored, so both pin walls face the central strip where the record write path and the coefficient registers sit, and the north edge is free for pins along its whole length.
The color banks stand in two stacks of two on the west and east edges below the record SRAMs, pins facing inward, beside the blend.
The depth banks stand along the middle of the south edge as two facing pairs with a 20 um channel in each pair, beside the shader link pins.
Every pin wall has a routing channel of at least 15 um in front of it.
Narrower channels in the depth pairs left row pieces under 14 um, which get no taps and so no cells.

Slice pins
----------

Slice pins stand on the two long edges only, spread over each edge's free length in bus order, so a bus's bits lie side by side and every slice has them at the same places.
Every pin has at least three tracks of its own layer to itself.
Pins go on M5, and on M3 where M5 runs out.
No pin stands behind a macro that lies within 15 um of its edge, nor in a gap narrower than 20 um between two such macros, since such a gap is a dead end for routing.
The record SRAMs stand 15 um below the north edge, so that edge is free along its whole length.
The cells on an input pin's net are held beside the pin through global placement, and the floorplan check measures every pin's wire to the cells on its net against 60 um.

=======  ==============  ===============================================================================================  ==========
edge     faces           pins, west to east                                                                               layer
=======  ==============  ===============================================================================================  ==========
north    spine           ``cfg_clear_color``, ``bin_*``, ``stat_*``, ``rec_credit``, ``rec_valid``, ``rec_data[0:127]``,  M5
                         ``clk`` at the middle, ``rst_n``, ``scan_en``, the other ``cfg_*``, ``rec_data[128:255]``;
                         each ``scan_in`` and ``scan_out`` pair between two buses near its chain's stripe
south    outer channel   ``wb_data[0:127]``, ``wb_req``, ``wb_credit``, ``wb_valid``, ``wb_last``, ``wb_depth``,          M5, and M3
                         ``sh_r_data[0:67]``, ``sh_r_valid``, ``sh_r_ready``, ``sh_q_*``, ``sh_r_data[68:135]``,          where M5
                         ``wb_data[128:255]``; none in front of the depth banks                                           runs out
=======  ==============  ===============================================================================================  ==========

The north edge has 404 pins and the south edge 441.
The south edge is the tighter one, since the depth banks close about half of it: at three tracks a pin M5 takes 472 pins there on a 157 um slice, and 431 on a 151 um slice, where 118 of the south pins go to M3.
An earlier plan put all 665 of the spine's and the writeback chain's pins on the north edge, two tracks apart between the record SRAMs, with wires from pins over the SRAMs up to 77 um long.

Top outline
-----------

The top is two rows of four slices around the spine.
With slice width ``W``, slice height ``H`` and channel widths ``c`` of at most 12 um:

* width = head channel + 4W + 3 column channels + east channel
* height = 2 outer channels + 2H + spine channel

With the run P1 slice this gave 671.328 x 338.58 um (run P2), with a head channel of 11.664 um, column channels of 11.664 um, a spine of 11.88 um and outer channels of 7.83 um along the north and south edges.
The top's own logic filled the channels around column 0 (design review R19), so every channel now takes the full 12 um that the placement grid allows: 11.664 um for the head, column and east channels and 11.88 um for the spine and the outer channels.
With the R5 slice the die is 687.312 x 351 um (run R6).

The top's logic is fenced by channel through global placement:

* the head (ports, feeder, gather head with its beat buffers, crossing, frame control, and column 0's writeback chain stages) takes the west channel, the spine over column 0, column 0's column channel and the outer channels over column 0;
* each later column's spine stage takes its spine stretch, with the ring node and the core reset synchronizer in column 1, which also takes the spine halves of column 1's column channel;
* each later column's writeback chain stage takes its row's outer channel in front of its slice's south edge, where the slice's ``wb_`` pins are;
* the other column channels stay free for the repeaters of the long top nets.

Before global placement each register that takes or drives a slice pin is placed in the channel directly in front of that pin, or between the two pins where one spine register serves both slices of a column, and every top port gets a buffer, which is moved beside its pin after legal placement.
So a slice pin's net crosses its channel and does not run along it.

The west channel holds the port registers beside the fabric pins, their buffers, the ready trees and, after the clock tree, the hold delay of the fabric inputs (below).
Global placement therefore sees it through a partial blockage at 60% density, which goes after global placement like the slice's pin wall blockages.
Without it, the head's other logic filled the west channel to 77 to 95% along its whole height, and the router left 7,378 of its 10,943 markers there (run R21); with it 162 stand there and the markers gather where column 0's column channel meets the spine (run R22).

The head's area
~~~~~~~~~~~~~~~

Most of the top's storage loads only on some cycles: the gather's beat buffers, row output stages and write skids, the chain stages' word queues, the feeder's queues and the frame state.
Synthesis turns each such load enable into clock gates of at most 16 registers, and the port registers keep their load multiplexers, so that every register of a port is clocked alike and a ready input reaches only its own port's enables.
The top then synthesizes to 55,899 cells with 1,139 gates in front of 17,102 of its 25,438 registers, against 75,539 cells with a multiplexer on every such register (runs R19 and R20), and the head's region is 73.9% full after electrical repair instead of 86.5% (runs R19 and R22).
An enable's registers are in bit order behind its gates, which the placer spreads over the head's channels, so before the tree each enable's registers are shared out again among its gates by place (below).

Tracks and pins at the west edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's M6 tracks start 0.028 um above the die edge instead of the kit's 0.016 um.
A via's M5 reaches 0.036 um on either side of its M6 track, and at 0.016 um the via onto the nearest track of the north row's shader pins (326.076 to 326.16 um) came within 0.02 um of the slice's blockage, which left 2,448 M5 spacing markers there (run R19).
At 0.028 um every pin edge of the slices (11.88, 163.08, 174.96 and 326.16 um) keeps its vias on the pin or clear of the slice, and none of them is left (run R22).
The tracks are set before the pins are placed, since a pin off its layer's tracks is itself a fault (471 at the west edge's M6 pins when the tracks were moved only at routing, run R21).

The 1,136 fabric, ring, scan and reset pins stand on M4 and M6 in the middle of the west edge, three tracks apart on each layer, from 120.7 to 217.2 um, with each ready pin in the middle of its channel.
Two tracks apart they took 136.7 to 201.3 um, and their port registers filled the west channel there; five tracks apart (89 to 248 um) carried the read address registers so far from the feeder that setup at global route fell to -442.5 ps (runs R19 and R20).

Track budget
------------

The nets that run along a channel and cross a cut through it must stay within 60% of the tracks that cross that cut.
The spine and the outer channels are cut at each column boundary, at each column's middle and at their west end, and the west, east and column channels at each row's middle.
A cut's capacity is the tracks of the layers that cross it in the channel, with the same upper layer over the 20 um of slice edge beside it: M4 and M6 in the spine and outer channels with M6 over the slices, M5 and M7 in the vertical channels with M7 over the slices.
M2 and M3 are left to the channels' own cells.

=============================  ================================================  ======
channel                        tracks                                            total
=============================  ================================================  ======
spine (11.88 um)               247 M4 + 185 M6, and 2 x 312 M6 over two slices   1,056
outer channel (11.88 um)       247 M4 + 185 M6, and 312 M6 over one slice        744
west or east (11.664 um)       243 M5 + 182 M7, and 312 M7 over one slice        737
column channel (11.664 um)     243 M5 + 182 M7, and 2 x 312 M7 over two slices   1,049
=============================  ================================================  ======

A net loads a cut when it has a pin in the channel and the box of its pins crosses the cut line; slice pins count as standing on the slice edge.
The check reads the placed top and the technology LEF and fails when any cut is over 60%.
Its bad case, eight slice-sized blocks whose 265-bit spine bus has its registers at the head instead of in front of the pins, fails seven spine cuts at up to 227%, while the same blocks with the registers in front of their pins stay under 26%.

Metal spacing
-------------

The kit's design rules give each routing metal a smallest spacing (18 nm on M1 to M3, 24 nm on M4 and M5, 32 nm on M6 and M7, 40 nm on M8 and M9).
On M1 to M3 they ask for more between short edges: 25 nm from an edge of 36 nm or less to a longer one (tip to side), 27 nm between two edges of 24 to 36 nm, and 31 nm between two edges under 24 nm or between one of each (tip to tip), against 18 nm between two edges over 36 nm.
The kit's deck, as the sign-off command runs it, drops any gap on M1 to M3 that touches an edge of another length class, so two wire ends facing each other pass it at any distance; and on a large die the command runs that deck on a share of its 10 um windows.

Two decks of the project's own therefore read the whole GDS of each level and stepping, the slices' layout inside the top's included, drawn and pin shapes together (the platform's GDS writer puts routing on datatype 0 and pins on 251, and both decks read both, so that a port's pin shape with no drawn metal under it is judged like a wire):

* The spacing floor (``scripts/metal_space.drc``): every gap under the smallest spacing of its metal, M1 to M9, whatever the length of the two edges.
* Short edges (``scripts/short_edge_space.drc``): the five length classes on M2 and M3, each measured between facing edges of its own classes, so that a wire's end is judged by its own length.
  It leaves out the tip-to-side rule where the shorter edge is 24 to 36 nm long, since the technology LEF gives the router an end-of-line rule only below 25 nm and the supply grid's via pads on M3 (90 by 34 nm) stand 21 nm beside signal wires, 9,976 such pairs in the slice (run D2); M1, whose short-edge rules the kit's cells break; and the 20 nm corner rule.

Both run inside the sign-off command's drc check, as its own rules, and again in ``make metal-space`` and ``make short-edge``, which give a figure for each metal or rule and fail on one that the pending list does not name.
The floor's bad case (two M3 gaps of 12 nm beside wires exactly 18 nm apart, and an M4 pin shape with no drawn metal under it 20 nm from a wire) fails on those three gaps alone; the short edges' bad case fails once in each of M2.S.1, M2.S.2 (at the end of a pin shape with no drawn metal under it), M2.S.4 and M3.S.2 to M3.S.5 and passes wire ends 31 nm apart, a via pad 21 nm from a wire and a pin shape lying on a wire's end.

The slice and the B0 slice have no gap under either deck (runs D1, D2 and D3), and pass the sign-off command with both decks in it (W12).
The R24 top has 403 gaps under the floor, on M2 to M7, 2 to 10 nm at the narrowest, 355 of them where the head's logic fills the spine's west end and the unclosed route leaves its markers (runs D1 and D3), and 334 short-edge pairs, all wire ends: 275 on M2 (M2.S.4) and 59 on M3 (M3.S.4), 318 of them in that same area (runs D2 and D3).

Port budgets
------------

The top's port budgets are the specification's: 390 ps for ``fab_*``, 285 ps for ``sh*`` and 2.5 ns for the ring, each from the mean clock arrival at the port registers.
The slice's own budgets follow from them:

* Shader link: 285 ps plus 40 ps for the top's port buffer (about 20 ps), the wire across the outer channel (about 5 ps) and the offset between the top's mean clock arrival and the slice's (about 15 ps), so 325 ps.
* Spine ports (``bin_``, ``rec_``, ``cfg_``, ``wb_``, ``stat_``): the spine register beside the slice, with a clock-to-output of about 100 ps at SS with derate, 30 ps of channel wire and one repeater, and 30 ps of clock offset, so 160 ps.
* Core reset: the synchronizer at the head reaches every slice in one cycle through a buffer tree across the top, about 650 um of repeated wire (350 ps at SS) and 50 ps of clock offset, so 400 ps.

The synchronizer sits at the middle of the spine, so the slices' reset crosses at most half the die.
With its repeaters spaced for the lower layers it reached the east slices 220 ps past this budget (run H2), so the top routes that net on M6 and M7.

The scan ports and the slices' scan pins have no budget in the functional mode: with ``scan_en`` at 0 no slice selects its scan inputs, so their setup is timed in the shift mode alone and only their hold in both.
The equivalence proof of the routed top with ``scan_en`` at 0 stands for this exception, since the RTL's slices read no scan input.

Clock tree
----------

Insertion delay is at most 650 ps at SS with 5% OCV.
It is split as about 270 ps from the southwest pin along the head and spine to the slice clock pins, 250 ps inside the slice including its clock gates, and about 100 ps of margin for OCV.
Skew is at most 120 ps across the hierarchy and 60 ps within a slice, counted at flip-flop clock pins.
Both are judged with the derates: insertion delay at the latest late arrival, and skew as the worst over every pair of flip-flops of one clock, one late against the other early, less the pessimism of the path that they share.
The top's own flip-flops are balanced to the slice's internal latency from its timing view, so that spine stages are not clocked far ahead of the slice flops they feed.
Inside a slice, the macro clock pins are tapped about 40 ps ahead of the register leaves (34 to 45 ps in run R1), which covers most of the macros' 50 ps input hold at the cost of input setup, where the address and data registers have slack.
Synthesis gives the slice one clock gate for each load enable, with up to several hundred flip-flops behind it.
The tree builder balances every branch against the gated ones, so a tree below each gate set the depth of the whole slice tree, and the slice missed its insertion share and its skew (run R8, design review R26).
Before the tree is built, the registers of each enable are therefore shared out by place among copies of its gate, at most 16 within 30 um to a copy, as at the top (below); each copy is an ICGx8DC and drives its registers with no tree below it, and its output stays within the 60 ps clock transition (445 gates, 36.0 ps at most, run R24).

The slice's register tree and macro branches are built from SLVT buffers (BUFx12, BUFx16f, BUFx24); a macro branch reaches at most 90 um to its tap, since an 83 um branch gave the macro buffer an edge within 3 ps of the limit once routed (run record R24).
At the top a trunk of placed SLVT inverters (INVx13, at most 120 um apart) runs from the southwest pin up the west channel to the spine, along the spine to the middle of the columns, and from there as a balanced tree to each column.
Its wires take a rule of twice the width and spacing on M6 and M7.
Each column ends in a slice tap, which drives only the two slice clock pins at the middle of their spine edges, and beside it in feeds to register taps: one in the spine at the column, and one for each half of each vertical channel where it meets the spine.
The top's flip-flops hang on the nearest register tap, below which the tree builder builds an SLVT tree.
A slice's registers are clocked the latency of its timing view (about 205 ps at SS, the ``max_clock_tree_path`` arc at the pin's slew) after its clock pin, and each register tap's tree is held 15 ps after the latest slice registers by delay cells behind the tap.
The tree builder balances no gated branch against the rest of its tap, so each clock gate with more than 16 registers gets a tree of its own and is measured by itself: an early gate gets delay cells ahead of it and a late one moves up its tap's tree.
The top's own gates come from synthesis and clock at most 16 registers each (above), which they drive without a tree.
Before the tree is built, the registers of each enable are shared out among that enable's gates by place, in groups cut in halves along their longer side until each holds at most 16 registers within 30 um, and each gate moves to the middle of its group; a group beyond the gates' number gets a copy of one of them (402 copies, 1,541 gates in all, run R22).
Each register tap has a tap of gates beside it, fed alike, so the balance measures the gated registers behind their gates apart from the tap's other registers.
The first tree, built from the southwest pin by the tree builder alone, clocked the top's flip-flops at 629 to 676 ps, over the 650 ps limit (run R4).
With the trunk, the slices' registers are clocked at 478 to 481 ps and the top's register groups at 489 to 567 ps at the clock tree stage, but the routed trunk and trees detour through the overflowed spine, and the top's flip-flops are clocked at 594 to 721 ps after routing, 162 ps apart across the hierarchy (runs R7 and F2).
Clock gates written in the RTL, one for each beat buffer half and chain stage entry, spread one tree each over the head's channels and clocked their registers up to 350 ps after the rest (runs R7 and R9), so the RTL loads the top's storage through enables, and the gates of at most 16 registers that synthesis puts in their place are shared out by place as above.
As synthesized, one gate's registers lay up to 286 ps of wire from it, and the hold repair ran out of buffers at 10,227 (run R20); with a tree below each gate, the balance moved hundreds of gates up their taps and the top's registers reached 893.5 ps (run R20).
The chain stages in the outer channels hang on register taps where each vertical channel meets an outer channel, fed by inverter pairs down the channel from the column's tap.
With the revised floorplan the slices' registers are clocked at 528 ps and the top's register trees at 534 to 651 ps at the clock tree stage, the late ones under the head's taps; after routing through the overflowed channels around column 0 the top's flip-flops reach 872 ps (run R10).
Without the write skid's clock gate the slices' registers are clocked at 526 ps and the top's at 532 to 552 ps at the clock tree stage, and at 620 to 719 ps after routing, 99.9 ps apart, while the slices' registers move to about 561 ps; the top's register trees thus grow by 100 to 170 ps in the route around column 0, and the paths from the slices into the top's registers miss hold by up to 112 ps at FF (run R18).
The top rebuilt for the write port's address credit clocks its flip-flops at 646.3 to 744.2 ps after routing (781.4 ps with OCV), with a skew of 175.0 ps with OCV among the top's flip-flops and 221.9 ps across the hierarchy (run R23).
On the R24 slice the top's flip-flops are clocked at 600.3 to 718.0 ps after routing (753.9 ps with OCV), with a skew of 191.5 ps with OCV among them and 217.6 ps across the hierarchy (run R24).

With the gates shared out, the slice at 2 pixels per clock clocks its flip-flops at 202.1 to 229.8 ps (241.2 ps with OCV), within its 250 ps share, and its skew is 54.1 ps with OCV and the common path credited, against 60 ps (run R24); with a tree below each gate they were 206.8 to 265.5 ps, 278.7 ps with OCV, and 85.5 ps (run R8).
Routing detours some tree nets 20 to 35% beyond the tree builder's estimate, so the ECO stage reads the routed clock nets and moves the far loads of a net whose edge comes within 3 ps of the 60 ps limit behind a new buffer; on the R8 slice that took the slowest clock edge from 62.7 ps to 55.5 ps and added about 22 ps to the latest flip-flops, and on R24 no net came that close (slowest edge 54.4 ps).
The repair stops on a net whose far loads are fixed cells, such as a macro branch's buffer, which the macro branches' reach keeps away.

Power grid and IR drop
----------------------

The static IR limit of 2.5% of the supply is shared as 1.0% in the slice and 1.5% at the top, since the drops add; the sign-off analysis runs at the typical corner, 0.7 V, where these are 7 mV and 10.5 mV.
Macro power for the analysis is 2.5 mW for each bank and 3.5 mW for each record SRAM, 27 mW for each slice.
The slice grid has M1 and M2 followpins joined along their length, and vertical M5 straps 0.12 um wide at 2.592 um for each net, centred on M5 tracks, which are its supply pins and cross the macros' M4 supply bars three times for each net.
An earlier grid of M1 rails and 0.216 um straps at 7.2 um dropped 3.7% on VDD and 4.8% on VSS at the clock buffers beside the macro halos and under the pin rows, and the new one drops 0.58% and 0.57% (runs R1 and R2).
The top grid has horizontal M6 and vertical M7 straps 0.288 um wide at 10.8 um, and the M7 straps are the top's supply pins.
In the channels the top's rows have M1 and M2 followpins and vertical M5 straps 0.12 um wide at 3.456 um for each net, on M5 tracks, with the shader pins kept 0.072 um clear of them.
The slices' supply pins are their 60 VDD and 61 VSS M5 straps over the slice's full height.

The static analysis treats a slice as one node joined to the middle of each of its supply pins, so a slice's whole current (about 200 mA at 141 mW) enters the grid along the pins' midline.
With the mesh alone over the slices, the nearest M6 strap lay 3.78 um (VDD) and 1.62 um (VSS) from that line, and the current ran that far along the 0.12 um pins, which gave 6.04% on VDD and 4.37% on VSS at the slices' nodes (run W2).
The M6 straps are therefore drawn over each slice as VDD and VSS pairs, 0.072 um apart at the 10.8 um pitch, with a band of three pairs along the midline, which gives each net three straps within 1.1 um of it.
The grid script finds the midline from the placed slices' supply pins, so the band follows the slices when the floorplan changes.
On the R7 layout the slices' nodes then drop 1.07% on VDD and 1.13% on VSS (run I1).

The slice is exactly 14 mesh pitches tall, so the pattern also put one VSS strap within 0.35 um of each slice's upper edge, over that edge's pins, and the router could neither drop a via to those pins nor keep its wires clear of the strap.
On the R18 placement that strap caused about 2,500 shorts on M6 and 2,600 spacing markers on M5 at the pins of the north row's shader edge and the south row's spine edge.
Any strap of the slices' grid within 1 um of a slice's edge is therefore taken out, with its vias, before global routing.
It is taken out only then, since the placer reads the grid's blockages: drawn without those straps from the start, the grid gave placements that overflowed 5.9 to 8.9% of the die and left 146,000 to 194,000 markers after the router's first passes (run R19).

The worst node of the top's own cells, 1.527% on VDD, is at the west end of the east channel's rows, 3.43 um of rail from the nearest VDD strap, since the column pitch is not a multiple of the strap pitch and rows beside a slice halo get a strap only where the pattern falls (run I1).
The first top grid, with M1 rails and 0.216 um straps at 7.2 um, dropped 3.12% on VDD and 2.95% on VSS at sign-off (run W1).
Rebuilt on that layout and solved with the same instance power and layer resistances, the new grid drops 0.88% and 0.80%; without M2 rails no strap pattern came below 1.46%.
The M2 rails take 2 of the 7.5 M2 tracks of each row, and the straps 30 M5 tracks in each 11.664 um channel.

Hold buffers and threshold voltage
----------------------------------

Hold buffers must stay under 7% of cell area; the first revision aims at 4% to leave room for the second, whose hold uncertainty doubles to 10 ps.
SLVT cells are at most 25% of cells; the aim is 15%, with LVT as the base for flip-flops and clock buffers and RVT off the critical paths.
At run S1 the slice had 4.5% SLVT cells; the routed slice has 5.8% and 3.35% of its cell area in hold buffers (run R5), and the routed top 15.7% and 0.43% (run R7), its trunk and register trees being SLVT.

A fabric input's budget counts from the early clock of the register nearest the mean arrival, and its port register captures on its own late clock, with no common path credited between the two, so each fabric input needs about 70 ps of hold delay at FF after the tree stage (run R20).
The top's hold repair may therefore take the kit's delay cells (HB2 to HB4, which the bar on thin cells would leave out) besides buffers: it then put in about 5,300 cells where it had put about 9,000 buffers, most of them in the west channel (run R20).
