Jalandhar-RAST verification
===========================

The block is verified at ``rast_top`` by a self-checking testbench, ``rast_tb``, written from the specification and the interface note and not from the RTL.
It places ``rast_top`` once, as ``dut``, among models of its link partners: a fabric memory on the two AXI4 ports, eight shader clusters and a ring neighbour.
Expected results come from a Python reference model, which renders each test case ahead of the run and writes the expected surfaces into ``tests/cases``.
The bench builds with Verilator 5 (``--binary --timing``) and uses no DPI, writes no file and reads no signal inside ``dut``.
A second, smaller testbench, ``rast_slice_tb``, drives one slice at its own ports with writeback credit patterns that the top cannot give (section Slice testbench).

Testbench
---------

========================  ================================================================================
file                      contents
========================  ================================================================================
``tb/rast_tb.sv``         clocks and resets, the design, the runs, frame set-up and result checks, figures
``tb/rast_tb_pkg.sv``     case file layout, register indices, the shader function, the random generator
``tb/rast_tb_memory.sv``  2 MB fabric memory with random ready and latency, AXI4 checks on both ports
``tb/rast_tb_shader.sv``  shader cluster of one slice, six return orders, link checks
``tb/rast_tb_ring.sv``    ring neighbour: requests, other nodes' traffic, forwarding checks
``tb/rast_slice_tb.sv``   one slice at its own ports: stimulus, credit patterns, expected tiles and checks
========================  ================================================================================

The SRAM and clock gate models of ``tb/macros`` and ``tb/cells`` are compiled with the RTL.
A run is selected with ``+test=NAME`` and ``+seed=N``, and ``+period_ns`` sets the ``clk`` period (709 ps by default).
``ring_clk`` runs at 5 ns.
Every model draws from its own xorshift generator seeded from ``+seed``, so a run repeats exactly in any simulator.
A watchdog ends a run after 400,000 core cycles, and every wait for the ring or for a frame has its own limit.
The last line is ``BENCH PASS`` when no check failed, and ``BENCH FAIL`` otherwise.

The fabric and the shader clusters are reset by ``rst_n`` and the ring neighbour by ``ring_rst_n``, as the interface note requires of link partners.
The fabric and shader models assert their reset at the pin and release it through two flip-flops, so after a one-cycle pulse they are still in reset on the third edge, where the core's reset begins.
Their reset is level-sensitive: they are in reset whenever ``rst_n`` is low, also on the first edges of a run, before the core's reset has passed its synchronizer and defined the ports (from the third edge after ``rst_n`` falls), whatever values the simulator starts from.
Gate-level simulation starts every variable at random or at all ones, and ``rst_n`` may then start at 0 with no falling edge, so release flip-flops cleared only by that edge could start at 1 and let the memory check the ports' random values on the first edge.
Each model drives its outputs from registers on the clock edge, so it behaves like a synchronous partner.

Reference model and cases
-------------------------

``model/rast_model.py`` renders a frame as the specification's sections Rendering, Blend and Surface layout define it: records decoded field by field, block-code regions, exact edge values, depth with a slope unit of 256 modulo 2^32, the eight depth functions, depth write, the blend factors and equations with the normalizing formula, clear values, width and height clipping, depth store, failed records replaced by the empty record, failed descriptors and rejected write bursts.
``python3 model/test_rast_model.py`` checks it against hand-computed values.

``python3 model/gen_cases.py`` writes three files for each case, each readable by ``$readmemh`` and marked in its first line as generated:

========  ======================================================================================
file      contents
========  ======================================================================================
``.mem``  bin tables and records, 256-bit words at word addresses of the memory window
``.cfg``  32-bit words: frame count, error lists, and for each frame its registers 0x02 to 0x0F,
          the expected BINS_DONE, ERROR_FLAGS, SKIPPED_RECORDS, pixels and write bursts, the
          extents of its surfaces and of its table and records, and the quad signature
``.exp``  expected surface words that differ from the bench's default image
========  ======================================================================================

The memory window starts at 0x5A_0000_0000, so the upper address registers are used.
A word that no file loads holds a fill pattern (lane ``k`` of word ``i`` is ``(8i + k) * 0x9E3779B1 ^ 0x5A5A5A5A``), so a write outside its row, or under a low strobe, shows.
The default image is the fill pattern with the clear value on every pixel of every written tile row, and the ``.exp`` file holds only the words that differ from it.
This keeps the cases at about 1.3 MB.
The frames of one case use separate surfaces.

Shader function
---------------

The shader model returns, for pixel ``k`` of a quad with bin tag ``t``, record index ``r`` and position ``p``, the color computed on 32 bits as::

   h = t * 0x9E3779B1 + r * 0x85EBCA77 + p * 0xC2B2AE3D + k * 0x27D4EB2F + 0x165667B1
   h = h ^ (h >> 15)
   h = h * 0x2C1B3C6D
   h = h ^ (h >> 12)
   h = h * 0x297A2D39
   h = h ^ (h >> 15)

