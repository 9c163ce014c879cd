Jalandhar-RAST interface
========================

This note specifies what is seen at the ports of ``rast_top`` and ``rast_slice`` and in the ring registers.
Formats of records, descriptors, quads, returns and writeback words are in the specification (Jalandhar-RAST specification, sections Record format to Surface layout).

Clocks and resets
-----------------

==============  =====  ===========================================================
port            dir    description
==============  =====  ===========================================================
``clk``         in     core clock, 709 ps; slices, feeder, gather and spine
``rst_n``       in     core reset, active low, asynchronous assertion at the pin
``ring_clk``    in     ring clock, 5 ns, asynchronous to ``clk``
``ring_rst_n``  in     ring reset, active low, asynchronous assertion at the pin
``scan_en``     in     scan shift enable, 0 in functional mode
``scan_in``     in     [8:0] scan chain inputs, chains 0 to 7 on ``clk``, chain 8 on ``ring_clk``
``scan_out``    out    [8:0] scan chain outputs
==============  =====  ===========================================================

Each reset is synchronized in its own domain by two flip-flops and then used synchronously.
Each reset must be held asserted for two cycles of its own clock or more.
A shorter pulse can fall between two edges of the block's clock, and then it resets a partner that asserts its reset at the pin while the block misses it, so the link keeps transfers that one end has forgotten.

A reset domain includes its link partners.
The fabric interconnect on the ``fab_`` ports and the eight shader clusters are reset with ``rst_n``, because an AXI4 or valid/ready link must reset at both ends together.
A partner therefore releases its reset through two flip-flops or more, and may assert it at the pin, so that it is still in reset on the third edge after assertion, where the core's reset begins.
A partner that leaves reset as soon as the pin is released can take a transfer on that third edge, which the core then forgets.
The ring neighbours are reset with ``ring_rst_n``.

* From the third ``clk`` edge after ``rst_n`` is asserted until the fourth edge after it is released, every valid and ready output of the core domain is 0 (``fab_arvalid``, ``fab_rready``, ``fab_awvalid``, ``fab_wvalid``, ``fab_bready``, ``shN_q_valid``, ``shN_r_ready``), and no transfer is accepted.
  After that, the first cycle may accept a transfer.
* A core reset alone aborts the frame.
  Nothing of the aborted frame is fetched or written after the reset.
  The ring runs on, keeps the frame registers, and reports the abort (STATUS and ERROR_FLAGS below).
* ``ring_out_valid`` is 0 from the third ``ring_clk`` edge after ``ring_rst_n`` is asserted until the fourth edge after it is released.
  Flits taken on ``ring_in_*`` from the second edge after assertion to the second edge after release are dropped.
  The flit taken on the first edge after assertion is still forwarded or answered.
* A ring reset alone clears the ring registers to their reset values, and the status registers take the core's values again with the next status transfer.
  Each error event is reported to the ring once, so a flag cleared by a ring reset is set again only by a later event or by one that the core had not yet put into a status transfer.
  The core renders the running frame to its end from its shadow copy.
* When a core reset and a ring reset both fall in one frame, ERROR_FLAGS[4] is free.

Register ring
-------------

==================  =====  ==========================================
port                dir    description
==================  =====  ==========================================
``ring_in_valid``   in     a flit is present on ``ring_in_data``
``ring_in_data``    in     [63:0] flit
``ring_out_valid``  out    a flit is present on ``ring_out_data``
``ring_out_data``   out    [63:0] flit
==================  =====  ==========================================

The node has an input and an output register.
A flit taken on ``ring_in_*`` at ``ring_clk`` edge n is on ``ring_out_*`` from edge n+1, so the next node takes it at edge n+2.
It leaves unchanged unless it is a request to this node, which is replaced by its response in the same slot.
Flit format:

=======  ======================================================================
bits     field
=======  ======================================================================
[63:62]  kind: 1 read request, 2 write request, 3 response, 0 empty (forwarded)
[61:56]  node: the target of a request, or the node that answers
[55:48]  register index
[47:40]  tag, returned unchanged in the response
[39:33]  0
[32]     response error: unknown register, write to a read-only register, or a rejected write
[31:0]   write data in a request, and in a response the read data or, for a write,
         the request's write data, also when the write is rejected
=======  ======================================================================

This block is node 0x21.

