# Jalandhar-RAST

Jalandhar-RAST is the tile rasterizer and color/depth tile buffer of a GPU.
It fetches binned, set-up triangles over a 256-bit AXI4 read port, renders each 32x32 tile in one of eight identical slices (edge evaluation, early depth, shading over valid/ready links to the shader clusters, RGBA8 blend) and writes finished tiles back over a 512-bit AXI4 write port.
A register ring at 200 MHz configures it.
The target is ASAP7 at 1.41 GHz (709 ps), built as a hardened slice (`rast_slice`, ten SRAM macros) placed eight times in the top (`rast_top`, 80 SRAMs in all).
The sizing parameter `PIXELS_PER_CLOCK` is 2, so the block retires 16 pixels per clock outside tile writeback.

<img src="runs/R24_rast_top_routed.png" alt="Routed top with its eight slices, run R24" width="480">

The picture is the routed top of run R24, whose route does not close.
Slice figures come from the flow of commit `2ca0c58` (layout R24, rebuilt by `make` with the same final DEF as its trial) and its whole sign-off W8 at `2ca0c58`; the B0 slice's from the ECO on R24 (run V3) and its whole sign-off W8 at `ece1e2e`; the top's from the layout R24 on the R24 slice (flow of `2ca0c58`) and its whole sign-off W8 at `ece1e2e`, repeated with the same figures in W11 (`make signoff` at `b7847a7`); the B0 top's from the ECO of commit `571e152` on R24 (run V4) and its whole sign-off W9 and W11; the metal spacing floor's figures from run D1 at `84e223e` and the short-edge figures from run D2 at `26565a4`, both given again by the decks as they read pin shapes since `6dcbf50` (run D3); the table names the run of each figure.

**The design is not signed off.**
A level is signed off when one whole run of the sign-off command gives SIGNOFF PASS and the project's own checks pass; the design is signed off when every level is.
The slice at 2 pixels per clock passes the sign-off command (W8, SIGNOFF PASS, 28 checks; again on this build, W9 to W12, 29 checks) and every one of the project's checks that judges it, the metal spacing floor and the short edges over its whole die included (D1, D2), among them the layout check with its clock targets: skew 54.1 ps with OCV against 60 ps and the latest flip-flop at 241.2 ps with OCV against its 250 ps share of the insertion delay (R24).
The B0 slice passes the sign-off command too (W8, SIGNOFF PASS, 29 checks; on this build W9 to W12, 30 checks), with its ECO routed clean and no cell moved, and its layout check gives skew 56.0 ps and insertion 243.1 ps (V3).
`make signoff` ran as one command on this build, started at `b7847a7` (run W11, 3 hours 4 minutes; the commits made during it change documents and the texts of pending rows only): 24 steps pass, 8 of them with listed misses (the top's and the B0 top's sign-off, the top's layout check, flat timing, track budget, metal spacing floor, short edges and the B0 top's figures), none fails, and it exits 0.
The top does not close: the head's logic fills the spine's west end and the west channel, global route overflows 4.2% of the die, and the router leaves 7,114 markers, 6,442 of them there (run R24).
At sign-off (W8 on R24) setup misses by 210.7 ps at SS, into the write data port registers, and hold by 24.6 ps at SS and 61.7 ps at FF, on `fab_awready` into the write address port registers and on the slices' writeback outputs into the chain stages; two nets of the unclosed route are open, and the parasitics check, which had no pending row when the run began, failed on them, so W8 ends in SIGNOFF FAIL; W11, with that row listed, gives the same figures and ends in SIGNOFF OPEN (23 checks pass, every failing check a listed miss).
At the fabric ports no delay meets both setup and hold: a port register's early and late clock arrivals lie far apart, and the budgets count from another register with no common path credited (run records R20 to R24).
The top's B0 ECO takes back its first round, since the global router can't fit the round's changed nets around the unclosed route, so the B0 top is the R24 layout under the B0 constraints (run V4); its whole sign-off W9 passes 23 checks, frozen among them, and fails only the levels check, since the B0 slice's GDS, rebuilt on this build, had no whole run of its own there when W9 began; every other failing check is a listed miss. The B0 slice's whole run on this build then gave SIGNOFF PASS again (30 checks), and the B0 top's levels check, run alone after it, passes (W9); in `make signoff` (W11) the B0 top gives SIGNOFF OPEN with 24 checks passing and the same figures.
The project's two metal spacing decks read the whole die, drawn shapes (datatype 0) and pin shapes (datatype 251) together, and stand in for the gaps at short edges that the kit's deck in the sign-off command leaves out; both run inside the sign-off command's drc check as its own rules, and again as `make metal-space` and `make short-edge`. They find no gap in the slice or the B0 slice, which pass the sign-off command with both decks in it (W12, at `6dcbf50`: SIGNOFF PASS, 29 and 30 checks). In the top and the B0 top they find 403 gaps under the spacing floor on M2 to M7, 23 of them on M3 (run D1), and 334 pairs of wire ends under the M2 and M3 tip-to-tip spacing of 31 nm, 275 on M2 and 59 on M3, the three M3 places named against the top among them (run D2).