Pixels outside the quad's mask carry random data, which blend must ignore.
The bench compares its function with three values of the model's at time zero.

The quad signature of a frame is the sum modulo 2^32, over every quad sent to a shader cluster, of ``shade(t, r, p, 0) * (2m + 1)`` for a quad with bin tag ``t``, record index ``r``, position ``p`` and surviving mask ``m``.
The model adds it up over the quads that its rendering sends, and the bench over the quads that the shader models take, so a quad sent with a wrong mask, sent twice, missing, or sent from the wrong record or bin shows in any order.

The shader model returns quads in one of five orders:

* in order, each after a latency drawn from a range
* at the minimum latency, one cycle after the quad
* in any order, with random latency and gaps
* held until a few are outstanding or the link has been idle for eight cycles, then newest first with gaps of 0 to 3 cycles
* in order of readiness, with a latency that steps through a range quad by quad
* held until 64 are outstanding (or the link has been idle for 16 cycles), then newest first on consecutive cycles, taking no quad until all are returned

A return that the slice does not take stays on the link unchanged until ``sh_r_ready`` is 1.

Checks
------

Every frame is configured over the ring, started, waited for through STATUS.busy and then checked:

* the color surface word by word over the whole surface, and the depth surface when depth store is on, each mismatch reported with pixel, tile, expected and seen value
* BINS_DONE, ERROR_FLAGS, STATUS, SKIPPED_RECORDS, the change of PIXELS_RETIRED, and a change of BUSY_CYCLES no larger than the frame
* the surviving pixels sent to the shader clusters against the model's blended pixels, and the quad signature against the model's
* no write address or data beat of a tile's color pass before the last return of its bin has been taken
* the first 16 bins that are assigned rendered two to a slice in table order, slice 0 first, since every slot is free at a frame start and no slot frees before they are all assigned
* each expected row burst written exactly once, no other burst, and every write response and read returned before busy falls
* every descriptor, and every record of a bin whose descriptor was read without error, read exactly once, descriptors in ascending order, and nothing else read

The models check the ports all the time:

* AXI4: fixed attributes, burst length, 4 KB boundaries, reads inside the frame's table and records, stable address and data while waiting, ``wlast`` on the second beat, exact strobes, ``fab_awvalid`` of a burst no later than its first ``fab_wvalid``, and ``rready`` and ``bready`` at 1 outside reset.
  The address rule is counted burst by burst: whenever the first beat of burst n is offered, address n is on the port or has already been taken.
  Neither valid may wait for a ready, and the order of the two handshakes is the slave's (AXI4, A3.3.1), so the memory does not check it: it may take a first beat before, with or after its address, holds a beat taken ahead of its address until the address arrives, and busy must not fall while it holds one.
  The memory takes a data beat only behind its address, except in frames 2 and 3 of ``test=write_stall``.
  In frame 2 ``fab_wready`` rises without waiting for an address.
  In frame 3 the memory waits for write data before either ready: ``fab_awready`` and ``fab_wready`` stay low until the first beat of the burst whose address is next has been offered, so a port whose first beat waits for ``fab_awready`` hangs there.
* Shader links: a non-empty mask, no quad offered while a quad at its position is outstanding (a return taken on the same edge does not count), a stable quad while waiting, and no quad outside a frame.
  ``sh_r_ready`` may fall at any time outside reset.
* Ring: a flit taken on one edge leaves the node's output register on the next, unchanged or replaced by the response to a request for node 0x21, with the same index and tag and, for a write, the written data.
  Requests and responses are matched by tag.
* Reset: the core's valid and ready outputs are 0 from ten cycles into a long reset, and on the first three edges after any reset of three cycles or more.
  ``fab_rready`` and ``fab_bready`` never fall for a single cycle, since a reset that is caught is held for two.
  ``ring_out_valid`` is 0 from ten cycles into a long ring reset until the third edge after it.
  The first edges of a reset are left free, since the reset passes a synchronizer first.

Runs
----

The core cycles are those of the last ``make bench`` at commit ``953f814``, at 2 pixels per clock and in the build at 4.

==========================  ===========================================================================  ======  ======
run                         what it covers                                                               at 2    at 4
==========================  ===========================================================================  ======  ======
``test=workload``           16 bins of 12 full-cover records, two on every slice, fabric and shaders     13,825  7,684
                            always ready, pixel throughput figure and result image
``test=random +seed=1``     seeds 1 and 2 (``+seeds=2``), each from its own power-on: three frames each  29,515  23,177
``+seeds=2``                of random triangles, clipped regions, full regions and extreme planes,
                            random depth function, blend and clear values, surfaces with width and
                            height not multiples of 32, tiles beyond the width, random ready and
                            latency on the fabric and the shader links, returns in random order, other
                            nodes' ring traffic