============  =====================  ====  ============================================================
index         name                   acc   description
============  =====================  ====  ============================================================
0x00          CTRL                   W     write bit 0 = 1 to start a frame; reads 0
0x01          STATUS                 R     [0] busy, [1] core in reset, [2] any error flag set
0x02          BIN_BASE_LO            RW    bin table address [31:0], 32-byte aligned
0x03          BIN_BASE_HI            RW    [7:0] bin table address [39:32]
0x04          BIN_COUNT              RW    [15:0] number of bins
0x05          COLOR_BASE_LO          RW    color surface address [31:0], 128-byte aligned
0x06          COLOR_BASE_HI          RW    [7:0] color surface address [39:32]
0x07          COLOR_PITCH            RW    [23:0] bytes per line, multiple of 128
0x08          DEPTH_BASE_LO          RW    depth surface address [31:0], 128-byte aligned
0x09          DEPTH_BASE_HI          RW    [7:0] depth surface address [39:32]
0x0A          DEPTH_PITCH            RW    [23:0] bytes per line, multiple of 128
0x0B          SURFACE_SIZE           RW    [15:0] width, [31:16] height, in pixels
0x0C          CLEAR_COLOR            RW    RGBA8
0x0D          CLEAR_DEPTH            RW    32 bits
0x0E          DEPTH_CTRL             RW    [2:0] function, [3] depth write, [4] depth store
0x0F          BLEND_CTRL             RW    [22:0] blend control word
0x10          BINS_DONE              R     bins finished in the current or last frame, cleared at
                                           each start
0x11          ERROR_FLAGS            RW1C  [0] record read error, [1] descriptor read error,
                                           [2] write response error, [3] start rejected,
                                           [4] frame aborted by a core reset
0x12          SKIPPED_RECORDS        R     records skipped after read errors, cleared at each start
0x13          PIXELS_RETIRED         R     pixels blended, all slices, since the last core reset and
                                           across frames, wraps at 2^32
0x14          BUSY_CYCLES            R     core cycles with any slice busy, since the last core reset
                                           and across frames, wraps at 2^32
0x15          ID                     R     0x52415354
============  =====================  ====  ============================================================

All registers reset to 0, except STATUS as stated below.
Unused bits read 0.

Frame start and status
~~~~~~~~~~~~~~~~~~~~~~

* A write of 1 to CTRL bit 0 while STATUS.busy is 0 starts a frame: busy is set in the ring domain by that write, and the frame registers are copied to the core's shadow registers through the configuration crossing.
  The frame runs on the shadow copy only.
* A start while busy is 1 is rejected: the response has its error bit set, ERROR_FLAGS[3] is set, and nothing changes in the core.
* A write to a frame register (0x02 to 0x0F) while busy is 1 is rejected the same way, without setting a flag.
  Frame registers therefore stay stable from a start until the frame ends.
* Busy falls when the core reports the end of the frame that the last accepted start began.
  A frame ends when every bin is finished: its tile written with every write response returned, or its descriptor read failed.
* After a ring reset, busy reads 1 until the first status transfer from the core arrives, and then follows the core.
* The ring sees a core reset through the configuration crossing.
  STATUS[1] rises on the second to fourth ``ring_clk`` edge after ``rst_n`` is asserted.
  It falls no earlier than the second edge after ``rst_n`` is released, and no later than the fourth edge after release or the eighth after assertion, whichever comes later.
  Busy reads 1 from the same edge until four or five ring edges after STATUS[1] falls, when the first status transfer after the reset arrives, so a busy that fell at the end of a frame can read 1 again.
* A start accepted before STATUS[1] rises is dropped in the crossing if the core has not yet taken it, and that frame counts as aborted.
* ERROR_FLAGS[4] is set one ring cycle after STATUS[1] rises if the ring then counts a frame as running, and at no other time.
  The ring counts a frame as running from its accepted start until the status transfer that reports its end, even when the core has already finished it.
  After the core reset the core is idle, and the aborted frame is not resumed.
* Busy, the status registers (0x10, 0x12 to 0x14) and ERROR_FLAGS[2:0] follow the core through a continuous status handshake.
  A change reaches the ring registers within 16 ring cycles of the core event that causes it (a read beat, a write response, a blend or the end of a frame), except as stated for descriptor errors below.
  Busy and the status registers come in one status transfer, so when busy first reads 0 after a frame, they hold that frame's final values.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

The start and the status transfers each use a four-phase request and acknowledge handshake, each direction through a two-flop synchronizer, with the data held stable while the request is high.
Each side holds a reset flag towards the other side, set while its own reset is asserted and kept set after its reset ends until the other side echoes it.
While a side sees the other side's flag, it holds its half of both handshakes idle and drops any request in progress.
A side ignores a request after its own reset until the echo of its own flag has fallen again and it has seen the request low.
A requester after its own reset waits until the synchronized acknowledge is low before its first request.
This way neither a stale acknowledge nor a stale request survives a reset of any width.