**RTL.** The RTL froze at commit `63097c5` and was opened again for the plan's revision after the first full pass: the sizing parameter, the return queue of the shader link, the writeback chains in the outer channels with their storage and credits, load enables in place of per-entry clock gates on the top's storage, the chain storage moved out of the head, one-hot selects of the writeback buffers, the slices' scan chains joined in the RTL, and a register stage between each beat buffer and the write port with the write skid on an enable.
Commit `e52cdcd` then let a write burst's first beat go once its address is on the port instead of once the address has been taken, since a legal AXI4 slave may wait for write data before it takes the address (design review R25).
It is not frozen again.

## Targets and results

Slice figures are from the layout R24 and its whole sign-off run W8, the B0 slice's from V3 and its sign-off W8; top figures from the layout R24 (its flow, `make layout-checks-rast_top` and `make flat-timing`) and the whole sign-off run W8 on it; metal spacing from D1.
Insertion delay and skew are judged with the 5% derates, skew as the worst pair of flip-flops with the common path's pessimism removed (floorplan and clocking note, Clock tree).
Run records, with layout pictures and report excerpts, are in `runs/`; R24 holds the slice's clock trials, V3, the top on the new slice and W8; V4 holds the top's B0 ECO, D1 and W9; D2 holds the short edge check, W10 and W11 (`make signoff` as one command); D3 holds the spacing decks' pin shapes and W12.
The whole runs W8 ran on an earlier build of the same layouts (same final DEFs), W9, W10 and W11 and the spacing runs D1 and D2 on another, and D3 and W12 on a third (same final DEFs again); W11 is `make signoff` as one command.

