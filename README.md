# Jalandhar-RAST

Jalandhar-RAST is the tile rasterizer and color/depth tile buffer of a GPU.
It fetches binned, set-up triangles over a 256-bit AXI4 read port, renders each 32x32 tile in one of eight identical slices (edge evaluation, early depth, shading over valid/ready links to the shader clusters, RGBA8 blend) and writes finished tiles back over a 512-bit AXI4 write port.
A register ring at 200 MHz configures it.
The target is ASAP7 at 1.41 GHz (709 ps), built as a hardened slice (`rast_slice`, ten SRAM macros) placed eight times in the top (`rast_top`, 80 SRAMs in all).
The sizing parameter `PIXELS_PER_CLOCK` is 2, so the block retires 16 pixels per clock outside tile writeback.

<img src="runs/R23_rast_top_routed.png" alt="Routed top with its eight slices, run R23" width="480">

The picture is the routed top of run R23, whose route does not close.
Slice figures come from commit `5518e31` (layout R8), rebuilt on this machine with the same figures, and its whole sign-off W7 at `1d30d94`; the B0 slice's from the ECO of commit `8c0c839` (run V2) and its whole sign-off with `--record` on the design of `02e5134`; the top's from the RTL and flow of commit `617ffef` (layout R23, rebuilt bit-identical by a clean-clone run of `.ci/run` at `aeb2d72`) and the whole sign-off W7 of the top at `aeb2d72`; the table names the run of each figure.

**The design is not signed off.**
A level is signed off when one whole run of the sign-off command gives SIGNOFF PASS and the project's own checks pass; no level is signed off yet.
The slice passes the sign-off command: its whole run W7 gives SIGNOFF PASS (29 checks) on the slice at 2 pixels per clock, with the same figures as W5 and as `runs/signoff.csv` records.
The B0 slice passes it too: its ECO routes clean in five rounds with no cell moved (V2), and its whole run gives SIGNOFF PASS with its figures recorded.
Neither is signed off, since both miss two clock targets that the command does not measure and the project's layout check fails: the slice's skew is 85.5 ps with OCV against 60 ps, and its latest flip-flop is clocked at 278.7 ps with OCV against its 250 ps share of the insertion delay (R8); the B0 slice keeps the same clock tree.
The top does not close: the head's logic fills the spine's west end and the west channel, global route overflows 4.5% of the die, and the router leaves 12,596 markers, 11,736 of them there (run R23).
At sign-off (W7 on R23) setup misses by 196.4 ps at SS, into the write address port registers, and hold by 51.2 ps at SS and 67.1 ps at FF, on `fab_wready` into the write data port registers and on the slices' writeback outputs into the chain stages.
At the fabric ports no delay meets both setup and hold: a port register's early and late clock arrivals lie far apart, and the budgets count from another register with no common path credited (run records R20 to R22 and R23).
The top's B0 has not been built, since its A0 layout does not close.

**RTL.** The RTL froze at commit `63097c5` and was opened again for the plan's revision after the first full pass: the sizing parameter, the return queue of the shader link, the writeback chains in the outer channels with their storage and credits, load enables in place of per-entry clock gates on the top's storage, the chain storage moved out of the head, one-hot selects of the writeback buffers, the slices' scan chains joined in the RTL, and a register stage between each beat buffer and the write port with the write skid on an enable.
Commit `e52cdcd` then let a write burst's first beat go once its address is on the port instead of once the address has been taken, since a legal AXI4 slave may wait for write data before it takes the address (design review R25).
It is not frozen again.

## Targets and results

Slice figures are from the layout R8 and its whole sign-off runs W5 and W7, the B0 slice's from V2 and its sign-off; top figures from the layout R23 (its flow, `make layout-checks-rast_top` and `make flat-timing`) and the whole sign-off run W7 on it.
Insertion delay and skew are judged with the 5% derates, skew as the worst pair of flip-flops with the common path's pessimism removed (floorplan and clocking note, Clock tree).
Run records, with layout pictures and report excerpts, are in `runs/`.
The two whole runs W7 and the project's own checks were run one by one on this build; `make signoff` was not run as one command, and the slice's B0 ECO was not run again since the slice's layout is unchanged.

