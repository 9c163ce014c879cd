Jalandhar-RAST specification
============================

Jalandhar-RAST is the tile rasterizer and color/depth tile buffer of the GPU.
A tiler upstream sorts set-up triangles into bins, one bin for each 32x32 pixel tile.
The block reads each bin over a 256-bit AXI4 read port, rasterizes it in one of eight identical slices, runs early depth, hands covered quads to the slice's shader cluster, blends the shaded colors into an on-chip RGBA8 tile and writes the finished tile back over a 512-bit AXI4 write port.
A register ring configures the block and reads its status.

The block runs at 1.41 GHz (709 ps) on ASAP7 and is built as two levels: ``rast_slice``, hardened once and placed eight times, and ``rast_top``, which holds the fabric interfaces, the ring and the spine.
Port-level behaviour is in the interface specification (Jalandhar-RAST interface, all sections).

Coordinates and pixel order
---------------------------

Inside a tile, pixel ``(x, y)`` has ``x`` and ``y`` from 0 to 31, with ``y`` growing downwards.
A quad is a 2x2 group of pixels at ``(2*qx, 2*qy)``, and its position is the 8-bit value ``{qy[3:0], qx[3:0]}``.
A quad's four pixels and its 4-bit masks are ordered

========  ===============
mask bit  pixel
========  ===============
0         ``(2qx,   2qy)``
1         ``(2qx+1, 2qy)``
2         ``(2qx,   2qy+1)``
3         ``(2qx+1, 2qy+1)``
========  ===============

A 4x4 block ``(bx, by)`` holds pixels ``4bx`` to ``4bx+3`` by ``4by`` to ``4by+3``, and its four quads in the order (0,0), (1,0), (0,1), (1,1).
A 16x16 block ``(BX, BY)`` holds 4x4 blocks ``4BX`` to ``4BX+3`` by ``4BY`` to ``4BY+3``.

A color is RGBA8 in 32 bits: R in [7:0], G in [15:8], B in [23:16] and A in [31:24].
A depth is a 32-bit unsigned value.

Record format
-------------

A record describes one triangle within one tile in 256 bits.
All values are two's complement unless marked unsigned.

==========  =====  =================================================
bits        width  field
==========  =====  =================================================
[23:0]      24     edge 0 origin ``e0``
[39:24]     16     edge 0 x slope ``a0``
[55:40]     16     edge 0 y slope ``b0``
[79:56]     24     edge 1 origin
[95:80]     16     edge 1 x slope
[111:96]    16     edge 1 y slope
[135:112]   24     edge 2 origin
[151:136]   16     edge 2 x slope
[167:152]   16     edge 2 y slope
[199:168]   32     depth origin ``z0``, unsigned
[223:200]   24     depth x slope ``zx``
[247:224]   24     depth y slope ``zy``
[255:248]   8      block code
==========  =====  =================================================

The edge value of edge ``i`` at pixel ``(x, y)`` is ``E_i = e_i + a_i*x + b_i*y``, computed exactly (26 bits suffice).
The tiler folds the fill-rule bias into the origin, so a pixel is inside the triangle when ``E_i >= 0`` for all three edges.

The depth slope unit is 256 depth units, so that steep planes fit the 24-bit slopes.
The depth at pixel ``(x, y)`` is ``z = (z0 + 256*(zx*x + zy*y)) mod 2^32``.

The block code names the region in which pixels are emitted.
No pixel outside the region is emitted, whatever its edge values.

============================  ===========================================================
code                          region
============================  ===========================================================
``code[6] = 1``               the 4x4 block ``bx = code[2:0]``, ``by = code[5:3]``
``code[6] = 0, code[5] = 1``  the 16x16 block ``BX = code[0]``, ``BY = code[1]``
``code[6] = 0, code[5] = 0``  the whole tile
``code[7] = 1``               every pixel of the region is covered, and edges are not tested
============================  ===========================================================

Other bits are 0.
A pixel is covered when it lies in the region and either ``code[7]`` is 1 or all three edge values are at least 0.