| target | limit | rast_slice A0 | rast_slice B0 | rast_top A0 |
|---|---|---|---|---|
| setup at SS, 5% OCV | 709 ps, 20 ps uncertainty | +17.5 ps in func at sign-off (W8); +12.8 ps on the flow's extraction (R24) | +17.5 ps at sign-off (W8); +6.9 ps on the flow's extraction (V3) | -210.7 ps at sign-off, -42.9 ps at TT, met at FF (W8); -226.4 ps on the flow's extraction and flat with the slices (R24) |
| hold at SS and FF | 5 ps uncertainty (B0 10 ps) | +23.2 ps SS, +4.8 ps FF at sign-off (W8) | +20.3 ps SS, +4.2 ps FF at sign-off (W8) | -24.6 ps SS, -37.1 ps TT, -61.7 ps FF at sign-off (W8); -69.3 ps SS, -90.7 ps FF flat (R24) |
| max transition | 120 ps data (B0 90 ps), 60 ps clock | no data pin over at sign-off, worst 113.8 ps (W8); clock pins 54.4 ps at SS (R24) | worst data 82.9 ps at SS (W8); clock pins 58.1 ps at SS (V3) | 1,114 pins over at SS, 26 at FF, worst 268.5 ps, at sign-off (W8); clock edges up to 156.0 ps, clock gate outputs up to 63.5 ps (R24) |
| insertion delay | 650 ps at SS with OCV | 241.2 ps with OCV, 202.1 to 229.8 ps nominal, within the slice's 250 ps share (R24) | 243.1 ps with OCV (V3) | 753.9 ps with OCV, 600.3 to 718.0 ps nominal (R24) |
| skew | 60 ps in a slice, 120 ps in all, with OCV | 54.1 ps with OCV (R24) | 56.0 ps with OCV (V3) | 191.5 ps with OCV at the top's flip-flops, 117.6 ps nominal; 217.6 ps with OCV flat across 146,989 flip-flops (R24) |
| hold buffers | under 7% of cell area | 3.10% (R24) | 3.19% (V3) | 2.43% (R24) |
| SLVT cells | at most 25% | 6.3% (R24) | 6.7% (V3) | 7.2% (R24) |
| instances moved by the ECO | at most 3% | | 0 of 66,089 (V3) | B0 top: 0 of 109,674, its only round taken back (V4) |
| slice utilization | 62% at start | 61.7% start, 69.8% final (R24) | | |
| channels | at most 12 um | | | 11.664 to 11.88 um (floorplan of R22 to R24) |
| static IR drop | 2.5% (slice 1.0%, top 1.5%) | 0.70% VDD, 0.45% VSS at sign-off (W8) | 0.70% VDD, 0.45% VSS at sign-off (W8) | 1.382% VDD, 1.417% VSS at sign-off (W8), within the top's 1.5% share; 2.119% with the slice's drop |
| DRC and LVS | clean | pass at sign-off (W8) | pass at sign-off (W8) | 9 DRC rule classes on 456 windows, 678 LVS shorts and 2 opens (W8, W11); with the project's spacing decks in the drc check, 403 floor gaps and 332 short-edge markers as well (W11) |
| metal spacing floor, whole die | no gap under each metal's smallest spacing | 0 gaps on M1 to M9 (D1, D3) | 0 gaps (D1, D3) | 403 gaps on M2 to M7, 23 on M3, the narrowest 2 nm (D1, D3); the B0 top the same |
| M2 and M3 spacing by edge length, whole die | 18, 25, 27 and 31 nm by the lengths of the two edges | 0 pairs (D2, D3) | 0 pairs (D2, D3) | 275 M2 and 59 M3 pairs of wire ends under 31 nm (M2.S.4, M3.S.4), the narrowest 8 and 2 nm (D2, D3); the B0 top the same |
| router violations | 0 | 0 (R24) | 0 (V3) | 7,114 markers (R24) |
| global route overflow | none | 1.2% of the die above 100%, up to 111%, and no router marker (R24) | | 4.2% of the die over capacity, up to 143% (R24) |
| track budget | 60% at every cut | | | 18 of 34 cuts over, worst 91.9% (R24) |
| throughput | 16 pixels per clock | 16.0 (`test=workload`, W8) | same logic | 16.0 (`test=workload`, W8) |
| coverage | 90% of lines and branches | 100% and 100% (W8) | | 100% lines, 836 of 838 branches (W8) |
| cells | 45,338 slice (measured at 2), 28,000 top own (plan) | 45,338 synthesized (S2), 63,131 routed (R24) | 267 added, 264 resized (V3) | 55,704 synthesized, 96,441 routed (R24) |
| outline | die area 24,800 um2 slice, 241,300 um2 top | 150.768 x 151.2 um, 22,796 um2 | same | 661.392 x 338.04 um, 223,577 um2 |

## What is closed and what is open

Closed:

