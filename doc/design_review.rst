Jalandhar-RAST design review
============================

These findings are the result of reading the architecture plan against the requirements and working concrete cases through it, and the plan was corrected for each one before the work that depends on it.
R1 to R11 come from the first reading and R12 to R17 from a second one.
R18 came from a failing bench run after the reset distribution had been built as the plan described, and changed the plan.
R19 came from the first routing of the top.
R20 to R24 come from a review of the plan's revision after the first full pass, which sets the sizing parameter to 2, moves the writeback chains to the outer channels, spreads the slice pins along their edges and budgets the tracks of each channel.
R25 came from working the write port against the AXI4 handshake rules with a slave that the plan had not considered.
R26 came from the slice's layout check once it judged the clock targets with the derates.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A bank word held one pixel of two adjacent quads, while forwarding and pending bits worked per position.
       Quad (0,0) in D3 wrote word 0 on the edge where quad (1,0) read it, and blend returns for (4,0) and (5,0) met the same way.
     - high
     - A word holds one row of one quad, with even-x quads in banks 0 and 1 and odd-x quads in banks 2 and 3.
       A quad whose position is held in D1 to D3 takes the forwarded word and does not read.
     - Bank wrapper assertion on a read and a write of one word on one edge.
       ``test=hazard`` and ``test=directed`` (quads one to four cycles apart at one position and at adjacent positions).
       Early-depth and scoreboard models (``make model``).
   * - R2
     - With depth store on, the color pass cleared depth before the depth pass read it, so the depth surface held only the clear value.
     - high
     - The color pass clears depth only when depth store is off.
       Otherwise the depth pass clears behind its own reads.
     - ``test=store``
   * - R3
     - The write-behind clear used the finished frame's clear values and depth function, and the clear after reset used reset values.
       The first tile of the next frame was wrong on every slice, for example every quad failing GREATER against the old clear depth.
     - high
     - Every slice runs a clear pass with the new frame's values before its first bin of each frame and after reset.
     - ``test=frames`` (back-to-back frames with other clear values and depth function, partly covered first bins, the first frame after reset)
   * - R4
     - Writeback started when the scoreboard was empty while quads of the last record were still in the interpolator or in D0 to D3.
       A one-record bin came back as clear color, and its quads landed in the next tile.
     - high
     - A bin is finished only when its last record has left the evaluator, no quad of it lies between the evaluator and the scoreboard, and the scoreboard is empty.
     - ``test=hazard`` (one-record bins, shader at its minimum latency) and ``test=directed`` (returns held 200 cycles, no writeback before them).
       Scoreboard model, end-of-bin check.
   * - R5
     - A tile row lay in two banks, so writeback gave four pixels per cycle instead of eight.
       A tile took twice as long, and two slices filled the write port only half the time.
     - medium
     - All four banks are read at one address per cycle into a row buffer, which emits the rows in linear order at eight pixels per cycle.
     - ``test=store`` figures ``writeback_tile_cycles`` (at most 136) and ``write_port_occupancy`` (at least 0.9)
   * - R6
     - A core reset alone in mid-burst left R beats, B responses and a half-sent W burst of old transactions, to be taken as new ones after reset.
     - medium
     - The fabric ports and the shader clusters are reset with ``rst_n``, and every valid and ready output is 0 in reset.
       The integration notes state this.
     - ``test=reset`` and ``test=reset_sweep`` with the AXI4 and link checks
   * - R7
     - A core reset of a few cycles during a status acknowledge let the core take the stale acknowledge and drop its request before the ring side saw it.
       Status stayed stale.
     - medium
     - Each side holds both handshakes idle while it sees the other side's reset.
       A requester waits for a low acknowledge before its first request after reset.
     - ``test=reset_sweep`` (core resets of 1 to 40 cycles, then ring status compared with the core)
   * - R8
     - Spine flops on the column taps were clocked about 200 ps before the slice flops they feed, beyond the 120 ps skew limit.
       About 400 spine bits per slice would have needed hold buffers, about 12% of the top's cell area.
     - high
     - Every top flop is balanced to the slice's internal clock latency, taken from the slice's timing view.
     - Flat timing of both levels with parasitics at SS and FF (run F1): arrivals across the hierarchy 60.2 ps apart at SS, 44.8 ps at FF.
       The top's hold buffers take 1.12% of its cell area (run R4).
       With the trunk, the top's register trees are held to the slice registers by delay cells, 478 to 567 ps at the clock tree stage, but after routing through the overflowed spine the arrivals are 162.2 ps apart at SS (runs R7 and F2, open in the pending list).
   * - R9
     - An ICGx1 reaches the 60 ps clock transition at about five flops.
       Its repair and a thin trunk used most of the 650 ps insertion limit, about 300 ps of it on the trunk to the east tap.
     - medium
     - Clock gates are sized to their clusters on LVT, the gate level counts in the slice's 250 ps, and the trunk has double width and spacing.
     - Clock tree reports of both levels: slice gate outputs within 51.6 ps at SS (run R5).
       Insertion to the farthest flops was 675.9 ps at SS without the trunk (runs R4 and F1).
       The trunk of the plan, built in run R7, clocks every flip-flop by 567 ps at the clock tree stage, but its routed wires detour through the overflowed spine, and the farthest flops are clocked at 720.7 ps (756.7 ps with OCV, run F2); open in the pending list with R19.
   * - R10
     - The rule that every input goes straight into a flop cannot hold for ready inputs, because a sender must know in the same cycle that its word was taken.
     - medium
     - Each ready input drives its channel's output-register enables through a buffer tree, with those registers beside the pins.
       All other ports are registered.
     - ``test=random`` (random ready with the protocol checks).
       Slow-corner timing from ``fab_wready``, ``fab_awready``, ``fab_arready`` and ``shN_q_ready``: met at placement (run P5); on the routed top the worst setup path at TT starts at ``fab_wready`` (-17.2 ps, whole sign-off run of the top), on the overflowed routes.
   * - R11
     - A 24 um spine and a 40 um head exceeded the 12 um channel limit, and about 2,580 nets converged at the spine's west end, more than its tracks.
     - medium
     - The spine and the head are channels of at most 12 um.
       The gather is one pipelined chain per slice row, so two 256-bit streams reach the head, and long top nets run on M6 and M7 over the slices.
     - Floorplan check of every channel width (7.8 to 11.9 um, run P5).
       Top-level global route with no overflow at the spine's west end: it overflows (run R4), see R19.
   * - R12
     - STATUS.busy read 0 for a while after a start, until the core reported, so a second start overwrote the running frame.
     - high
     - Busy is set in the ring domain by the start write, and starts and frame register writes are rejected while busy.
       After a ring reset, busy stays 1 until the core reports.
     - ``test=frames`` (start and frame register writes while busy).
       ``test=reset`` (ring reset alone in mid-frame).
   * - R13
     - Depth slopes of 24 bits in depth units were too small for steep planes, whose depths came out wrong.
     - high
     - The depth slope unit is 256 depth units, and depth is computed modulo 2^32.
     - ``test=random`` (extreme planes) against the reference model
   * - R14
     - Records were fetched one bin at a time, so one long bin held up the record fetch of every other slice.
     - medium
     - Each slice has its own fetch context, and every burst is chosen round-robin among the slices whose next buffer is free.
     - ``test=frames`` (bins of 129 to 262 records beside short bins) checks the results.
       ``test=directed`` (one bin of 192 records) checks at the ports that the other slices' tiles are written before the long tile.
   * - R15
     - A core reset shorter than the handshake left a request in the crossing, which the core took after reset and so restarted the aborted frame.
     - high
     - Each side holds a reset flag towards the other until it is echoed, and ignores requests until the echo has fallen and it has seen the request low.
     - ``test=reset_sweep`` (core resets of 1 to 40 cycles, in a frame and after its end)
   * - R16
     - Tiles at the right and bottom edges of a surface whose size is not a multiple of 32 were written outside the surface.
     - high
     - The SURFACE_SIZE register gives width and height.
       Strobes are low for pixels beyond the width, and rows below the height and tiles beyond the width are not written.
     - ``test=random`` (sizes not multiples of 32, tiles beyond the width) and ``test=store`` (100 by 70 surface), with a fill pattern in memory that shows stray writes
   * - R17
     - A descriptor read error left the bin's tile position and record address undefined, so its tile could be written to a wrong place.
     - high
     - A bin whose descriptor read fails is counted as finished and is neither assigned, fetched nor written, and ERROR_FLAGS[1] is set.
     - ``test=errors`` (a read error on one descriptor)
   * - R18
     - The core reset reached the slices through register stages along the spine, while the shader clusters are reset from the pin.
       After a reset of three to five cycles a cluster had left reset before the slice entered it, took a quad the slice then forgot, and returned it into the slice's clear pass.
     - high
     - The synchronized core reset reaches the head and every slice on one edge through a buffer tree, and the slice registers it inside, behind the shader link's own control flops.
       The slice's reset port is budgeted as a one-cycle path from the head.
       The spine stages drive no port, so each column's stages take a register copy of the reset, one edge later; they are still in reset on the first edge after release, and the settle window keeps frame starts and slice events away from them for 16 cycles.
     - ``test=reset_sweep`` (core resets of 1 to 40 cycles at many points of a frame)
   * - R19
     - The plan gave the top 28,000 cells of its own in channels of at most 12 um.
       The built top had 116,654 cells after placement repair, 24,232 of them flip-flops (the writeback chain stages hold 7,734 entry bits and the gather head's row buffers 4,096).
       The channels around column 0 were 96 to 100% full of cells and the spine west of the middle about 80%, and global route overflowed there (up to 262% of what detailed routing can fill, run R4).
       With the storage on clock gates, every channel at 12 um and the chain stages beside the spine, the top has 108,662 cells and its regions are 10 to 58% full at placement, but global route still overflows 9% of the die and the router leaves 136,167 markers, 85% of them in the spine and over the slices within 30 um of it (run R6).
       About 1,100 top nets span each column boundary west of the middle within 20 um of the spine, mostly the record bus with its configuration fields (about 360 bits) and the two writeback chains (2 x 259 bits), against about 430 horizontal tracks on M4 and M6 in an 11.88 um spine, beside 665 slice pins on each of its edges.
     - high
     - Open. The plan's revision after the first full pass (findings R20 to R24) takes the writeback chains out of the spine into the outer channels, spreads the slice pins along both long edges and budgets each channel's tracks.
       With it the spine east of column 1 is within 45% of its tracks, but the head's logic still fills the channels around column 0 and global route overflows there and in the spine over column 1 (runs R9 and R10).
       With the chain storage moved from column 0 into the outer channels and one-hot buffer selects, global route overflows 5.5% of the die (up to 150%) and the router leaves 15,556 markers (run R11); with the clock estimate on M5 and the slice abstract opened at its M5 pins, 6.0% and 16,607 (run R14), and 17 of 34 cuts of the track budget stay over 60%.
       With a register stage between each beat buffer and the port, no clock gate on the write skid and the slices' reset on M6 and M7, 5.9% and 15,000, and 13 of 34 cuts over 60%, the worst at 103.7% in the west channel (run R18); copies of the port selects added wiring there and made it worse (run R17).
       With the slices' grid straps taken off their upper pin edges before global routing, 5.8% and 13,286, of which 6,158 lie between x = 120 and 240 um and 2,450 at the north row's shader pins (run R19).
       With the top's storage loaded through clock gates from synthesis (55,899 cells against 75,539), the M6 tracks clear of the slices' pin edges and the west channel held to 60% in global placement, 4.8% (up to 145%) and 7,164, of which about 5,200 lie between x = 120 and 200 um where column 0's column channel meets the spine, and 18 of 34 cuts over 60% (run R22).
       Rebuilt after the write port fix, another placement of almost the same netlist gives 4.5% (up to 138%) and 12,596 markers, 11,736 of them at the spine's west end and in the west channel, and 17 of 34 cuts over 60% (run R23).
     - Runs R4, R6, R9, R10, R11, R14, R17, R18, R19, R22 and R23 (global route overflow and router violations of the top); track budget check
   * - R20
     - At 2 pixels per clock the blend takes a return every other cycle, but ``sh_r_ready`` stayed 1 outside reset.
       Six quads sent on cycles 0 to 10 and returned on cycles 40 to 45 left three returns waiting at cycle 45 behind a skid of one or two entries, so a return was overwritten, its pending bit never cleared and the bin never finished.
     - high
     - Returns enter a small queue, ``sh_r_ready`` comes from a flip-flop and falls when the queue cannot take what the ready round trip may still bring, and the shader cluster holds a return while ready is low.
     - ``test=return_burst`` at 2 and 4 pixels per clock: the shader model holds 64 quads and returns them on consecutive cycles in reverse order; tiles match the model and every bin finishes.
       Slice assertion on a return taken with no free queue entry.
   * - R21
     - The track rule counted pin ends as load on a channel cut and gave the outer channel, which has slices on one side only, the spine's capacity.
       At the south outer channel between columns 1 and 2 this gave 882 against 744 tracks, so the rule could not be met and said nothing about where the route would overflow.
     - high
     - A slice pin's register or buffer stands in the channel in front of the pin, so pin nets cross the channel and load no cut.
       Only nets that run along a channel count, against the tracks that cross the cut, with one slice edge for an outer channel.
     - Track budget check on the placed top, seen to fail on a bad floorplan; global route of the top with no overflow in either outer channel.
   * - R22
     - The plan's own figures put the spine at 85% of its tracks (300 nets and 2 x 300 pin ends against 1,056), not the 50% it stated, and at 105% with bin commands and frame state as separate lines.
     - medium
     - With pin nets crossing the channel, a spine cut carries the record bus with its type and slice select, credits, status and the reset tree, about 30% of 1,056 tracks, or about 45% at the west end with separate bin and frame-state lines.
     - Track budget check at every spine cut; global route of the top with no overflow in the spine.
   * - R23
     - The track rule counted M2 to M7 horizontal tracks for every cut, so it counted M2 under the channel's cells and, for a west-channel cut, layers that run parallel to the cut and can never fail.
       The chains now run about 170 um up the west channel to the gather head.
     - medium
     - A cut's capacity is the tracks of the layers that cross it: M4 and M6 for the spine and outer channels, M5 and M7 for the west and column channels, with M6 or M7 over the adjacent slice edges.
       M2 and M3 are left to the channels' cells, and the fabric pins are placed so that each west-channel cut stays within 60%.
     - Track budget check at the west-channel cuts of both rows, against the layer usage of the top's global route there.
   * - R24
     - The writeback gather text still put the chain stages on the spine, so its credit rule covered no outer-channel or corner hop.
     - low
     - Every hop of the record bus and of both writeback chains, the corner hops included, uses credits, never a combinational ready.
     - Floorplan check that no writeback chain stage stands in the spine.
       ``test=write_stall``: ``fab_wready`` held low in bursts while all eight slices write back, with no word lost.
   * - R25
     - A write slave that raises ``fab_awready`` only after it has seen ``fab_wvalid`` of the burst, as AXI4 allows (AMBA AXI and ACE Protocol Specification, A3.3.1), hung the block: the first beat of a burst waited for the address handshake, so ``fab_awvalid`` stayed 1 and ``fab_wvalid`` 0 once the first tile was rendered.
       The plan's rule that the address comes no later than the first data beat had been read as the order of the handshakes.
     - high
     - A burst's first beat waits only until its address is on the port, so ``fab_awvalid`` rises at least two cycles ahead of the burst's first ``fab_wvalid`` and neither valid waits for a ready of its own burst.
       The order of the two handshakes is the slave's.
     - ``test=write_stall``, frame 3, at 2 and at 4 pixels per clock: the slave waits for write data before it takes the address, and the frame must end within 12,000 cycles.
   * - R26
     - The plan had each of the slice's clock gates drive its own leaf buffers, with up to several hundred registers behind it.
       The tree builder balances every branch against the gated ones, so the whole slice tree was built to the depth of a gate and the branch below it, and the latest flip-flop came 278.7 ps after the clock pin with OCV, against the slice's 250 ps share of the insertion delay, with 85.5 ps of skew against 60 ps.
     - medium
     - Before the tree is built each enable's registers are shared out by place among copies of its gate, at most 16 within 30 um to a copy, which drives them with no tree below it; every gate is an ICGx8DC.
       A macro clock branch reaches at most 90 um to its tap, so its routed edge stays within the clock transition limit.
     - Layout check of the slice and of the B0 slice (insertion delay and skew with OCV and the common path credited), and the equivalence proof of the routed slice with copied gates (run record R24).

The ``test=`` runs are those of the verification note (Jalandhar-RAST verification, Runs).
All twelve pass on the RTL at 2 and at 4 pixels per clock, and in the sign-off bench check at both levels (run W5 for the slice).
The timing, clock tree and floorplan checks for R8 to R11 were run on the first routed databases of both levels.
The scoreboard and early-depth models (``make model``) have been run and pass.