The ring cycle bounds above follow from this handshake, counting each synchronizer at up to three edges of its clock, with four core cycles taken as less than one ring cycle.
The core sets its flag on the third ``clk`` edge after ``rst_n`` is asserted.
It clears the flag on the fourth edge after release, or later once the ring has echoed the flag and dropped any start request, which happens before the sixth ring edge after assertion.
The ring sees each change of the flag two or three ring edges later.
A status transfer is in the ring registers by the fifth ring edge after the core starts it, and the next transfer starts before the ninth ring edge after it.
A value that the core's status registers take just after one start therefore reaches the ring registers by the thirteenth ring edge after that start.
The core's status registers follow a read beat or a write response within three core cycles, and a blend's bank write within ten, which adds less than two ring cycles.

Bin feeder (AXI4 read)
----------------------

Ports ``fab_ar*`` and ``fab_r*``: ``arid`` [3:0], ``araddr`` [39:0], ``arlen`` [7:0], ``arsize`` [2:0], ``arburst`` [1:0], ``arcache`` [3:0], ``arprot`` [2:0], ``rid`` [3:0], ``rdata`` [255:0], ``rresp`` [1:0], ``rlast``.

* Every read has ``arid`` 0, ``arsize`` 5 (32 bytes), ``arburst`` INCR, ``arcache`` 0b0011 and ``arprot`` 0, so data returns in request order.
  A burst has 1 to 16 beats and never crosses a 4 KB boundary.
* ``fab_rready`` is 1 except in reset, because a burst is issued only when its data has room.
* Descriptors are read in order, in bursts of up to 8.
  Each bin is given to a slice with a free bin slot (two per slice), the lowest-numbered free slice first.
* Records are fetched in chunks of up to 64 into the target slice's next record buffer.
  Each slice has its own fetch context (address, records left, bins queued), and every burst is chosen among the slices whose next buffer is free, in round-robin order, so one long bin does not hold up the others.
* A beat with ``rresp`` SLVERR or DECERR on a record sets ERROR_FLAGS[0]; that record is replaced by an empty record (all edge origins -1, slopes 0, block code 0), counted in SKIPPED_RECORDS, and the bin is rendered with the rest.
* A beat with an error on a descriptor sets ERROR_FLAGS[1], and that bin is counted as finished and is neither assigned nor fetched nor written.
  Both happen when the feeder reaches that bin in table order, once every earlier bin has been given to a slice or has failed, which can be long after the beat because bins wait for free bin slots.
  The flag and BINS_DONE then follow within the status bound, as record and write errors do from their beat or response.
* A frame with BIN_COUNT 0 ends as soon as the slices have run their clear pass.

Writeback gather (AXI4 write)
-----------------------------

Ports ``fab_aw*``, ``fab_w*`` and ``fab_b*``: ``awid`` [3:0], ``awaddr`` [39:0], ``awlen`` [7:0], ``awsize`` [2:0], ``awburst`` [1:0], ``awcache`` [3:0], ``awprot`` [2:0], ``wdata`` [511:0], ``wstrb`` [63:0], ``wlast``, ``bid`` [3:0], ``bresp`` [1:0].

* Every write has ``awid`` 0, ``awlen`` 1, ``awsize`` 6 (64 bytes), ``awburst`` INCR, ``awcache`` 0b0011 and ``awprot`` 0.
  Each burst is one 32-pixel row of one tile (see Surface layout in the specification).
* A burst's address is offered (``fab_awvalid`` 1) at least two cycles before its first beat (``fab_wvalid`` 1).
  Neither valid waits for a ready of its own burst, so the order of the two handshakes is the slave's.
* Across bursts, a burst's address goes onto the port only once the address before it has been taken, so a burst's first beat can wait for ``fab_awready`` of the burst before it.
  A new address also waits while two bursts of its slice row have their address issued and their last beat still in the row's beat buffer, while four bursts have their address issued and their last beat not yet in the write data port, or while 32 bursts await their responses.
  An address can therefore wait for ``fab_wready`` of earlier bursts.
* ``fab_bready`` is 1 except in reset.
  A response other than OKAY sets ERROR_FLAGS[2].
* The two slice rows write independently, and their bursts may interleave in any order.
  The order of tiles in memory is free, and each tile is written once per frame.