``test=hazard``             single-quad records at equal and adjacent positions close together, shader   17,537  16,438
                            returns held and sent back newest first with gaps of 0 to 3 cycles, then
                            one-record bins with the shader at its minimum latency of one cycle, then
                            every position of every slice twice in a row, returned after 12 cycles
``test=directed``           the scoreboard and early-depth models' counterexamples, below                31,889  26,199
``test=frames``             register reset values, unused bits, unknown and read-only registers, the     23,987  23,903
                            first frame after reset, a start and frame register writes while busy
                            (rejected, the start flagged), two frames back to back with other clear
                            color, clear depth and depth function and a partly covered first bin on
                            every slice, BIN_COUNT 0, bins of 0, 1, 2, 63, 64, 65, 129 and 150 records,
                            then 24 bins, so that slots are freed and taken again, with a bin of 257 to
                            262 records on every slice, then one bin of one record with the record read
                            inside and 300 cycles after the clear pass, whose BUSY_CYCLES must keep one
                            offset to the span from the first read to the last write beat, and the same
                            pair again behind six empty bins, so that slice 3 renders the record, with
                            the late record 2000 cycles after the read, once the other slices are idle
``test=store``              depth store with all slices writing at once and the writeback figures, then  11,396  11,283
                            depth store on and off and depth write off on a 100 by 70 surface
``test=functions``          the eight depth functions, blend equations 0 to 7 on color and alpha, all    30,558  22,276
                            16 factor codes, blend off
``test=errors``             read errors on four records (the first of a bin, one in the second chunk of  5,917   5,663
                            64, the last) and on one descriptor, error responses on a color and a depth
                            burst, then a clean frame
``test=reset``              a core reset alone in mid-frame with ring accesses during it (STATUS, a      7,966   7,959
                            rejected start and frame register write, ID), the next frame started as
                            soon as STATUS shows the core idle, then a ring reset alone in mid-frame
                            with a request dropped in it, a request on the first edge that may take
                            one, and the frame finished from the shadow copy
``test=reset_sweep``        core resets of 1 to 40 cycles, in a frame at varied times after the start    74,523  74,346
                            and while idle at varied times after the end, each followed by STATUS,
                            ERROR_FLAGS and a full frame compared with the ring's status, then six
                            one-cycle core resets while records stream to every slice (16 bins of 64
                            records), each followed by a full frame
``test=return_burst``       16 bins of a whole-tile record, two triangles and a 16x16 block, blended,    5,375   4,051
                            with the shader model holding 64 quads and returning them newest first on
                            consecutive cycles; at least four full bursts on every link, and below 4
                            pixels per clock ``sh_r_ready`` must have held a return at least once
``test=write_stall``        the ``test=store`` case, frame 0 (every slice writing back at once, depth    23,649  22,917
                            store) with ``fab_wready`` held low for 1 to 40 cycles at a time and high
                            for 1 to 10 between, and every tile pass stalled at least once, then frame
                            1 with random ready, then frame 2 with ``fab_wready`` high whether or not
                            an address has been taken and ``fab_awready`` at 25%, which must give at
                            least 500 cycles with ``fab_wready`` high before the next burst's address
                            is taken and 200 with an address held, then frame 3 (14 tiles, both rows,
                            depth store) with a slave that raises ``fab_awready`` (50%) and
                            ``fab_wready`` (80%) only once the burst's first beat has been offered:
                            the frame must end within 12,000 cycles, else the run fails with its own
                            message and without the image check, and must take 50 first beats before
                            their address and hold addresses 500 cycles for their data
==========================  ===========================================================================  ======  ======

The twelve runs together took 20.6 s at 2 pixels per clock on one thread of this machine at commit ``560c439`` (each run timed alone), within the 40 s that sign-off allows.
Sign-off's bench check at commit ``071a0f3`` gives 25.15 s of simulation for the twelve runs at the top and 24.04 s at the slice.
The binaries of ``make bench`` are slower: there the runs took 76.8 s at 2 pixels per clock, against 75.8 s for the runs of commit ``61e3564`` timed in turn with them, while other jobs kept the machine's load near 6, and a single run varied by up to 30% between repeats.
Frame 9 of ``test=directed`` and frame 2 of ``test=write_stall`` add 3,986 core cycles at 2 pixels per clock, about 1.5% of the runs.
Frame 3 of ``test=write_stall`` adds 3,211 core cycles at 2 (3,212 at 4), and the run takes 2.5 s in the binary of ``make bench``; the gather head of commit ``9c02ea1``, whose first beat waited for ``fab_awready``, hangs in that frame at 2 and at 4 (no burst written, ``fab_awvalid`` 1 and ``fab_wvalid`` 0 after 12,028 cycles), and the run ends in ``BENCH FAIL`` after 3.3 to 4.5 s.
The twelve runs are built and run once at the design's own ``PIXELS_PER_CLOCK`` and, by ``make bench``, once more at 4 (``RAST_PIXELS_PER_CLOCK=4``); sign-off runs only the first build.
The bench takes the value from ``rast_pkg`` and fails when a define given to the build disagrees with it.
The interface note requires each reset to be held for two cycles of its clock or more.
The sweep gives one-cycle core resets as well, below that minimum, and after one in a frame the bench accepts either an abort or a frame finished and correct.