Bin descriptor
--------------

The bin table holds one 32-byte descriptor for each bin, at ``BIN_BASE + 32*i`` for bin ``i``.

========  =====  ====================================================
bits      width  field
========  =====  ====================================================
[7:0]     8      tile x, in tiles
[15:8]    8      tile y, in tiles
[31:16]   16     record count ``n``, 0 to 65,535
[71:32]   40     byte address of the first record, 32-byte aligned
[255:72]  184    reserved, 0
========  =====  ====================================================

Records of a bin are stored contiguously, 32 bytes each, in the order in which they are drawn.

Rendering
---------

The result of a frame is defined by drawing each bin's records in order, pixel by pixel, on a tile that starts as the clear color and clear depth.
For each covered pixel of record ``r``, with ``d`` the stored depth:

1. The depth test passes when ``z FUNC d`` holds, for the frame's depth function below, compared as unsigned values.
2. If it passes and depth write is on, ``z`` is stored.
3. If it passes, the shaded color of the pixel is blended into the tile.

Pixels that fail the depth test are not sent to the shader.
The order of quads inside a record is free, since no two of them share a pixel.
Quads at one position are depth-tested and blended in record order.

=====  ==========  ===================
code   function    passes when
=====  ==========  ===================
0      NEVER       never
1      LESS        ``z < d``
2      EQUAL       ``z == d``
3      LEQUAL      ``z <= d``
4      GREATER     ``z > d``
5      NOTEQUAL    ``z != d``
6      GEQUAL      ``z >= d``
7      ALWAYS      always
=====  ==========  ===================

Blend
-----

With blend off, the shaded color ``s`` replaces the destination ``d``.
With blend on, each channel is computed from 8-bit values with a factor for the source and one for the destination, separately for the RGB channels and for alpha.

==  ========================  ==============================
#   factor                    value for a channel
==  ========================  ==============================
0   ZERO                      0
1   ONE                       255
2   SRC_COLOR                 ``s`` of the channel
3   ONE_MINUS_SRC_COLOR       ``255 - s``
4   DST_COLOR                 ``d`` of the channel
5   ONE_MINUS_DST_COLOR       ``255 - d``
6   SRC_ALPHA                 ``s.a``
7   ONE_MINUS_SRC_ALPHA       ``255 - s.a``
8   DST_ALPHA                 ``d.a``
9   ONE_MINUS_DST_ALPHA       ``255 - d.a``
==  ========================  ==============================

Codes 10 to 15 act as ZERO.
Each product is normalized by 255 with rounding, ``n(p) = (p + 128 + ((p + 128) >> 8)) >> 8``, which equals ``round(p / 255)`` for ``p`` from 0 to 65,025.
With ``S = n(s*Fs)`` and ``D = n(d*Fd)``:

==  ==================  ================================
#   equation            result
==  ==================  ================================
0   ADD                 ``min(255, S + D)``
1   SUBTRACT            ``max(0, S - D)``
2   REVERSE_SUBTRACT    ``max(0, D - S)``
3   MIN                 ``min(s, d)``, factors unused
4   MAX                 ``max(s, d)``, factors unused
==  ==================  ================================

Codes 5 to 7 act as ADD.
The blend control word (23 bits) is ``{eq_a[2:0], eq_rgb[2:0], dst_a[3:0], src_a[3:0], dst_rgb[3:0], src_rgb[3:0], enable}``.

Shader link payloads
--------------------

A quad sent to the shader cluster on ``sh_q_data`` (40 bits):

=======  =====  ============================================
bits     width  field
=======  =====  ============================================
[3:0]    4      surviving pixel mask, never 0
[11:4]   8      quad position
[27:12]  16     record index within the bin, from 0
[39:28]  12     bin tag, the bin's index in the table, mod 4096
=======  =====  ============================================

A shaded return on ``sh_r_data`` (136 bits) carries the quad position in [7:0] and the colors of pixels 0 to 3 in [39:8], [71:40], [103:72] and [135:104].
Every quad sent gets exactly one return, in any order, and the cluster returns each quad without waiting for later quads.
Only the pixels of the quad's surviving mask are blended, whatever the return carries for the others.