* Specification, interface note, floorplan and clocking note, integration notes, verification note and design review table (R1 to R26) in `doc/`. The interface note gives the ring's latency and reset windows, the status bound in ring cycles, when each counter clears, the core reset as the ring sees it, the write port's address order and the order of a pass's bursts, the shader cluster's duty to return each quad without waiting for later ones, and the two-cycle minimum of each reset.
* Python reference model and case generator (`model/`); Murphi models of the scoreboard and the early-depth pipeline, with broken variants (`make model`).
* RTL of both levels (`rtl/`) with `PIXELS_PER_CLOCK` at 2, also built and run at 4, and the self-checking top-level testbench (`tb/`): all twelve runs pass at both values, 16.0 pixels per clock at 2 and 32.0 at 4; the R20 run (returns held and sent back in bursts in reverse order) and the R24 run (`fab_wready` low in bursts while all slices write back) among them. A slice testbench drives one slice at its own ports with writeback credit gaps that the top never gives, and passes at both values.
* The write port's address order (design review R25): a burst's first beat waits only until its address is on the port, so a slave that takes the address only after it has seen write data, as AXI4 allows, no longer hangs the block. Frame 3 of `test=write_stall` uses such a slave and fails on the earlier gather head at 2 and at 4 (no burst written after 12,028 cycles) and passes on this one (run record R23).
* The clock tree repair stage moves a register off its leaf only to a leaf under its own clock gate and stops if a move would change the gate; `make clock-move-bad`, in CI, shows the refusal on a gated register of the slice (run record R23).
* Gate-level simulation: sign-off's gatesim check passes all 24 runs on the synthesized and routed top (W7, W8) and on the slice (W8) since the bench's link partners are held in reset while `rst_n` is low, whatever state the simulation starts from.
* The slice at 2 pixels per clock with its pins on both long edges at three tracks or more, passing the sign-off command (SIGNOFF PASS in W8) and every project check that judges it (R24). Its clock targets are met since each enable's registers are shared out among copies of its clock gate, at most 16 registers within 30 um to a copy, which drives them with no tree below it: skew 54.1 ps with OCV against 60 ps and the latest flip-flop at 241.2 ps against the slice's 250 ps share, where R8 gave 85.5 ps and 278.7 ps (design review R26, run record R24).
* The B0 ECO of the slice on R24, passing the sign-off command (SIGNOFF PASS in W8), the B0 figures and the layout check: 267 cells added, 264 resized, none moved, skew 56.0 ps and insertion 243.1 ps with OCV (V3).
* The top's IR drop: cause at the slices' supply nodes found and fixed in the grid (I1); sign-off's ir check passes on R24 (W8: 1.382% VDD, 1.417% VSS against the top's 1.5%), and the two levels drop 2.119% together (`make ir-split`).
* Equivalence and the RTL check of the routed top: sign-off's equiv and rtl checks pass on R24 (W8), and the project's own proof (`make equiv-rast_top`) gives EQUIVALENT on the routed top of R24.
* The top's storage behind clock gates: synthesis turns its load enables into gates of at most 16 registers, the flow shares each enable's registers out among its gates by place and balances the gated registers on taps of their own (R22, R23).
* One-cycle core resets while records stream to every slice (`test=reset_sweep`), below the interface note's two-cycle minimum, with the bench's fabric and shader models releasing their reset through two flip-flops as the interface note requires of a partner.
* Catching runs for the front end's busy offset in slice 3, the scoreboard's pending bit at position 0x8D, the slices' reset stretch copy, early depth's forwarded old depth in slice 7 and the gather head's address credit, each shown by applying the mutant by hand (verification note). The quick sign-off (lock, design, bench, mutants, coverage) passes at both levels on the current bench.
* The functional mode's exception for the scan ports and the slices' scan pins (setup timed in the shift mode alone), which the equivalence proof with `scan_en` at 0 stands for.
* Scan chains through the slices first and the top's flops last; a buffer beside every top port.
* Scan shift, four-state, flat timing, layout, floorplan, IR split, track budget and flow slack checks, each with its bad case. The layout check and the flat timing judge insertion delay and skew with the 5% derates, skew with the common path's pessimism removed, and the hold buffer share strictly under 7%; the flow slack check in CI reads each level's FF report as well as its SS report, and the B0 figures judge the B0 layout's FF report.
* Equivalence of the slice's routed netlist, with its scan chains, to the RTL (sign-off's equiv check in W8, and `make equiv-rast_slice`). The project's proof folds alike clock gates into one first, since the checker finds no partner for the registers behind copied gates; `make equiv-bad` shows it refusing a gate moved onto another enable (run record R24).
* Hand-off files of the A0 and B0 slice and of the (unclosed) A0 and B0 top, `make handoff` (12 of 12 files in each of the four folders, on R24, V3, the R24 top and V4).
* The B0 ECO runs through on the top: a hold delay cell with no larger size and frozen registers among a split net's far loads no longer stop it, and a round that the global router can't fit around the routed wires is taken back, the ECO running again from the A0 database with the rounds before it (run V4).
* The metal spacing floor check (`make metal-space`): every gap under each routing metal's smallest spacing, at edges of any length, drawn and pin shapes together, over the whole die of each level and stepping, with its bad case in CI (two M3 gaps and a gap from an M4 pin shape with no drawn metal under it); none in the slice or the B0 slice (D1, D3).
* The short edge check (`make short-edge`): the M2 and M3 spacing rules by the lengths of the two facing edges (S.1 to S.5), over the whole die of each level and stepping, drawn and pin shapes together, with its bad case in CI (one gap in each of seven rules found, one of them at the end of a pin shape with no drawn metal under it, and a supply via pad 21 nm from a wire passed); none in the slice or the B0 slice (D2, D3). Both decks also run inside the sign-off command's drc check as its own rules, on the whole GDS, and the slice and the B0 slice pass it so (W12).
* `make signoff` reports a step that passes with listed misses as open, and names such steps in its summary line. Run as one command on this build (W11), it builds nothing new, runs all 24 steps, the B0 ECO of both levels and the hand-off among them, and exits 0: `24 passed (8 of them with open items: signoff-rast_top layout-checks-rast_top flat-timing track-budget metal-space short-edge signoff-rast_top-b0 eco-figures-rast_top), 0 failed`.

