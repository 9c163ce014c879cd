P1: first slice placement
=========================

The S1 netlist was placed on the designed floorplan: a core of 154.224 x 155.52 um at 62% starting utilization, record SRAMs in the northern corners, color banks on the west and east edges, depth banks as two facing pairs on the south edge.
Scan flip-flops were swapped in after the floorplan and stitched into 8 chains by location after global placement.

::

  die 154.224 x 155.52 um, core 154.224 x 155.52 um
  instances cells 63320 flops 15690 macros 10 taps 3016 buffers 5188
  Design area 15760 um^2 66% utilization.
  worst slack max -21.5
  tns max -40.7

The worst paths were all in the blend channels:

::

  u_back.u_blend.gen_pixel[3].gen_channel[3].u_channel.destination_term_3[7]  -21.49 (VIOLATED)
  u_back.u_blend.gen_pixel[2].gen_channel[0].u_channel.source_product_2[15]    -5.55 (VIOLATED)
  u_back.u_blend.gen_pixel[3].gen_channel[1].u_channel.source_term_3[7]        -5.52 (VIOLATED)

The normalize stage added ``p + 128`` and ``(p + 128) >> 8`` in one cycle, a ripple of seven majority cells.
The fix in the RTL moved the bias into the multiply's sum stage and made normalize one 8-bit compare and a select (``n = high + 1`` when ``low > ~high``), checked against the specification's formula for all 65,536 products.
The 8x8 multiply was split into two 8x4 halves.
This costs two more blend stages and 1,360 flip-flops.

The same run showed ``rst_n`` reaching the whole slice with no register at its port and ``sh_q_ready`` driving 25 loads.
The reset is now registered at the slice boundary, once for each major unit, and the quad skid buffer prepares both next states so that the ready input is only the last select.

A placement density sweep on one seed (0.60, 0.70, 0.75, 0.80, 0.85 gave -79, -39, -13, -20 and -9 ps) set the density at 0.85.
The output ports ``wb_data[40]``, ``[170]`` and ``[206]`` reached 122 to 128 ps of transition against 120 ps, which is still open.

.. image:: P1_rast_slice_placed.png
   :width: 400
