R9: the top with the writeback chains in the outer channels
===========================================================

The top was laid out with the plan's revision: each row's writeback chain in its outer channel in front of the slices' south-edge ``wb_`` pins, the spine holding the record bus, bin commands, frame state, credits, status and the reset tree, the registers of slice pins placed in front of their pins, a buffer beside every top port, the scan chains through the slices first, the strap band over each slice's supply pins (run I1), and clock trunk taps where the vertical channels meet the outer channels.
The slices are those of run R8, 150.768 x 151.2 um, so the die is 661.392 x 338.04 um (223,577 um2).
Three layouts were made, each on a changed RTL of the top's writeback storage; none reached the end of detailed routing.

=====  ==============================================  ===================  ============  =========================  ==============================
run    writeback storage                               cells synthesized    head region   top registers at the tree  global route
=====  ==============================================  ===================  ============  =========================  ==============================
B1     one register a hop, head beat buffers of 11     52,036               72%           557 to 1,043 ps            stopped, 190,000 tracks over
       beats a row, each half beat behind a gate
B2     word queues in the stages, 6 beats a row,       57,901               66%           511 to 882 ps              stopped, 2.5 million tracks
       each entry behind a gate                                                                                      over after repair broke
B3     as B2, entries with load enables                77,188               77.5%         533 to 634 ps              8% of the die over, up to 191%
=====  ==============================================  ===================  ============  =========================  ==============================

B1 put all the writeback storage in the head: 12,468 flip-flops in the two rows' beat buffers, since with a single credit loop from the head the buffer covers the 21 cycles to column 3 and back (run S2).
The head region (west channel, spine over column 0, column 0's channel and the outer channels over column 0) held 43,000 cells at 72%, and the track budget failed 15 of 34 cuts, worst in the west channel (145%) and at the spine's west end (113%), all on the head's own nets, while the chain regions in the outer channels were 12% full.
B2 moved the storage back into the chain stages, with a slot credit on each hop, a head buffer of 6 beats a row for the head's own 10-cycle loop, 2 words at columns 1 to 3 and 6 at column 0; the track budget then failed 8 of 34 cuts (spine at column 1's middle 80%, west channel 114%).

In both, every storage entry had a clock gate of its own, and the tree stage reported:

::

  clock: round 4, slice registers at 505.5 to 506.8 ps, top registers at 511.4 to 882.3 ps

The 24 gates of the head's beat buffers clocked their registers at 694 to 850 ps and the stage gates up to 672 ps, since each gate's tree spread over its region.
Repair behind the tree then met setup of -2,482 ps and hold of -1,019 ps across the slice boundaries, added 59,000 buffers and 11,000 hold buffers, and global route began at 3.5 million tracks over, so the run was stopped.
B3 gave the entries load enables instead, at the cost of a multiplexer on each of their 17,784 bits (77,188 cells synthesized against 57,901), and the top's registers came to 533 to 634 ps against the slices' 527 ps.

B3 reached global route with 8% of the die over capacity, up to 191% at (196, 160) um, in the spine over column 1 and at the outer channels over columns 0 and 1, with setup at -368.9 ps and hold at -136.6 ps.
The track budget failed 15 of 34 cuts; at the spine's column 1 middle 1,011 nets cross, about 400 of them the record bus and frame state east of column 1 and most of the rest repair buffers on those bits and on the slice pins of column 1.
Detailed routing then stopped at pin access:

::

  [ERROR DRT-0073] No access point for g_slice\[0\].u_slice/wb_valid (rast_slice). 944 pins have none

The 944 pins are the 118 south-edge pins of each slice that went on M3 because M5 had no free track at three tracks a pin.
The slice's abstract closes each layer in use 0.023 um past the slice's edge, and with M2 and M4 closed over the pin an M3 pin can only be reached in its own layer from outside, through that margin.
The abstract's M3 blockage is now cut back to the slice's edge.
Two other ways were tried and dropped: a slice 0.95 or 0.92 times as high as wide still did not take the south pins on M5 alone, and depth bank pairs 16 um apart did, but their slice's global route came to -230 ps.
The layouts B1 to B3 were not kept to the end of routing, so R9 has no routed picture of its own; B3's netlist is the one that R10 lays out again with the revised slice abstract, whose picture is ``R10_rast_top_routed.png``.