* The bursts of one pass reach the port in tile-row order, and a tile's depth pass follows its color pass.

Shader links
------------

Slice ``N`` (0 to 3 in the south row from west to east, 4 to 7 in the north row) has

=================  =====  =====================================
port               dir    description
=================  =====  =====================================
``shN_q_valid``    out    a quad is offered
``shN_q_ready``    in     the shader cluster takes it
``shN_q_data``     out    [39:0] quad payload
``shN_r_valid``    in     a return is offered
``shN_r_ready``    out    the slice can take a return; from a flip-flop, 0 in reset
``shN_r_data``     in     [135:0] return payload
=================  =====  =====================================

Both are valid/ready links: a word moves on a rising edge with valid and ready both 1, and a valid word is held unchanged until it moves.
The cluster returns exactly one return for each quad, in any order, and returns each quad without waiting for later quads.
A quad whose position is pending stops every quad behind it in the slice, so a cluster that holds returns until it has a batch of quads can wait for quads that never come.
``shN_r_ready`` may fall at any time outside reset, and the cluster then holds its return until ready is 1 again.
The slice takes returns into a queue and lowers ready when the queue cannot take all the returns that may still arrive before the cluster sees ready low.
At 4 pixels per clock the blend takes a return every cycle, so ready stays 1 outside reset; at 2 it takes one every other cycle.
At most one quad per position is outstanding, because a quad whose position is pending waits in the slice.

Slice ports
-----------

The slice's own ports join it to the top's spine.
Every output comes from a flip-flop and every input goes into one, except ``sh_q_ready``.
``rst_n`` is synchronous here.

===================  =====  ==========================================================================
port                 dir    description
===================  =====  ==========================================================================
``bin_valid``        in     a bin command: ``bin_tag`` [11:0] and ``bin_count`` [15:0]
``bin_credit``       out    one-cycle pulse when a bin slot frees: its last writeback word has been sent
``rec_valid``        in     a record on ``rec_data`` [255:0]
``rec_credit``       out    one-cycle pulse when a record buffer has been read to its end
``cfg_frame_start``  in     one-cycle pulse: a new frame, with new ``cfg_*`` values from this cycle on
``cfg_*``            in     clear color, clear depth, depth function, depth write, depth store, blend word
``wb_req``           out    one-cycle pulse for each writeback pass that is ready to send
``wb_credit``        in     one-cycle pulse: one writeback word may be sent
``wb_valid``         out    a writeback word on ``wb_data`` [255:0]
``wb_last``          out    the 128th word of a pass
``wb_depth``         out    the word belongs to a depth pass
``sh_q_*``           both   as ``shN_q_*``
``sh_r_*``           both   as ``shN_r_*``
``stat_pixels``      out    [2:0] pixels blended in this cycle
``stat_busy``        out    the slice holds a bin or runs a pass
===================  =====  ==========================================================================

* A slice has two bin slots, and the feeder holds two bin credits for it after reset.
  A bin command comes before any of its records, and records of one bin come in order and before those of the next.
* A slice has two record buffers of 64 records, and the feeder holds two buffer credits for it after reset.
  Records fill buffer 0, then 1, then 0 again, in chunks: a chunk ends after 64 records or at the last record of a bin, and the next chunk goes to the other buffer.
  A bin with no record has no chunk.
* After reset, and after each ``cfg_frame_start``, the slice runs one clear pass of 128 cycles, writing the clear color and clear depth into every word, before it depth-tests any quad.
  Records may arrive during that pass.
* A bin is finished in the slice when its last record has left the evaluator, no quad of it is between the evaluator and the scoreboard, and the scoreboard is empty.
  The slice then pulses ``wb_req`` once for the color pass and, with depth store on, once more for the depth pass, and sends each pass's 128 words in order, one for each ``wb_credit``.
  Each word read is replaced in the banks by the clear value behind the read: color in the color pass, and depth in the color pass when depth store is off, or in the depth pass when it is on.
* The top grants credits to one pass at a time in each row, so a slice's pass is never interleaved with another's on the row's writeback chain.
* Rendering stops while a pass is sent.

Scan
----

In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz.
Chains 0 to 7 each run through the same chain of every slice, the south row from west to east and the north row back, and then through the top's own ``clk`` flops.
The RTL joins the slices' chains in this order, so a slice's ``scan_in`` has the same driver in the RTL and in the netlist.
Chain 8 holds the ``ring_clk`` flops.
No chain ends on the first stage of a synchronizer.