Directed hazards
----------------

``test=directed`` turns the counterexamples of the scoreboard and early-depth models into ten frames of 16 bins on a 128 by 128 surface, with the fabric always ready and the shader links always taking quads.
Every frame gets the checks above, and the generator asserts for each directed quad the mask that the model sends, so a case cannot silently lose its point.
In frames 0, 1 and 3, bins 2k and 2k+1 share every group of the frame between them, so every slice meets every case.
In frames 4 to 7 bin 2k holds only a short opening, described below, and bin 2k+1 takes every group.
In frame 9 bin 2k holds its opening alone and bin 2k+1 is empty.

=====  =======================  ========================================================================
frame  shader returns           content
=====  =======================  ========================================================================
0      minimum latency          pairs and triples of single-quad records at one position, blended with
                                SRC_ALPHA, ONE_MINUS_SRC_ALPHA and ADD on color and alpha; masks 0b1111
                                twice, 0b0011 then 0b1100, and five other pairs
1      newest first             positions p, q, p with q an x neighbour, a y neighbour or far away, so
                                that q returns ahead of p and the second p waits for p's return
2      in order, 200 cycles     one-record bins of one quad, and bins of a full 4x4 block and up to three
                                more quads, whose returns are all outstanding when the last quad leaves
3      latency 0 to 12, steps   28 pairs at one position on every slice, the first quad of each pair
                                returned after each latency from 0 to 12 cycles
4      minimum latency          LESS with depth write, clear 1000, depth stored: pairs at one pixel 1 to 4
                                records apart (the second passing or failing, whole quads, one pixel,
                                overlapping masks), x and y neighbours 1 to 4 records apart, starting
                                with (0,0) and (1,0) three records apart, z = 100, 500, 300 (the third
                                fails against 100) with and without a middle quad that covers only the
                                upper row, z = 500, 300, 400 on records r, r+1, r+3 (the third fails
                                against 300), and triples at other gaps up to a span of 4 records;
                                an opening on each slice
5      minimum latency          the same without depth write, so every quad compares against 1000; two
                                openings
6      minimum latency          NOTEQUAL, depth stored: 500, 300, then 300 (fails against the second) or
                                500 (passes against the second), at gaps up to 4 records; three
                                openings, one with the whole-tile record passing behind it
7      minimum latency          LESS, clear 100: 50 and then 70 (fails) 1 to 4 records apart; four
                                openings
8      in order, 4 cycles       bin 0 of 192 full-cover records, beside 15 bins of 1 to 6 triangles
9      minimum latency          LESS with depth write, clear 0xFFFFFFFF: openings alone, the third quad
                                passing only against the exact depth 0xFFFFFFFE that the second carries
                                on from the first, the fourth only against the third's; two openings,
                                each on four slices
=====  =======================  ========================================================================

A slice sends single-quad records to early depth one quad every ``4 / PIXELS_PER_CLOCK`` cycles once the front end holds a few of them ahead, so a quad k records behind another is k cycles behind it at 4 and 2k cycles at 2.
The groups of frames 4 to 7 put quads 1 to 4 records apart, with fillers between them that fail the depth test (depth 0xFFFFFFFF under LESS, the clear depth at a position never written under NOTEQUAL).
The front end sends such records at full rate only while it holds a few of them ahead, and more slowly after that.
Each group of tested quads therefore follows two spacer records, each the full-cover 4x4 block at quad rows and columns 14 and 15, which fail everywhere and give the front end time to fetch five records ahead.
A whole-tile record that fails everywhere follows the opening, or opens the bin, so that the rest of the bin is in the slice in time.
Five probe quads on consecutive records in quad row 14 follow that record, and in the bins without an opening five more follow the last spacer.
The run fails unless every probe pair reaches the shader link ``4 / PIXELS_PER_CLOCK`` cycles apart, one cycle at 4 and two at 2, so the groups keep their spacing.

