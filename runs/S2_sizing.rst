S2: sizing parameter and top buffer depths
==========================================

The revision after the first full pass makes ``PIXELS_PER_CLOCK`` drive the slice and sizes the top's writeback storage from its credit loop.
Both levels were synthesized at 709 ps on the SS libraries with the project's synthesis script, the top with the slice as a black box.

Slice at both values
--------------------

The slice was synthesized flat at 2 (commit ``e407793``, ``make synth-rast_slice``) and at 4 (the same RTL with ``RAST_PIXELS_PER_CLOCK=4``).
Counts by unit come from two more runs with the unit modules kept as hierarchy, which stops optimization across their boundaries, so their totals are higher (48,194 at 2 and 56,006 at 4).

===========================  ==========  ===========  ============  ============
level and value              cells       registers    area (um2)    estimate
===========================  ==========  ===========  ============  ============
slice at 4, before (S1 RTL)  53,255      17,048       13,938.5      met, 2 ps
slice at 4                   53,757      17,187       14,013.0      met, 4 ps
slice at 2                   45,338      15,266       12,828.8      met, 2 ps
===========================  ==========  ===========  ============  ============

==========================  =========  ==========  =========  ==========
unit                        cells @2   flops @2    cells @4   flops @4
==========================  =========  ==========  =========  ==========
bin queue                   598        142         591        142
record store                2,168      1,141       2,188      1,141
record setup                5,633      1,581       5,687      1,581
edge coarse                 3,483      801         3,464      801
edge fine                   2,884      837         2,880      837
quad split                  2,975      800         2,964      800
depth interpolator          1,141      293         1,262      316
input queue                 1,217      342         1,216      342
early depth                 4,516      1,369       4,519      1,369
survivor queue              1,243      338         1,246      338
scoreboard                  6,137      1,478       6,179      1,478
blend                       8,496      2,210       15,890     4,038
writeback                   5,875      3,396       5,929      3,396
sequencing                  60         11          61         11
quad skid                   none       none        289        83
return queue                985        276         983        276
pin registers and resets    783        279         658        238
==========================  =========  ==========  =========  ==========

Only the blend and the depth interpolator follow the pixel rate, and the blend's multipliers are most of the difference (7,400 cells).
The record setup, scoreboard, writeback row buffer, early depth and the edge units are the same at both values, so the slice at 2 is 45,338 cells rather than the 22,000 that the requirements expect at 2.
That count is above 22,600, so the parameter is set to 2 as the plan's revision says, and 45,338 becomes the slice's planned size.

Top buffer depths
-----------------

The writeback chain stages lost their word queues and hop credits: the head grants a word credit only against free room in its own beat buffer, so no credited word waits at a hop (see the specification, section Top pipeline).
The head's beat buffer then covers the whole loop from the head to column 3 and back, 21 cycles, and was swept on ``test=store`` (all eight slices writing back, ``fab_wready`` always 1; the 136-cycle bound is the bench's own limit for a pass):

=====================  ======  ======  ======  ======  ======  ======
beats for each row     7       8       9       10      11      12
=====================  ======  ======  ======  ======  ======  ======
cycles for a pass      164     155     143     134     128     128
write port busy        85.7%   91.6%   95.9%   98.8%   100%    100%
``test=store``         fail    fail    fail    pass    pass    pass
=====================  ======  ======  ======  ======  ======  ======

Eleven beats is the smallest depth at full rate, as the loop's 21 cycles predict.

=================================  ==========  ===========
top's own logic                    cells       registers
=================================  ==========  ===========
before (commit 263817d)            65,469      24,232
after (commit 067eefd)             52,102      23,570
=================================  ==========  ===========

By module, with hierarchy kept: the chain stages fell from 25,831 cells (11,978 flip-flops) to 10,002 (4,174), and the two beat buffers rose from 21,521 (5,298) to 23,778 (12,468); the feeder (10,148), record spine (3,122), gather head (4,826), ring node (1,974), crossing (1,391) and frame control (765) are unchanged.
The storage itself stayed at about 16,600 flip-flops, since the loop fixes it; only its place moved, from the chain to the head, and the saving is in pointers, read multiplexers and load multiplexers.
The top's own logic stays 1.9 times the plan's 28,000 cells.
Two cuts were left: issuing the write address ahead of its data would save about two beats a row, but needs ``fab_awready`` on the write-data side, and holding the complement in the chain's west registers would remove about 2,100 inverters.

Not rerun here: the depths of the gather's order queue (4) and response queue (32) and of the feeder's queues (descriptors 8, outstanding bursts 16).
