P5: top register stages, placed timing met
==========================================

After P4 the top's placed setup WNS at SS was -205.9 ps (TNS -44.4 ns, 834 ends).
Its worst paths were the core reset fanning out from one synchronizer across the die, the gather head's
write data select, the chain stages' count and west words, and the feeder's round-robin pick.
Each was given a register stage or a precomputed next value in the RTL, in two steps, and the top
was placed again after each.

Changes
-------

Commit ``41cfd9f``:

* The core reset synchronizer holds its output low for one more cycle, so the reset lasts at least two
  cycles, and drives two copies, one for the slices and one for the top.
  A reset tree registers a copy of the slice reset for each column's chain stage, record spine and
  event spine, one edge later.
* The gather head registers ``head_row``; an assertion holds it to ``order_row[order_rd]``.
* A chain stage writes an entry whenever it has room and loads its west words every cycle; an assertion
  holds that no push meets a full stage.
* The feeder precomputes the burst lengths of the candidate and the descriptor and picks its winner
  from a thermometer mask with a one-hot result.

Commit ``63097c5``:

* The writeback row keeps its next row address in a register of its own, so that the head's grant
  only selects it, and shifts ``tile_y`` through the multiply steps instead of indexing it.
* The gather head forms both outcomes of ``head_row`` ahead of the pop.
* The feeder stores each burst's last beat index, so the end of a burst is a plain compare.

The interface specification gives the longer reset (outputs idle until the fourth edge after the
core reset is released, and the reset held for at least two cycles).

Results
-------

Figures are at SS with 5% OCV, 20 ps uncertainty and ideal clocks, after setup repair.
A to A2 were placed on slice views with an LVT clock tree, C on the R3 slice's views.

==================================================  ==========  ==========  ============
placement                                           WNS (ps)    TNS (ps)    cells
==================================================  ==========  ==========  ============
P4 D, commit ``8ef2d04``                            -205.9      -44,441     115,143
A, reset stretch, reset tree, head row register     -44.2       -1,410      n/a
B, A with 12 um outer and east channels             -132.2      n/a         n/a
A2, commit ``41cfd9f`` (8 um channels)              -42.4       -588        n/a
C, commit ``63097c5``                               +1.3        0           116,654
==================================================  ==========  ==========  ============

Wider outer channels (B) gave the head's region more sites but put the slice columns further apart,
and the column reset and chain paths grew longer, so the 8 um channels were kept.
The worst ends of A2 were the gather rows' ``aw_addr``, the head's ``head_row``, the feeder's
``outstanding_count`` and the writeback row's ``calc_product``; the second step was aimed at them.

In C, hold at SS with ideal clocks is -4.2 ps before the clock tree, and the worst setup ends are:

::

  scan_out[7] (output)                                          1.31 (MET)
  u_feeder.queue_addr[7][0][26]$_DFFE_PP_/D                    18.30 (MET)
  u_gather.g_row[0].u_row.aw_addr_next[38]$_DFFE_PP_/D         31.19 (MET)
  u_feeder.desc_arlen[5]$_DFF_P_/D                             33.65 (MET)
  g_slice[0].u_slice/rst_n (rast_slice)                        38.82 (MET)

The floorplan check passes its 53 items (channels 7.8 to 11.9 um, 9 chains through 24,232 scan
flops). Die and core are 683.424 x 342.9 um. The placed picture is ``P5_rast_top_placed.png``.
The cell counts of A to A2 were not kept, and B's TNS was not noted.