Bank mapping
------------

Depth and color each use four 128x64 banks.
A 64-bit word holds one row of one quad, the left pixel in [31:0] and the right pixel in [63:32].
Quads with even ``qx`` use banks 0 (upper row) and 1 (lower row), quads with odd ``qx`` use banks 2 and 3.
The word address is the position divided by two, ``{qy[3:0], qx[3:1]}``.
No two quads share a word.

Writeback order
---------------

A slice writes a finished tile as 128 words of 256 bits in linear order.
Word ``w`` holds row ``y = w / 4`` and pixels ``x = 8*(w mod 4)`` to ``8*(w mod 4) + 7``, pixel ``x0 + k`` in bits ``[32k+31:32k]``.
A color pass carries colors, and a depth pass, sent after the color pass when depth store is on, carries depths in the same order.

Surface layout
--------------

Pixel ``(X, Y)`` of the color surface lies at ``COLOR_BASE + Y*COLOR_PITCH + 4*X``, and depth likewise with ``DEPTH_BASE`` and ``DEPTH_PITCH``.
Tile ``(tx, ty)`` covers ``X = 32tx + x`` and ``Y = 32ty + y``.
Bases and pitches are multiples of 128 bytes.
Each 32-pixel row of a tile is one AXI4 write burst of two 512-bit beats, the row's first 16 pixels in the first beat.
A row with ``Y >= HEIGHT``, or a tile with ``32tx >= WIDTH``, is not written.
Inside a written row, byte strobes are low for pixels with ``X >= WIDTH``.

Throughput
----------

The sizing parameter ``PIXELS_PER_CLOCK`` (``rast_pkg``) is the number of pixels a slice retires per cycle outside tile writeback.
It is 2 in this design, and the RTL also builds and passes its testbench at 4.
At 4 a slice retires one quad per cycle and the block 32 pixels per clock, on full-cover records of a 16x16 block or of the whole tile.
At 2 the depth interpolator and the blend are two pixels wide, a quad passes each of them in two cycles, and a slice retires a quad every other cycle, 16 pixels per clock for the block.
The read port carries at most one 32-byte record per cycle for all eight slices, so a slice takes a record at most every eight cycles when all eight are busy.
Full-cover records of one 4x4 block (16 pixels) therefore hold the block to 16 pixels per clock at both values.
The edge evaluator, record store, scoreboard, banks and writeback passes are the same at both values.
The slice's planned size is the count synthesized at 2, 45,338 cells (53,757 at 4, run S2).
The testbench figure ``pixels_per_clock`` is the number of pixels blended across the eight slices over a window of 2,048 core cycles in which every slice renders full-cover records of the whole tile (block code 0x80), the shader model is always ready, and no slice writes back, divided by 2,048.
It counts the pixels of the surviving masks of the returns accepted on the eight ``shN_r`` ports in the window.

Slice pipeline
--------------

The slice is split into a front end (``rast_front``: bin queue, record store, edge evaluator, quad splitter, depth interpolator) and a back end (``rast_back``: early depth, scoreboard, shader link, blend, clear and writeback, slice control).
They meet on a quad stream with valid/ready, where ``fq_ready`` comes straight from a flip-flop of the back end:

=============  =====  ============================================================
signal         width  meaning
=============  =====  ============================================================
``fq_valid``   1      a quad or an end-of-bin token
``fq_end``     1      end-of-bin token: every quad of the bin ``fq_tag`` is ahead of it
``fq_tag``     12     bin tag
``fq_rec``     16     record index within the bin
``fq_pos``     8      quad position
``fq_mask``    4      covered pixels, never 0 for a quad
``fq_z``       128    depths of pixels 0 to 3, pixel ``k`` in ``[32k+31:32k]``
=============  =====  ============================================================

The end-of-bin token travels behind the bin's last quad, so when it reaches the scoreboard no quad of the bin lies ahead of the scoreboard.
A bin with no record produces the token alone.