Open. The misses of the first two items are listed in `signoff/pending`, one row each with its figure; the others are not failures of a check, so the list has no row for them:

* The top's route and timing (R24): global route overflows 4.2% of the die, mostly at the spine's west end and in the west channel, where the head's logic stands, and the track budget fails 18 of 34 cuts; setup, hold, slew, clock and router violations of the top follow. The whole sign-off run W8 on R24 gives setup -210.7 ps at SS (the beat buffer's register stage into the write data port registers), hold -24.6 ps at SS and -61.7 ps at FF (`fab_awready` into the write address port registers, and the slices' writeback outputs into the chain stages), 1,114 pins over the transition limit at SS, 678 LVS shorts, two open nets and 9 DRC rule classes on the 456 windows that the deck judged, all from the unclosed route. W8 ends in SIGNOFF FAIL, with 23 checks passing, among them gatesim (24 of 24 runs), crossings, clocks, equiv, rtl, ir and levels: its parasitics check failed on the two open nets, which had no pending row when the run began, and gives OPEN on that row when run again alone; every other failing check (routing, drc, lvs, slack, electrical, record) is a listed miss (run record R24).
* The top's clock: its flip-flops are clocked at 600.3 to 718.0 ps at SS once routed, 753.9 ps with OCV against 650 ps; skew is 191.5 ps with OCV among the top's flip-flops and 217.6 ps across the hierarchy (R24).
* The top's own logic is 55,704 cells against the plan's 28,000 (R24).
* The B0 top (V4), which keeps the R24 top's layout since the ECO's round can't be routed around the unclosed route; its misses are listed under `rast_top-b0` (W9: setup -210.7 ps at SS, hold -29.6 ps at SS and -66.7 ps at FF, 5,848 pins over the 90 ps transition limit at SS, and the R24 top's 678 LVS shorts, 2 opens and 9 DRC rule classes). Hold at FF on the B0 slice is +4.2 ps at sign-off, under the 4 to 6 ps that the top's flat timing may take from it.
* 403 gaps under the metal spacing floor in the top and in the B0 top, on M2 to M7 (23 on M3, the narrowest 2 nm), 355 of them where the head's logic fills the spine's west end, and 334 pairs of wire ends under the tip-to-tip spacing of 31 nm (275 on M2, 59 on M3, among them (118.809, 165.303), (155.709, 172.899) and (167.661, 157.476) um), 318 of them in the same place: faults of the unclosed route, listed one row per metal or rule (D1, D2; the same with the decks reading pin shapes, D3).
* The kit's deck in the sign-off command's DRC drops spacing markers at short edges on M1 to M3 (with `--seed 1` it judged the window around the M3 gap at (118.809, 165.303) um and reported no M3 marker there, D1, and again with sign-off 1.6d in D3), and the command judges a large die on a share of its windows; the pending row `signoff-drc-short_edges`, whose reason starts with 'tool:', keeps this open. The project's two decks stand in, inside the same check, on the whole die (D2, W10, W12). Not judged on the whole die: the kit deck's other rules (judged only on its windows), M1's short-edge rules (which the kit's cells break), the tip-to-side rule where the end is 24 to 36 nm long (which the technology LEF does not give the router; 9,976 such pairs in the slice, all at the supply grid's via pads, D2) and the corner rule.
* Surviving mutants of sign-off's draws: the bin queue's slot valid (`rast_bin_queue`, survivor 11 of the slice draw) and the record store's issue condition in slice 2 (`rast_record_store`, survivor 98 of the top's control draw), each in a draw whose score passes the bar (whole runs W8); the verification note gives the argument that each is equivalent under the slice's port rules.
* Weaknesses of the project's own scripts, found while the slice's tree was reworked (run record R24): the ECO stage's clock edge repair stops, rather than repairs, when a slow clock net's far loads are fixed cells such as a macro branch's buffer, which the macro branches' reach of 90 um keeps away; the layout check stopped on one trial layout while it walked the clock tree for the skew pair, on a pin with no single driver, and was not looked into further; `make equiv-bad` takes 14 minutes, so it is run by hand and not in CI.

