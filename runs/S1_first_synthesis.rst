S1: first synthesis of both levels
==================================

Both levels were synthesized at 709 ps on the SS libraries, with registers kept by name, LVT flip-flops that have a scan twin, and the slice's instantiated clock gates kept.
The top was synthesized with the slice as a black box.

=============  ==========  ===========  =========  ===========
level          cells       registers    SLVT       area (um2)
=============  ==========  ===========  =========  ===========
rast_slice     51,406      15,690       4.5%       13,506 with 5,359 of macros
rast_top       64,385      18,660       3.0%       9,732 of its own logic
=============  ==========  ===========  =========  ===========

The slice is 39% over the 37,000 cells planned and the top's own logic 2.3 times its 28,000.
The largest register groups are the writeback row buffer (about 3,300 flip-flops), the scoreboard (1,280), the front end's coefficient copies and record registers (about 5,600 in the front end), and at the top the two gather buffers of eight 512-bit beats each (8,192).

``PIXELS_PER_CLOCK`` stays at 4.
At 2 the slice would come nearer 37,000 cells, but the block would give 16 pixels per clock against the goal of 32, so the count at 4 stands as the measured size and the floorplan follows it.

Synthesis's own timing estimate met 709 ps at both levels.
Its plain report showed -1.7 ns on the color banks' write-mask fan-out, a net of 64 loads driven by one inverter before any buffering, which placement repairs.