Front end
~~~~~~~~~

* Records are written into the two 64x256 record SRAMs as they arrive (see Slice ports in the interface note); the evaluator reads the other buffer.
  A buffer is released with ``rec_credit`` once its last record has been read.
* Each record is read once into coefficient registers, copied once per sample row (four copies per edge), because they fan out to the whole sample array.
* The coarse stage classifies the 16x16 blocks inside the record's region by the edge values at their four corner pixels: outside when any edge is negative at all four corners, fully covered when every edge is non-negative at all four corners, partial otherwise.
  A region of one 4x4 block skips the coarse stage.
* The fine stage tests one 4x4 block per cycle: 16 samples against three edges, with block origins stepped by additions only.
  Blocks of a fully covered 16x16 block, or of a full-cover record, are not tested.
* The quad splitter emits the non-empty quads of each block, one quad per cycle.
* The depth interpolator computes the four depths of each quad from the depth plane, by additions only, ``PIXELS_PER_CLOCK`` depths a cycle.
  At 2 it computes the upper row and then the lower row, and the quad splitter waits for it.

Back end
~~~~~~~~

* Early depth uses the four depth banks in stages D0 (read), D1 (bank output registered), D2 (compare) and D3 (write with the surviving pixels as the write mask).
  A quad whose position is held by a quad in D1, D2 or D3 does not read the banks; it takes the newest depth of that position from the forwarding registers, so no word is read and written on one edge.
  The case one cycle apart, from a D2 result to the next quad's D2 compare, is the slice's critical loop.
  Quads with no surviving pixel are dropped.
* The scoreboard holds a pending bit and the surviving mask for each of the 256 positions.
  A quad whose position is pending waits, and the quads behind it wait too, so blends at one position happen in record order.
  Otherwise the quad sets its position pending and leaves on the shader link.
* The quad direction of the shader link has a two-entry skid buffer at the port.
  At 2 pixels per clock the scoreboard issues a quad only into an empty port register, so quads leave at most every other cycle.
* A return is taken when ``sh_r_valid`` and ``sh_r_ready`` are both 1, straight into a port register.
  Behind it a return queue of two entries holds one return for the one that this cycle's ready may still bring, and one spare.
  ``sh_r_ready`` comes from a flip-flop and is 1 in the next cycle only if the entries held after this cycle, with a return that this cycle's ready may bring, leave one entry free.
  A return taken with no free entry fails an assertion.
* A return reads the destination colors of its quad, blends them with the frame's factors and equations, and writes the surviving pixels.
  At 4 pixels per clock a return is blended in one cycle.
  At 2 it is blended in two beats, the upper row (bank 0 or 2) and then the lower row (bank 1 or 3), each one bank word, and it leaves the return queue with its second beat.
  The pending bit clears at the quad's last write, so a second return for one position never overlaps the first in the blend pipeline.
* Writeback reads all four color banks at one address per cycle (four pixels of each of two rows) into a row buffer and emits the rows in linear order, eight pixels per cycle.
  The depth pass reads the depth banks the same way.

Top pipeline
------------

Records and bin commands reach the slices on the record bus along the spine, with one register stage for each slice column and a valid for each slice.
Frame state travels beside it, with the same stages.
No hop of the record bus stalls: the feeder sends a bin command only against a bin credit and a record only against a record buffer credit of the target slice, and those credits return on the spine's event stages.

Each slice row has a writeback chain along its outer channel, with one stage per column in front of the slice's outer edge, where its ``wb_`` pins are.
A stage registers its slice's word and request, and passes on either that word or the word from the east, one hop per cycle.
Column 0's stage turns into the west channel at the row's corner and feeds the gather head at the middle of the west edge, about 235 um away, so this corner hop takes one cycle each way.
A slice's ``wb_req`` pulses travel west on the same chain, one request line for each column, so no ``wb_`` signal uses the spine.