| target | limit | rast_slice A0 | rast_slice B0 | rast_top A0 |
|---|---|---|---|---|
| setup at SS, 5% OCV | 709 ps, 20 ps uncertainty | +30.3 ps in func at sign-off (W5, W7); +20.0 ps on the flow's extraction (R8 rebuilt, with the port budgets counted from the mean clock arrival on the extracted wires; +17.5 ps before) | +20.0 ps at sign-off; +6.3 ps on the flow's extraction (V2) | -196.4 ps at sign-off, -24.3 ps at TT, met at FF (W7); -198.8 ps on the flow's extraction and flat with the slices (R23) |
| hold at SS and FF | 5 ps uncertainty (B0 10 ps) | +12.4 ps SS, +2.0 ps FF at sign-off (W5, W7) | +15.0 ps SS, +3.8 ps FF at sign-off (V2) | -51.2 ps SS, -56.7 ps TT, -67.1 ps FF at sign-off (W7); -119.8 ps SS, -125.2 ps FF flat (R23) |
| max transition | 120 ps data (B0 90 ps), 60 ps clock | no data pin over at sign-off, worst 114.3 ps (W5); clock pins 55.5 ps at SS (R8), 32.5 ps at TT (W5) | worst data 81.9 ps at SS; clock pins 32.5 ps at TT (V2) | 1,114 pins over at SS, 26 at FF, worst 330.7 ps, at sign-off (W7); clock edges up to 217.8 ps, clock gate outputs up to 61.6 ps (R23) |
| insertion delay | 650 ps at SS with OCV | 278.7 ps with OCV, 206.8 to 265.5 ps nominal, over the slice's 250 ps share (R8) | clock tree frozen | 781.4 ps with OCV, 646.3 to 744.2 ps nominal (R23) |
| skew | 60 ps in a slice, 120 ps in all, with OCV | 85.5 ps with OCV, 58.6 ps nominal (R8) | clock tree frozen | 175.0 ps with OCV at the top's flip-flops, 97.9 ps nominal; 221.9 ps with OCV flat across 146,989 flip-flops, 156.9 ps nominal (R23) |
| hold buffers | under 7% of cell area | 3.39% (R8) | 3.94% (V2) | 2.76% (R23) |
| SLVT cells | at most 25% | 6.1% (R8) | 6.7% (V2) | 8.0% (R23) |
| instances moved by the ECO | at most 3% | | 0 of 66,225 (V2) | |
| slice utilization | 62% at start | 61.7% start, 69.0% final (R8) | | |
| channels | at most 12 um | | | 11.664 to 11.88 um (floorplan of R22 and R23) |
| static IR drop | 2.5% (slice 1.0%, top 1.5%) | 0.68% VDD, 0.51% VSS at sign-off (W5, W7) | passes at sign-off (V2) | 1.268% VDD, 1.220% VSS at sign-off (W7), within the top's 1.5% share; 1.949% with the slice's drop |
| DRC and LVS | clean | pass at sign-off (W5, W7) | pass at sign-off (V2) | 9 DRC rule classes on 456 windows, 881 LVS shorts (W7) |
| router violations | 0 | 0 (R8) | 0 (V2) | 12,596 markers (R23) |
| global route overflow | none | no edge short of tracks (R8) | | 4.5% of the die over capacity, up to 138% (R23) |
| track budget | 60% at every cut | | | 17 of 34 cuts over, worst 92.4% (R23) |
| throughput | 16 pixels per clock | 16.0 (`test=workload`, W5, W7) | same logic | 16.0 (`test=workload`, W7) |
| coverage | 90% of lines and branches | 100% and 100% (W5, W7) | | 100% lines, 836 of 838 branches (W7) |
| cells | 45,338 slice (measured at 2), 28,000 top own (plan) | 45,338 synthesized (S2), 63,267 routed (R8) | 1,066 added, 384 resized (V2) | 55,955 synthesized, 98,788 routed (R23) |
| outline | die area 24,800 um2 slice, 241,300 um2 top | 150.768 x 151.2 um, 22,796 um2 | same | 661.392 x 338.04 um, 223,577 um2 |

## What is closed and what is open

Closed:

* Specification, interface note, floorplan and clocking note, integration notes, verification note and design review table (R1 to R25) in `doc/`. The interface note gives the ring's latency and reset windows, the status bound in ring cycles, when each counter clears, the core reset as the ring sees it, the write port's address order and the order of a pass's bursts, the shader cluster's duty to return each quad without waiting for later ones, and the two-cycle minimum of each reset.
* Python reference model and case generator (`model/`); Murphi models of the scoreboard and the early-depth pipeline, with broken variants (`make model`).
* RTL of both levels (`rtl/`) with `PIXELS_PER_CLOCK` at 2, also built and run at 4, and the self-checking top-level testbench (`tb/`): all twelve runs pass at both values, 16.0 pixels per clock at 2 and 32.0 at 4; the R20 run (returns held and sent back in bursts in reverse order) and the R24 run (`fab_wready` low in bursts while all slices write back) among them. A slice testbench drives one slice at its own ports with writeback credit gaps that the top never gives, and passes at both values.
* The write port's address order (design review R25): a burst's first beat waits only until its address is on the port, so a slave that takes the address only after it has seen write data, as AXI4 allows, no longer hangs the block. Frame 3 of `test=write_stall` uses such a slave and fails on the earlier gather head at 2 and at 4 (no burst written after 12,028 cycles) and passes on this one (run record R23).
* The clock tree repair stage moves a register off its leaf only to a leaf under its own clock gate and stops if a move would change the gate; `make clock-move-bad`, in CI, shows the refusal on a gated register of the slice (run record R23).
* Gate-level simulation: sign-off's gatesim check passes all 24 runs on the synthesized and routed top (W7) since the bench's link partners are held in reset while `rst_n` is low, whatever state the simulation starts from.
* The slice at 2 pixels per clock with its pins on both long edges at three tracks or more, passing the sign-off command (SIGNOFF PASS in W5, and again in W7 on the slice rebuilt on this machine), with a routed clock edge repair in its ECO stage (R8); it misses its skew and insertion targets (open below), so it is not signed off.
* The B0 ECO of the slice, passing the sign-off command (SIGNOFF PASS): routed clean in five rounds, 1,066 cells added, 384 resized, none moved (V2); its frozen clock tree misses the same two targets, so it is not signed off.
* The top's IR drop: cause at the slices' supply nodes found and fixed in the grid (I1); sign-off's ir check passes on R23 (W7), and on R19 the top's own drop was 0.79% VDD and 1.496% VSS against its 1.5%.
* Equivalence and the RTL check of the routed top: sign-off's equiv and rtl checks pass on R23 (W7), and the project's own proof (`make equiv-rast_top`) gives EQUIVALENT on the routed top of R23.
* The top's storage behind clock gates: synthesis turns its load enables into gates of at most 16 registers, the flow shares each enable's registers out among its gates by place and balances the gated registers on taps of their own (R22, R23).
* One-cycle core resets while records stream to every slice (`test=reset_sweep`), below the interface note's two-cycle minimum, with the bench's fabric and shader models releasing their reset through two flip-flops as the interface note requires of a partner.
* Catching runs for the front end's busy offset in slice 3, the scoreboard's pending bit at position 0x8D, the slices' reset stretch copy, early depth's forwarded old depth in slice 7 and the gather head's address credit, each shown by applying the mutant by hand (verification note). The quick sign-off (lock, design, bench, mutants, coverage) passes at both levels on the current bench.
* The functional mode's exception for the scan ports and the slices' scan pins (setup timed in the shift mode alone), which the equivalence proof with `scan_en` at 0 stands for.
* Scan chains through the slices first and the top's flops last; a buffer beside every top port.
* Scan shift, four-state, flat timing, layout, floorplan, IR split, track budget and flow slack checks, each with its bad case. The layout check and the flat timing judge insertion delay and skew with the 5% derates, skew with the common path's pessimism removed, and the hold buffer share strictly under 7%; the flow slack check in CI reads each level's FF report as well as its SS report, and the B0 figures judge the B0 layout's FF report.
* Equivalence of the slice's routed netlist, with its scan chains, to the RTL (W5, W7 and `make equiv-rast_slice`).
* Hand-off files of the A0 and B0 slice and of the (unclosed) A0 top, `make handoff-LEVEL`.

Open. The misses of the first three items are listed in `signoff/pending`, one row each with its figure; the last four are not failures of a check, so the list has no row for them:

* The top's route and timing (R23): global route overflows 4.5% of the die, mostly at the spine's west end and in the west channel, where the head's logic stands, and the track budget fails 17 of 34 cuts; setup, hold, slew, clock and router violations of the top follow. The whole sign-off run W7 on R23 gives setup -196.4 ps at SS (the write row contexts through the address skid into the write address port registers), hold -51.2 ps at SS and -67.1 ps at FF (`fab_wready` into the write data port registers, and the slices' writeback outputs into the chain stages), 1,114 pins over the transition limit at SS, 881 LVS shorts and 9 DRC rule classes on the 456 windows that the deck judged, all from the unclosed route. W7 ends in SIGNOFF OPEN: 24 checks pass, among them gatesim (24 of 24 runs), crossings, clocks, equiv, rtl, ir and levels, and every check that fails (routing, drc, lvs, slack, electrical, record) is a miss that the pending list names (run record R23).
* The top's clock: its flip-flops are clocked at 646.3 to 744.2 ps at SS once routed, 781.4 ps with OCV against 650 ps, while the tree stage balanced them to 532 to 551 ps; skew is 175.0 ps with OCV among the top's flip-flops and 221.9 ps across the hierarchy (R23).
* The slice's clock (R8), which keeps the slice and the B0 slice from being signed off: skew 85.5 ps with OCV against 60 ps (58.6 ps nominal), and the latest flip-flop at 278.7 ps with OCV over its 250 ps share; its macro clock lead is 1.4 ps short of the flow's aim.
* The top's own logic is 55,955 cells against the plan's 28,000 (R23).
* The B0 ECO of the top, which waits for a closed A0 top. Hold at FF on the B0 slice is +3.8 ps at sign-off, under the 4 to 6 ps that the top's flat timing may take from it.
* Surviving mutants of sign-off's draws: the bin queue's slot valid (`rast_bin_queue`, survivor 11 of the slice draw) and the record store's issue condition in slice 2 (`rast_record_store`, survivor 98 of the top's control draw), each in a draw whose score passes the bar (quick sign-off in the clean-clone CI run at `aeb2d72`); the verification note gives the argument that each is equivalent under the slice's port rules.

## Hand-off

`make handoff` writes each level and stepping into `BUILD/handoff/rast_slice`, `rast_slice-b0`, `rast_top` and `rast_top-b0`, and fails on any file that is missing or empty.
Each folder holds the GDS, the LEF abstract, Liberty views at SS, TT and FF, the final netlist with and without physical-only cells, SPEF for each corner and SDC for the `func` and `shift` modes.
`make handoff-rast_slice` and `make handoff-rast_slice-b0` pass on the R8 slice and the V2 B0 slice, and `make handoff-rast_top` passes on the unclosed R23 top (12 of 12 files); the top's B0 folder needs a B0 top, which has not been built.
`doc/integration.rst` gives what chip integration needs from them.

## Tools and commands

The project needs the installed `signoff` command, which is its sign-off. A level counts as signed off only when one whole run of it gives SIGNOFF PASS and the project's own checks (layout, floorplan, scan shift, four-state, flat timing, IR split, track budget) pass as well.
Synthesis, place and route, simulation and equivalence run through the make variables of `tools/tools.mk`; `tools/README.rst` names the tools, their versions and which step each runs.
The flow's scripts use OpenROAD's commands and variables.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutant and coverage checks at both levels beside the flow; synthesis and the flow at full size through detailed routing at both levels (the top's route with four passes, since it does not close); slack checks of each level's SS and FF reports, layout, scan shift, four-state, equivalence, early sign-off, floorplan and track budget checks, and the bad cases of the slack, layout, clock repair, B0 figures and hand-off checks. Clean-clone runs of `.ci/run` with an empty HOME at `aeb2d72` and at `de42037` each passed 33 of 33 steps in 20 to 21 minutes on this machine, and their top came out bit-identical to R23 (same final DEF); the top's synthesis and flow wait for the slice's views, so the two levels' flows cannot overlap |
| `make bench` | every testbench run in Verilator, the top bench's and the slice bench's, at `PIXELS_PER_CLOCK` 2 and again at 4; `make bench-rast_slice` runs the slice bench alone |
| `make signoff` | both levels built to GDS, the whole sign-off of the slice and then of the top, the B0 ECO and sign-off of both levels, the project's own checks (layout, floorplan, scan shift, four-state, flat timing, IR split, track budget) and the hand-off files |
| `make flat-timing` | the routed top with all eight routed slices, at SS and FF in both modes |
| `make eco-b0-rast_slice`, `make eco-b0-rast_top` | the B0 ECO on each level's routed A0 database |
| `make handoff`, `make handoff-rast_slice` | the hand-off files of every level and stepping, or of one, each checked for presence |
| `make model` | the Murphi models (outside CI) |

Folders: `rtl/` design, `tb/` testbench and macro models, `model/` reference model, `tests/cases/` generated cases and bad inputs of the checks, `constraints/` SDC by level, mode and stepping, `flow/` layout scripts, `eco/` the B0 ECO, `scripts/` own checks, `signoff/` sign-off configurations and the pending list, `doc/` documents, `runs/` run records, `murphi/` models.