At 2 the groups meet early depth two, four, six and eight cycles apart, which leaves out the forwarding distances of one and three cycles, among them the one-cycle loop from a D2 result to the next D2 compare.
Those distances occur at 2 only when quads have queued in front of early depth.
The opening of each slice's first bin provides this: four single-quad records at one or two positions, in a bin short enough (ten records) to fit one burst of the feeder.
When their data reaches the slice during the clear pass of the frame, the first three quads wait in the back end's input queue and its quad register and reach early depth on consecutive cycles, and the fourth two cycles later.
So the openings test distances 1, 2 and 3 at 2 (and 1 to 3 at 4), with depth values at which a wrong forwarding source changes the surviving mask.
On slices 0 and 1 in frame 4 and slices 2 and 3 in frame 7 the opening's second quad writes no pixel of the quad one cycle ahead of it, and the third quad passes only against the old depth that the second carries on.
In frames 4 to 7 only the slices whose bins come early in the descriptor table get their opening before the clear pass ends, because the ten-record openings of the slices ahead are read first.
Frame 9 therefore holds the openings alone, four records each, so that the feeder has read all eight of them well before the clear pass ends.
On slices 1, 3, 5 and 7 its second quad fails everywhere, so the third tests the carried depth on every pixel, and on the other slices the second passes on pixels 1 and 2, so the third tests it on pixels 0 and 3.
Since 0xFFFFFFFE has every bit set but bit 0, a carried depth that loses any of bits 1 to 31 fails the third quad.
The bench cannot see the input queue, so it measures from the ports instead: the data beat of the opening bin's last record must reach the fabric port at least 48 cycles before the bin's first quad leaves on the shader link, where a bin that does not wait takes 26 to 30 cycles.
At least three slices in each of frames 4 to 7, and all eight in frame 9, must show this.
The runs measured 38 to 122 cycles for the slices that waited and 27 to 30 for the rest, and a scratch copy of the bench that reads the early-depth input directly showed the three quads taken on consecutive cycles exactly where the margin was 38 or more.
With the opening records moved to the end of a long bin that check fails in all four of frames 4 to 7.
Frame 9 measured 94 (slice 7) to 127 cycles (slice 0) in both builds, and in a scratch copy of the RTL that prints early depth's input, every slice took its four opening quads on cycles t, t+1, t+2 and t+4 at 2 pixels per clock.
The run renders frame 9 after frame 7 and before frame 8.
The directed run was also run at 2 on a scratch copy of the RTL with the one-cycle forwarding match forced off: the opening frames fail (wrong masks, signature and image in frame 4), and ``test=hazard`` fails as well, while the directed run of the commit before the openings passed its result checks.

The run adds these checks:

* frame 0: at least 40 quads taken within 16 cycles of the return at their position (12 cycles were measured from a return to the next quad at that position)
* frame 1: at least 16 returns taken ahead of an older quad
* frame 2: in every bin, the first return at least 200 cycles after the first quad and after the last quad of the bin, and the frame ended within its wait limit
* frame 8: every record of bins 2 to 15 (slices 1 to 7) read before record 128 of the long bin, and their tiles written completely before the first write of the long bin's tile.
  The first 64 records of the long bin take about 2,200 cycles, while the other slices finish in about 1,300.

Figures
-------

``FIGURE pixels_per_clock`` comes from ``test=workload``.
The window opens 32 cycles after every shader link has taken its first return and lasts 2,048 core cycles.
It counts the pixels of the surviving masks of the returns taken on the eight ``shN_r`` ports and divides them by 2,048.
The run fails if a write address or data beat moves in the window or a slice blends nothing in it, or if the figure is below 97% of eight times ``PIXELS_PER_CLOCK``.
In the runs of the table above it reads 16.000 at 2 pixels per clock and 32.000 at 4.

``test=store`` prints ``FIGURE writeback_tile_cycles``, the longest span from the first to the last write beat of one tile pass, and ``FIGURE write_port_occupancy``, the share of cycles with a write beat while two tile passes are open at once.
It fails above 136 cycles or below 0.9.
Both builds print 126 cycles and 1.000, at commit ``61e3564`` as well.

Slice testbench
---------------

``tb/rast_slice_tb.sv`` places one ``rast_slice`` as ``dut``, with the shader model of the top bench on its link (random order, ready 75% of cycles, latency 1 to 12 cycles).
The bench takes the top's part on the other ports and keeps the slice port rules of the interface note:

* bin commands against two bin credits, and records in chunks of up to 64 against two buffer credits, each record after its bin's command and never on the cycle of a bin command
* a frame start only while ``stat_busy`` is low, with the frame's ``cfg_*`` values held from that cycle on
* 128 writeback credits for each ``wb_req``, granted after the request and for one pass at a time

A run builds one stimulus from ``+seed`` and plays it three times, each from its own reset, with a different pattern of ``wb_credit``:

==========  ==================================================================================
pattern     credits of a pass
==========  ==================================================================================
free        one on every cycle
odd gaps    4 to 9 idle cycles before the credit of every odd word, none before an even word
random      before each credit, no gap at 50%, 1 to 3 idle cycles at 30% and 4 to 12 at 20%
==========  ==================================================================================