Every hop, the corner hop into the head included, is credited.
A stage sends a word west only against a slot credit of the stage or head west of it, and returns the slot one cycle after the word has moved on.
The head returns two slots with each beat it sends.
A word that finds no slot waits in the stage's queue, and a word that finds the queue empty and a slot free goes straight to the west register.
The slice's own words enter the queue without a slot check, so the head counts them instead.
It grants one pass at a time in each row and sends word credits east to the granted slice only against the free words of its beat buffer plus the words the chain can hold for that column.
The granted column's stage counts whole, and every stage west of it counts one word short, which covers a slot credit still on its way east when the stage ahead stops.

The head packs two words of one row into a 512-bit beat, writes one AXI4 burst of two beats for each 32-pixel tile row, and alternates the two rows' bursts, so the write port can take a beat every cycle.
Each buffer's depth follows from the loop it covers, at one word per cycle for each row:

==========================  ===============================================================  ======  ==================
buffer                      loop it covers                                                   cycles  depth
==========================  ===============================================================  ======  ==================
head beat buffer, each row  word over the corner hop (1), the head's beat assembly, address  10      5 beats (10 words)
                            issue and burst pairing (8), slot back over the corner hop (1)   +1      and the row output
                            with one cycle more through the row output stage                         stage's one beat
chain stage, columns 1-3    word credit from the head to column 3 and the word back, less    21      3 words
                            the head's words, shared by the four stages
chain stage, column 0       as above, and one word of margin for the loop of column 0        15      4 words
write data skid             one beat taken in the cycle that ``fab_wready`` falls            1       one beat
write address skid          the same for ``fab_awready``                                     1       one address
==========================  ===============================================================  ======  ==================

Column ``c`` returns a credited word to the head after ``7 + 2c`` cycles.
The head adds six cycles from a word's arrival to the return of its room, since the row output stage takes a beat out of the buffer one beat, two cycles, before the port would.
So a pass of column ``c`` needs ``13 + 2c`` words of credit.
It may credit the head's 10 words, its own stage whole and every stage west of it one word short, which is ``13 + 2c`` words with three words in every stage, so every column's loop is covered exactly.
The hop between two stages needs only two slots for its own loop, so the third word of a stage pays for the two cycles that its column adds.
With exactly three words everywhere the bench's ``test=store`` took 1% more cycles than with a word to spare, so column 0's stage holds four.
An earlier sizing kept six words at column 0 and two at the other columns; it covers the same loops but puts the chain's storage beside the head, where the channels around column 0 are full.

The row output stage sits between each row's beat buffer and the port multiplexers, so the buffer's read multiplexer and the port's row and skid multiplexers each get a cycle over the head's channels.
It loads whenever it is empty or its beat leaves, and the head takes beats from the stages in address order.
The write data skid loads whenever it is empty, so it needs no clock gate and its registers share the head's clock tree.
Without the stage the beat buffer needed six beats, since with five ``test=store`` lost 0.6% of the write port's cycles.
With the stage and five beats, the same storage, ``test=store`` takes at most 126 cycles from the first to the last beat of a tile pass, the write port carries a beat in every cycle in which two passes are open, and the whole test takes 11,565 cycles, 0.2% more than the 11,537 of six beats without the stage.

Resets
------

Each clock domain has its own reset, synchronized by two flip-flops in its domain and used synchronously, since no scan flip-flop of the kit has an asynchronous reset.
The synchronized core reset reaches the head and every slice on the same edge through a buffer tree, with no register stages on the way.
The spine stages between them drive no port, and each column's stages take the reset from a register copy of their own, one edge later.
A reset lasts two cycles or more, so the spine is still in reset on the first edge on which the head and the slices run, and its outputs are idle then.
Inside a slice the reset port feeds the shader link's control flip-flops directly and one boundary register for each major unit.
An earlier plan pipelined the reset along the spine, but then a short reset reached the slices after the shader clusters, which are reset from the pin, had left it, and a quad offered before the slice's reset was taken after the cluster's.
After its reset the head ignores slice events and holds frame starts for 16 cycles.
