P3: top placement in channel regions
====================================

The top netlist was placed again on the P2 floorplan, now with the top's own logic fenced into channels before global placement and with setup repair after electrical repair.
With the routed slice (run R1, 157.248 x 157.68 um) the die is 683.424 x 342.9 um, with head and column channels of 11.664 um, a spine of 11.88 um, outer channels of 7.83 um and an east channel of 7.776 um.
The same flow on the P1 slice abstract (671.328 x 338.58 um) gave the figures in the last column of the table below.

Assignment
----------

The top's region script labels every register by the module instance that holds it and every other cell by the registers and slice pins that it drives.
Spine registers get their column from the slice pins that they reach, so the order in which synthesis flattened the spine arrays does not matter (the broadcast stage of column 0 holds ``rec_data[768:1023]``).
Stages that touch no slice pin take the middle of the columns of the registers around them.

The top's own logic is 9,730 um2 as synthesized and 11,090 um2 once its flip-flops have their scan twins, as follows:

=====================================================  ============  =============================
part                                                   area (um2)    channel
=====================================================  ============  =============================
writeback row buffers, 2 x 8 beats of 512 bits         4,375         head
writeback row control (passes, contexts, addresses)    810
write port registers and skid (577 + 577 flip-flops)   1,319
feeder queues (descriptors and per-slice contexts)     1,287
rest of the feeder, with the read port registers       722
crossing, frame control, gather order, resets           470
ring node                                              325           column 1 spine stretch
spine stages of one column                             400 to 480    its own spine stretch
=====================================================  ============  =============================

The head needs about 9,400 um2 beside the west edge, and the west channel is 4,000 um2 (3,949 um2 with the P1 slice).
At 70% it would need 13,400 um2, more than all the channels around column 0 together (12,260 um2: the west channel, the spine stretch, the column channel and both outer channels).
The head therefore takes all of these, with column 0's spine stages, and starts at 79%.
Global placement and electrical repair raise that to 93%, which the legalizer cannot place inside the fences.
The fences are then dropped, and the legalizer moves the overflow onto the nearest free sites, in the spine stretch and outer channels of column 1.

Results
-------

::

  die 683.424 x 342.9 um, core 683.424 x 342.9 um
  instances cells 101596 flops 18653 macros 8 taps 13254 buffers 37176
  worst slack max -251.9
  tns max -254942.8
  worst slack min -3.5

==========================  ===============  ====================  ====================
figure                      P2 (P1 slice)    P3 (R1 slice)         P3 (P1 slice)
==========================  ===============  ====================  ====================
setup WNS at SS             -1856.8 ps       -251.9 ps             -229.4 ps
setup TNS at SS             -6,695,920 ps    -254,943 ps           -233,995 ps
hold WNS, ideal clocks      -4.7 ps (SS)     -3.5 (SS), -6.4 (FF)  -4.7 (SS), -7.0 (FF)
cells, with buffers         117,107          101,596               109,300
buffers                     53,403           37,176                44,827
slew limit violations       not counted      850                   723
==========================  ===============  ====================  ====================

Placed use of the channels with the R1 slice: west 88%, spine stretch of column 0 79%, column 0 channel 80%, outer channels of column 0 84%, spine stretches of columns 1 to 3 83%, 57% and 30%, outer channels of column 1 63% and 77%, the rest under 30%.

The worst ends with the R1 slice, with the places of their start and end in um:

==========  ==================================================  ==================================================
slack (ps)  start                                               end
==========  ==================================================  ==================================================
-251.9      ``fab_wready`` (0, 243)                             ``u_gather.w_skid_data[483]`` (206, 341)
-224.4      ``fab_wready`` (0, 243)                             ``u_gather.fab_wdata[415]`` (328, 175)
-187.4      ``g_slice[4].u_slice/wb_valid``                     ``g_slice[4].u_wb_stage.west_data[252]`` (320, 336)
-177.1      ``u_reset_tree.settled`` (112, 175)                 ``u_gather.g_row[1].u_row.buffer_low[5][163]`` (325, 171)
-170.1      ``u_gather.fab_wdata[185]`` (317, 339)              ``fab_wdata[185]`` (0, 195)
-166.6      ``u_feeder.won_last[0]`` (252, 2)                   ``u_feeder.fab_araddr[9]`` (142, 6)
-161.7      ``u_feeder.won_last[5]`` (245, 5)                   ``u_feeder.fab_arlen[7]`` (9, 8)
-146.6      ``g_slice[5].u_slice/wb_valid``                     ``g_slice[5].u_wb_stage.west_valid`` (328, 175)
==========  ==================================================  ==================================================

Every one of them ends or starts at a head register that the overflow pushed far from where it belongs: write port registers 200 to 330 um from their pins, writeback row buffers and the column 0 writeback stage at the far end of the head's channels, the feeder's arbiter in the outer channel of column 1.
The P1 slice run showed the same classes, and there the round-robin pick of the feeder (``rr_next`` to ``fab_arlen``) had 451 ps of logic alone.
The reset of column 0 (``u_reset_tree.column_rst_n[0]`` to the slices' ``rst_n``) missed by 187 ps there, because the slice's timing view asks for 475 ps of setup at that pin.

What failed and what is open
----------------------------

* Fences kept through legalization failed every time: the head's channels were 90% to 140% full after repair, and the legalizer found no room.
* Finer fences (the row buffers, the feeder's queues and the port registers each in their own channel) placed well, but setup repair then added 80,000 to 200,000 buffers and ended between -1.0 and -2.8 ns.
* 850 nets (723 on the P1 slice) break the 120 ps slew limit after the last legalization and annealing; a further electrical repair behind setup repair left 448 of the 723 and cost 20 ps.
* Hold is not repaired at this stage.

The head cannot be placed beside the west edge at a sane density on this floorplan with this netlist.
Meeting 709 ps needs less logic at the head (the writeback row buffers and the write port's skid) and pipeline stages in the RTL on the paths above, not placement settings.

.. image:: P3_rast_top_placed.png
   :width: 600
