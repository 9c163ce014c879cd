P2: first top placement
=======================

The S1 top netlist was placed with eight copies of the P1 slice abstract in two rows, the north row mirrored, on a die of 671.328 x 338.58 um with channels of 11.664 um (head and columns), 11.88 um (spine) and 7.83 um (outer).

::

  die 671.328 x 338.58 um, core 671.328 x 338.58 um
  instances cells 117107 flops 18660 macros 8 taps 13048 buffers 53403
  Design area 208500 um^2 92% utilization.
  worst slack max -1856.8
  tns max -6695919.6

The top's own logic (about 9,700 um2) did not fit near where it belongs.
The head channel holds about 3,950 um2, and the placer spread every module over all the channels, so that for example the gather's order pointer at (7, 180) drove a W-channel skid register at (578, 332) through 44 buffers (-1857 ps), and column 0's reset flip-flop landed beside column 3.
Repair then added 53,403 buffers.

The cause is placement without any guidance in long thin channels, together with the size of the gather's buffers.
The next runs place each module in its channel by region (head logic in the head channel, each column's spine stages beside its column) and take the slice reset from the synchronizer with the pipeline stage inside the slice.

.. image:: P2_rast_top_placed.png
   :width: 600