## Hand-off

`make handoff` writes each level and stepping into `BUILD/handoff/rast_slice`, `rast_slice-b0`, `rast_top` and `rast_top-b0`, and fails on any file that is missing or empty.
Each folder holds the GDS, the LEF abstract, Liberty views at SS, TT and FF, the final netlist with and without physical-only cells, SPEF for each corner and SDC for the `func` and `shift` modes.
`make handoff` passes on the R24 slice, the V3 B0 slice, the unclosed R24 top and the V4 B0 top, 12 of 12 files each.
`doc/integration.rst` gives what chip integration needs from them.

## Tools and commands

The project needs the installed `signoff` command, which is its sign-off. A level counts as signed off only when one whole run of it gives SIGNOFF PASS and the project's own checks (layout, floorplan, scan shift, four-state, flat timing, IR split, track budget, metal spacing floor, short edges) pass as well.
Synthesis, place and route, simulation and equivalence run through the make variables of `tools/tools.mk`; `tools/README.rst` names the tools, their versions and which step each runs.
The flow's scripts use OpenROAD's commands and variables.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutant and coverage checks at both levels beside the flow; synthesis and the flow at full size through detailed routing at both levels (the top's route with four passes, since it does not close); slack checks of each level's SS and FF reports, layout, scan shift, four-state, equivalence, early sign-off, floorplan, track budget and the slice's metal spacing floor and short edge checks, and the bad cases of the slack, layout, clock repair, B0 figures, hand-off, metal spacing and short edge checks. A clean-clone run of `.ci/run` with an empty HOME at `fefa7cb` passed 37 of 37 steps in 30 minutes on this machine (at `56e4f66` in 23), with slice and top bit-identical to R24 (same final DEFs), the mended spacing decks' bad cases and the slice's spacing checks among them; the commits after it change documents only; the top's synthesis and flow wait for the slice's views, so the two levels' flows cannot overlap |
| `make bench` | every testbench run in Verilator, the top bench's and the slice bench's, at `PIXELS_PER_CLOCK` 2 and again at 4; `make bench-rast_slice` runs the slice bench alone |
| `make signoff` | both levels built to GDS, the whole sign-off of the slice and then of the top, the B0 ECO and sign-off of both levels, the project's own checks (layout of both levels and of the B0 slice, floorplan, scan shift, four-state, flat timing, IR split, track budget, metal spacing floor and short edges of all four layouts) and the hand-off files; the summary line counts steps that pass, pass with listed misses, and fail |
| `make metal-space`, `make metal-space-NAME` | every gap under each metal's smallest spacing on the whole final GDS of each level and stepping (NAME: `rast_slice`, `rast_slice-b0`, `rast_top`, `rast_top-b0`), and the bad case |
| `make short-edge`, `make short-edge-NAME` | every gap under the M2 and M3 spacing rules for the lengths of the two edges, on the same GDS files, and the bad case |
| `make equiv`, `make equiv-bad` | the project's equivalence proofs of both levels' routed netlists, and the bad case that the proof must refuse (14 minutes, outside CI) |
| `make flat-timing` | the routed top with all eight routed slices, at SS and FF in both modes |
| `make eco-b0-rast_slice`, `make eco-b0-rast_top` | the B0 ECO on each level's routed A0 database |
| `make handoff`, `make handoff-rast_slice` | the hand-off files of every level and stepping, or of one, each checked for presence |
| `make model` | the Murphi models (outside CI) |

Folders: `rtl/` design, `tb/` testbench and macro models, `model/` reference model, `tests/cases/` generated cases and bad inputs of the checks, `constraints/` SDC by level, mode and stepping, `flow/` layout scripts, `eco/` the B0 ECO, `scripts/` own checks, `signoff/` sign-off configurations and the pending list, `doc/` documents, `runs/` run records, `murphi/` models.