The stimulus has two frames.
Frame 0 tests LESS with depth write and depth store on, in bins of 41, 0, 70 and 3 records, and frame 1 tests GEQUAL against the clear depth with depth write and store off, in bins of 21 and 1 records.
The first bin of each frame opens with a full-cover record over the whole tile, so that almost every pixel of that tile carries its own shaded color.
The other records are random triangles over the tile, over a 16x16 block or over a 4x4 block, full-cover blocks and empty records, each with its own depth plane.
The bin of no record is written back with the clear values only.
Together this gives 10 passes of 128 words.

The bench draws the expected tiles itself, pixel by pixel in record order with blend off, and requires in every run:

* each writeback word equal to the expected tile's, in order, with ``wb_last`` on word 127 and ``wb_depth`` on the depth passes only
* each word, ``wb_last`` and ``wb_depth`` of the odd-gap and random runs equal to those of the free run
* no word without a credit, one ``wb_req`` for each pass, and each ``bin_credit`` after its bin's last word and before any word of the next bin
* the pixels counted on ``stat_pixels`` equal to the pixels drawn, every quad returned, and two credits of each kind back at every frame end
* in the odd-gap run, a stall of 4 cycles or more, measured between words at the port, before upper word 1 of quad rows 0 to 14 of every pass (150 stalls in all)

``make bench`` builds the bench at 2 and at 4 pixels per clock and runs ``+seed=1`` and ``+seed=2`` in each build, and ``make bench-rast_slice`` runs these four alone.
Each run takes under two seconds, and the four take about 7 seconds with both builds.
At commit ``81337b4`` all four pass:

========  ======================  ======================
run       core cycles at 2        core cycles at 4
========  ======================  ======================
seed=1    44,462                  33,111
seed=2    43,299                  32,465
========  ======================  ======================

The bench catches the row buffer's slot 2 mutant below, which no run of the top bench can show.
Commit ``81337b4`` was extracted into a scratch folder outside the repository with ``git archive HEAD | tar -x -C /tmp/slicebench_mutant``, ``registered_valid`` was replaced by ``1'b1`` in the clock gate enable of ``gen_upper[2]`` alone (``rast_writeback``, line 227), and ``make bench`` was run there.
All four slice bench runs fail, and all 24 runs of the top bench pass.
In each of the four the free run is clean, the odd-gap run has 87 (seed 1) or 88 (seed 2) words wrong and the random run 21 or 11.
The first report of seed 1 at 2 pixels per clock is upper word 1 of quad row 1 in the first color pass::

   ERROR 20770000 cycle 29253: credits odd_gaps, pass 0 (color) word 9 at cycle 15707: pixel (8, 2) is 59b2d020, expected 28456b73

Coverage
--------

Sign-off's coverage check counts line and branch points of the RTL over all runs, and it is part of the quick sign-off run in CI.
In the quick sign-off runs at commit ``560c439`` every counted line is hit at both levels, and every counted branch but two of the top.

==========  ===============  ===============  ==================
level       lines            branches         points left out
==========  ===============  ===============  ==================
rast_slice  1,051 of 1,051   392 of 392       8 of 554
rast_top    1,952 of 1,952   807 of 809       17 of 1,105
==========  ===============  ===============  ==================

Points are left out only where the configuration gives a reason:

* the back end's start of a frame during a clear or a writeback pass, since the head starts a frame only while every slice reports not busy, and the sequencer's default state
* the crossing's start handshake dropping its request before the acknowledge, which needs a synchronizer to resolve a cycle late and so never happens in simulation
* the feeder's burst limit on a descriptor read, since the descriptor queue has 8 entries, fewer than the 16-beat burst limit
* the ring node's default decode, since every frame register index has its own case item

Known gaps
----------

Surviving mutants
~~~~~~~~~~~~~~~~~

The quick sign-off run at commit ``560c439`` (``make signoff-quick-rast_slice``) caught 27 of 30 mutants of the slice's main draw, with one more proved equivalent, and 20 of 20 of its control draw.
Its three survivors are listed below.
Each was applied by hand to a scratch copy of the RTL, in every slice, the bench was built with assertions off as sign-off does, and the named runs were run at 2 pixels per clock.

================================================  ===============================================  ==========================
mutant                                            answer                                           by hand
================================================  ===============================================  ==========================
bin queue's write activity with the slot valid    equivalent under the slice port rules: it only   not repeated at this draw
bit inverted (``rast_bin_queue``, line 77)        delays the write side's skip of an empty bin     (survived by hand at the
                                                  until that bin is read, and no record of a       earlier one, where the
                                                  later bin can arrive before that, since its      queue's own assertion
                                                  bin command waits for a bin credit               fires)
