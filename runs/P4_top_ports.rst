P4: top port registers, pins and ready trees
=============================================

The top was placed again on the reworked RTL, in which each ready input enables only its own channel's port registers and the writeback buffering sits in the chain stages.
Before this run the placed setup WNS at SS with ideal clocks was -151.6 ps (TNS -26.4 ns, 618 ends).
Its worst path ran from ``fab_wready`` through a chain of twelve buffers down the west channel to the 577 write data registers, which global placement had spread along the edge, and the write data outputs missed by 79 ps because their registers did not sit beside their pins.
The run changed the pins, the placement of port registers and the buffering of the ready inputs, and four further placements were tried.
None of them meets the placement target of 709 ps within 35 ps, and the last one kept is worse than the start in WNS and TNS.

Changes
-------

* West pins are ordered channel by channel, with each ready pin in the middle of its channel's pins, and packed two tracks apart on both horizontal layers, M4 and M6.
  M6 pins keep clear of the M6 mesh straps.
  The fabric pins now span 56 um around the spine (the write channel 33 um) instead of about 160 um.
* Every register that takes its D from a west port or drives one, through at most one buffer or inverter, is put on the free sites nearest its pin within 6.5 um of the edge before global placement and held there until global placement ends.
  The same is done for a register that alone takes or drives a slice pin, beside that pin in the spine, and for the registers that a ready input reaches, just behind its port registers.
* Each ready input gets a tree before electrical repair: the widest nets within three gates of the pin lose their buffers and get 16 loads per leaf buffer and 8 per buffer above, clustered by place and kept out of later repair.
* The core reset synchronizer has a label of its own and goes to column 1's region, with its output stage put at the middle of the spine.

The slice flow is unchanged, because all of this is called only where a level has a region script.

Results
-------

Figures are at SS with 5% OCV, 20 ps uncertainty and ideal clocks, after setup repair.

==============================================  ==========  ==========  =========  ============
placement                                       WNS (ps)    TNS (ns)    ends       cells
==============================================  ==========  ==========  =========  ============
start, reworked RTL                             -151.6      -26.4       618        113,374
A: pins, west port registers, ready trees       -219.2      -39.0       750        114,289
B: A, slice pin registers, reset in column 1    -505.8      -15.2       238        114,081
C: B, steering registers, reset at the middle   -231.5      -125.8      1,846      115,476
D: C without steering registers (kept)          -205.9      -44.4       834        115,143
E: D, reset tree and trees split in x and y     -577.2      -108.7      1,147      117,397
==============================================  ==========  ==========  =========  ============

The paths that this run set out to mend are mended in every placement A to E.
``fab_wready`` to the write data registers went from -151 ps to met (-1.6 ps at worst in B), and the write data, write address and read address outputs from their registers meet their 390 ps budgets.
The crossing's max-delay paths met in B to D.

The worst ends of D, with the places of start and end in um:

==========  ====  =====================================================  =================================================
slack (ps)  ends  start                                                  end
==========  ====  =====================================================  =================================================
-205.9      15    ``u_core_reset.u_sync.stage2`` (292, 167)              ``g_slice[7].u_wb_stage.count[1]`` (677, 307)
-172.6      197   ``u_gather.order_rd[0]`` (9, 306)                      ``u_gather.fab_wdata[230]`` (2, 181)
-154.5      56    ``g_slice[4].u_wb_stage.count[2]`` (170, 257)          ``g_slice[4].u_wb_stage.west_data[37]`` (9, 104)
-131.6      29    ``g_slice[1].u_wb_stage.west_data[66]`` (339, 87)      ``g_slice[0].u_wb_stage.west_data[66]`` (60, 168)
-124.5      7     ``u_feeder.rr_next[0]`` (145, 0)                       ``u_feeder.pick_len[7]`` (6, 102)
-115.1      32    ``u_gather.g_row[0].u_row.ctx_rows[1][1]`` (177, 337)  ``u_gather.fab_awaddr[16]`` (3, 208)
-60.6       2     ``g_slice[4].u_slice/scan_out[7]``                     ``scan_out[7]``
==========  ====  =====================================================  =================================================

Cause
-----

The head's logic still does not fit the channels around column 0.
After electrical repair its region is 89% to 90% full, so legal placement in the fences fails in every run, and the legalizer moves the overflow up to 80 um to the nearest free sites.
Buffers of long nets end up in the column channels, so a link of 170 um between two chain stages can run 500 um.
Holding 900 port registers at the edge leaves less room there for the logic around them, so the head's control registers (``order_rd``, ``order_row``, the rows' slot registers) are placed 100 to 130 um from the 1,154 multiplexers that they select.
The chain stages of column 0 are spread over the west channel and column 0's channels, and the stage of column 3 runs into the east channel.

Global placement appears to leave the core reset net out for its fanout, since the synchronizer landed in the south outer channel in A and B.
Placed at the middle, it still has to reach both ends of the die in one cycle, and in D its worst path runs through 21 buffers from (292, 167) down to the south outer channel, east and up the column channel at x = 340 um, and along the north outer channel to (677, 307), about 900 um of wire for 470 um of distance.
The worst write data path of D runs from ``order_rd`` at (9, 306) through gates at (170, 80) and buffers along the south outer channel back to the port register at (2, 181), about 650 um, because the select logic of the write port lies spread over the head's channels around column 0.

What failed
-----------

* Steering registers put by script at the middle of the port registers that they select (C) fixed those paths, but the same registers also drive the rows' control, which then missed by up to 207 ps.
* A reset tree built like the ready trees, with only its leaves kept and the wires above them left to repair (E), made the reset miss by 577 ps. It was not looked into further.
* The ready trees are split by y alone, which suits the west edge and not a net across the die.

RTL changes proposed
--------------------

These need the RTL owners, since the flow cannot reach them.

* Core reset: ``rast_reset_tree`` drives every top register and all eight slices from the single second stage of ``u_core_reset`` (``u_core_reset.u_sync.stage2`` to ``g_slice[7].u_wb_stage.*``, -206 ps).
  A third register stage with one copy per column, all fed from the second stage, keeps every column's reset on the same edge and leaves only one register to register hop of half the die.
  It adds a cycle of reset latency, which must be checked against the reason the register stages were taken out.
* Head row select: ``head_row = order_row[order_rd]`` steers the 1,154 multiplexers of ``fab_wdata`` and ``w_skid_data`` through a 4:1 read of the order queue (``u_gather.order_rd`` to ``u_gather.fab_wdata[*]``, -173 ps).
  Registering the next head row whenever ``order_rd`` or the queue changes puts that select straight behind a flop.
* Chain stage: ``send`` in ``rast_wb_stage`` depends on ``east_valid``, which comes from the stage one column east, and enables the 259 ``west_data`` registers in the same cycle (``g_slice[1].u_wb_stage.west_data`` to ``g_slice[0].u_wb_stage.west_data``, -132 ps).
  A landing register for the east words, as ``own_q`` is for the slice's words, keeps the long wire register to register, at one cycle and one credit slot more per hop.

Not checked
-----------

* Hold is not repaired, and the clock tree and routing were not run.
* The runs wrote to a build folder of their own with the same scripts and settings as the make flow, and the floorplan check was run on their DEF (53 passed, 0 failed, every channel at most 11.88 um).
* The slice's views were those of the latest routed slice at the time of each run.

.. image:: P4_rast_top_placed.png
   :width: 600