row buffer slot 2 clock gate enable with the      caught by the slice testbench, whose odd-gap     fails all four slice bench
registered read valid stuck at 1                  run stops every pass for 4 to 9 cycles before    runs at 2 and at 4 (87 or
(``rast_writeback``, line 227)                    each odd word. Slot 2 then also loads while the  88 words wrong with odd
                                                  read pointer rests at a read with low bits 2,    gaps, 11 or 21 with random
                                                  which spoils upper word 1 of a quad row once     credits), which pass on
                                                  the pass has stopped before that word for 4      the design; the top
                                                  cycles or more. Equivalent at the top's ports:   bench's twelve runs at 2
                                                  the top grants credits in runs of even length,   and at 4 pass with it, and
                                                  since the head's space, each column's chain      a scratch monitor there
                                                  allowance (4, 6, 8 and 10 words) and each beat   saw credit stalls only
                                                  that leaves (2 words) are even, so a slice       before words 0, 2, 4 and 6
                                                  stops only before even words                     of a quad row
scoreboard pending bit of position 0x8D never     caught by ``test=hazard``, frame 3: every        fails ``test=hazard`` at 2
set (``rast_scoreboard``, line 152, the row 8     slice renders every position twice in a row,     and at 4 on every link
compare of column 13)                             with the shader returning in order after 12      (quad at 8d offered while
                                                  cycles, so the second quad reaches the           a quad at that position
                                                  scoreboard's head while the first is out, and    is outstanding), applied
                                                  the link check sees it offered                   to every slice
================================================  ===============================================  ==========================

The quick sign-off run of the top at the same commit caught 26 of 30 of its main draw, with one more proved equivalent, and 18 of 20 of its control draw, so its main draw is at its bar.
Its mutants sit in one instance each, and six survived:

================================================  ===============================================  ==========================
mutant                                            answer                                           by hand
================================================  ===============================================  ==========================
early depth's old depth from the quad ahead       caught since commit ``b2ef5c9``: the             caught by ``test=directed``
with pixel 2's write mask stuck at 1, slice 1     openings in which the middle quad writes no      (frames 4 and 7), applied
(``rast_early_depth``, line 311)                  pixel of the quad ahead and the next quad        to every slice
                                                  compares against its old depth
early depth's old depth from the quad ahead, bit  caught by ``test=directed``, frame 9: every      applied to slice 7 alone,
7 stuck at 0, slice 7 (``rast_early_depth``,      slice's opening now waits through the clear      on each pixel in turn:
line 308)                                         pass, and the third quad passes only against     fails ``test=directed`` at
                                                  the exact depth 0xFFFFFFFE that the second quad  2 in frame 9 (86 pixels
                                                  carries on from the first                        sent for 88, signature,
                                                                                                   image) and at 4 in frames
                                                                                                   4 and 9, which pass on the
                                                                                                   design; the run of commit
                                                                                                   ``61e3564`` passes with it
                                                                                                   at 2
gather head's address credit, bit 1 inverted      caught by ``test=write_stall``, frame 2: the     applied again to the head
(``rast_gather_head``)                            memory raises ``fab_wready`` ahead of the        of commit ``e52cdcd``:
                                                  address, with ``fab_awready`` at 25%, and the    fails ``test=write_stall``
                                                  mutant offers first beats whose address is not   at 2 and at 4 (first write
                                                  yet on the port, which breaks the rule that a    beat before its address,
                                                  burst's ``fab_awvalid`` rises no later than      frame 2, from cycles
                                                  its first ``fab_wvalid``                         18,573 and 18,822; 209 and
                                                                                                   186 errors), which passes
                                                                                                   on the design
core reset stretch, copy 0 held stuck at 1        open at the last draw: synthesis merges the two  at 2: with the head's copy
(``rast_reset_sync``)                             equal stretch registers into ``held[0]``, as     unstretched,
                                                  the report shows, and the mutant sits on bit 1   ``test=reset_sweep``
                                                  of the AND, so the slices' copy loses its        failed on a one-cycle
                                                  stretch. A short reset then lets the slices run  ``fab_rready`` low
                                                  one edge before the spine stages. By hand the    (earlier bench); with the
                                                  streaming resets catch it since the bench's      slices' copy unstretched
                                                  partners release their reset through two         it fails at the fourth
                                                  flip-flops (below)                               streaming reset, where
                                                                                                   slice 1, in reset for one
                                                                                                   edge, offers a quad three
                                                                                                   edges later and its return
                                                                                                   meets the clear pass
front end's busy without the record store,        caught by ``test=frames``: the BUSY_CYCLES       fails ``test=frames`` at 2
slice 3 (``rast_front``)                          offset check now also runs on frames 8 and 9,    and at 4 (offset -4 with
                                                  where slice 3 renders the lone record behind     the record in the clear
                                                  six empty bins, and its busy shows a break of    pass, -7 after it), which
                                                  three cycles when the record arrives late        passes on the design
record store's last-record flag with its load     equivalent by the argument given for the         not tried
condition inverted, slice 2                       flag loaded on the wrong edge in the earlier
(``rast_record_store``)                           draw: a read is never issued on two edges in a
                                                  row and the read slot's count does not change
                                                  on the edge before an issue
================================================  ===============================================  ==========================

The report names the early-depth mutant as bit 7 of one pixel's 32-bit select, without the pixel.
It was applied in the scratch copy to slice 7 alone, chosen by its instance path, and to each of the four pixels in turn, and each of the four fails the same way.
At 4 pixels per clock the groups of frame 4 meet early depth one cycle apart on every slice, so the mutant was already caught there, but sign-off runs only the build at 2.

For the gather head, bit 1 was inverted at the output of the credit register, so that both the wait of the first beat and the count's own update see it.
The credit counts addresses placed on the port (commit ``e52cdcd``); with the mutant it almost never reads 0, so while ``fab_awready`` keeps addresses waiting the head offers first beats whose address is not on the port at all (cycle 18,573 at 2 pixels per clock, 18,822 at 4).
That breaks the port's rule that ``fab_awvalid`` of a burst rises no later than its first ``fab_wvalid``, which the memory model checks burst by burst for every first beat offered.
A first beat taken while its address still waits on the port is no error, since the order of the two handshakes is the slave's, and the memory does not report it.
Inverting the bit only where the wait reads it is a different mutant: it stops frame 0 of ``test=write_stall`` (a burst never written, the frame not ended after 100,000 cycles), on the head of ``e52cdcd`` as before.

For the row buffer, a monitor was added to the scratch copy of ``rast_writeback`` that keeps a copy of slot 2 loaded only by valid reads, compares it with the slot whenever upper word 1 is sent, and counts the cycles of credit stalls and read pointer rests by position in the quad row.
Over the twelve runs at 2 it counted 220,685 credit stall cycles before word 0, 6,390 to 6,848 before each of words 2, 4 and 6, and none before an odd word, and the pointer rested only at reads 0 and 4 of a quad row.
The runs at 4 gave similar counts.

For the scoreboard, a hazard frame was tried first, with every position of every slice rendered twice, the second quad one record behind the first quad of the next position, with the shader returning in order after 16 and then 32 cycles.
It passed with the mutant, because each second quad reached the scoreboard's head only after its first quad had returned.
The chain of held quads ran at one position per 53 cycles with a 32-cycle return latency, so the blend delay and not the pending bit set the pace.
Frame 3 of ``test=hazard`` now puts the two quads of a position on consecutive records instead, so that nothing stands between them in the scoreboard.
Every second quad then waits at the head for its first quad's blend, and the run requires that all 2048 of them are taken within 16 cycles of that return, so the frame cannot lose its point.
The frame adds about 9,000 core cycles to the run.

The one-cycle core resets that ``test=reset_sweep`` gives while records stream first failed.
After the third (254 cycles after the start, cycle 53,575 at 2 pixels per clock) the next frame never started, and with assertions on, the blend of slice 0 stopped the run.
The cause was in the bench.
Its fabric and shader models took ``rst_n`` at the pin, so they left a one-cycle reset on the next edge, two edges before the core's synchronized reset began.
On the third edge after assertion, where the slices enter reset, shader model 0 was already running again and took a quad (position 0x10) that slice 0 still offered.
Slice 0 forgot the quad, and its return came back three edges later into the clear pass.
Its blend write cleared a position that was not pending, so the scoreboard's count fell from 0 to 511, slice 0 stayed busy, and the head held every later frame start.
A reset of two cycles or more keeps the models in reset past that edge, which is why a three-cycle reset passed.
No read taken by the fabric in the gap was seen, though the same could happen there.

The interface note puts the fabric and the shader clusters in the core's reset domain, has each reset synchronized by two flip-flops, and requires a link to reset at both ends together.
The models now assert their reset at the pin and release it through two flip-flops.
After a one-cycle pulse they are in reset on the first three edges and the core on the third and fourth, so no transfer falls between the two resets.
The six streaming resets are unchanged, and each is caught with 16 or 17 record words read in the 16 cycles before it.
The ring resets that follow them expected frame 0's BINS_DONE after an idle ring reset, which no longer held once the streaming frames ran first, so they now compare it with its value before the reset.

Two branches of the writeback row are never taken: a tile position pushed on the same edge as a pop while exactly one position is queued (``rast_wb_row``, the ``tile_push && tile_count == 1`` arm of the pop).
No run yet brings a slice's next tile announcement into the row on the edge its only queued tile leaves.

The row buffer's slot 2 mutant of the slice can only be shown through a pass that stops for credits before an odd word, which the top never gives.
The slice testbench shows it, and the slice's sign-off configurations of both steppings name it as an extra bench, so that their bench and mutant checks run it beside the top bench; the slice's quick sign-off at commit ``db4dd93`` passed with it (bench 15 of 15 runs, mutants 2 of 2 caught).

BUSY_CYCLES is checked exactly only as the offset between the two frames of a pair with one record, on slices 0 and 3, and loosely elsewhere.
The bench checks idle link outputs from ten cycles into a long reset, which is looser than the interface note's third edge after assertion and fourth after release.

