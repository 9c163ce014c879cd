# Jalandhar-RAST

Jalandhar-RAST is the tile rasterizer and color/depth tile buffer of a GPU.
It fetches binned, set-up triangles over a 256-bit AXI4 read port, renders each 32x32 tile in one of eight identical slices (edge evaluation, early depth, shading over valid/ready links to the shader clusters, RGBA8 blend) and writes finished tiles back over a 512-bit AXI4 write port.
A register ring at 200 MHz configures it.
The target is ASAP7 at 1.41 GHz (709 ps), built as a hardened slice (`rast_slice`, ten SRAM macros) placed eight times in the top (`rast_top`, 80 SRAMs in all).
The sizing parameter `PIXELS_PER_CLOCK` is 2, so the block retires 16 pixels per clock outside tile writeback.

<img src="runs/R22_rast_top_routed.png" alt="Routed top with its eight slices, run R22" width="480">

The picture is the routed top of run R22, whose route does not close.
Slice figures come from commit `5518e31` (layout R8) and its whole sign-off W5 at `c1f8002`; the B0 slice's from the ECO of commit `8c0c839` (run V2) and its whole sign-off with `--record` on the design of `02e5134` (the commits before that run added run records only); the top's from the flow of commit `c787ea0` (layout R22, built again from an empty build folder by `make ci`, with the same router markers and timing) and sign-off's checks on R22, R19 and R18; the table names the run of each figure.

**The design is not signed off.**
The slice is signed off: the whole sign-off run W5 gives SIGNOFF PASS (28 checks) on the slice at 2 pixels per clock with its revised pin walls, and its figures are recorded in `runs/signoff.csv`; its RTL is unchanged since, and the bench's later runs pass on it.
The B0 slice is signed off too: its ECO routes clean in five rounds with no cell moved (V2), and its whole sign-off run gives SIGNOFF PASS with its figures recorded.
The top does not close: with its storage behind clock gates its own logic is 55,899 cells (75,539 before), but the head's logic still crowds the crossing of column 0's column channel with the spine, global route overflows 4.8% of the die, and the router leaves 7,164 markers, about 5,200 of them there (run R22).
Setup misses by 226.1 ps at SS at sign-off, on the fabric ready inputs into the write address and data port registers; hold is met at SS and misses by 47.7 ps at FF, on the slices' writeback outputs into the chain stages (run R22).
At the fabric ports no delay meets both setup and hold: a port register's early and late clock arrivals lie 124 ps apart at SS, and the budgets count from another register with no common path credited (run record R20 to R22).
The top's B0 has not been built, since its A0 layout does not close.

**RTL.** The RTL froze at commit `63097c5` and was opened again for the plan's revision after the first full pass: the sizing parameter, the return queue of the shader link, the writeback chains in the outer channels with their storage and credits, load enables in place of per-entry clock gates on the top's storage, the chain storage moved out of the head, one-hot selects of the writeback buffers, the slices' scan chains joined in the RTL, and a register stage between each beat buffer and the write port with the write skid on an enable.
It is not frozen again.

## Targets and results

Slice figures are from the layout R8 and the whole sign-off W5, the B0 slice's from V2 and its sign-off; top figures from the layout R22 and sign-off's slack and electrical checks on it, and, where the table says so, from sign-off's ir check on R19 and its clocks, equiv and rtl checks on R18.
Run records, with layout pictures and report excerpts, are in `runs/`.

| target | limit | rast_slice A0 | rast_slice B0 | rast_top A0 |
|---|---|---|---|---|
| setup at SS, 5% OCV | 709 ps, 20 ps uncertainty | +30.3 ps in func at sign-off (W5); +17.5 ps on the flow's extraction (R8) | +20.0 ps at sign-off; +6.3 ps on the flow's extraction (V2) | -226.1 ps at sign-off's slack check, -93.1 ps at TT, -21.6 ps at FF; -229.7 ps on the flow's extraction; -195.8 ps flat with the slices (R22) |
| hold at SS and FF | 5 ps uncertainty (B0 10 ps) | +12.4 ps SS, +2.0 ps FF at sign-off (W5) | +15.0 ps SS, +3.8 ps FF at sign-off (V2) | met at SS, -21.1 ps TT, -47.7 ps FF at sign-off's slack check; -47.1 ps SS, -94.3 ps FF flat (R22) |
| max transition | 120 ps data (B0 90 ps), 60 ps clock | no data pin over at sign-off, worst 114.3 ps (W5); clock pins 55.5 ps at SS (R8), 32.5 ps at TT (W5) | worst data 81.9 ps at SS; clock pins 32.5 ps at TT (V2) | 1,467 data pins over at SS, 44 at FF, worst 242.6 ps, at sign-off; clock edges up to 155.0 ps, clock gate outputs up to 75.6 ps (R22) |
| insertion delay | 650 ps at SS | 206.8 to 265.5 ps, 278.7 ps with OCV, over the slice's 250 ps share (R8) | clock tree frozen | 618.8 to 698.1 ps, 733.0 ps with OCV (R22) |
| skew | 60 ps in a slice, 120 ps in all | 58.6 ps, 93.9 ps with OCV (R8) | clock tree frozen | 79.3 ps at the top's flip-flops (R22); 144.5 ps flat across 146,989 flip-flops (R22) |
| hold buffers | under 7% of cell area | 3.39% (R8) | 3.94% (V2) | 2.52% (R22) |
| SLVT cells | at most 25% | 6.1% (R8) | 6.7% (V2) | 8.4% (R22) |
| instances moved by the ECO | at most 3% | | 0 of 66,225 (V2) | |
| slice utilization | 62% at start | 61.7% start, 69.0% final (R8) | | |
| channels | at most 12 um | | | 11.664 to 11.88 um (R22) |
| static IR drop | 2.5% (slice 1.0%, top 1.5%) | 0.68% VDD, 0.51% VSS at sign-off (W5) | passes at sign-off (V2) | 0.79% VDD, 1.496% VSS at sign-off's IR check alone on R19, within the top's 1.5% share; sign-off's ir check passes on R22 (W6) |
| DRC and LVS | clean | pass at sign-off (W5) | pass at sign-off (V2) | 8 DRC rule classes on 456 windows, 787 LVS shorts (W6 on R22) |
| router violations | 0 | 0 (R8) | 0 (V2) | 7,164 markers (R22) |
| global route overflow | none | no edge short of tracks (R8) | | 4.8% of the die over capacity, up to 145% (R22) |
| track budget | 60% at every cut | | | 18 of 34 cuts over, worst 97.3% (R22) |
| throughput | 16 pixels per clock | 16.0 (`test=workload`, W5) | same logic | 16.0 |
| coverage | 90% of lines and branches | 100% and 100% (W5) | | 100% lines, 807 of 809 branches |
| cells | 45,338 slice (measured at 2), 28,000 top own (plan) | 45,338 synthesized (S2), 63,267 routed (R8) | 1,066 added, 384 resized (V2) | 55,899 synthesized, 96,151 routed (R22) |
| outline | die area 24,800 um2 slice, 241,300 um2 top | 150.768 x 151.2 um, 22,796 um2 | same | 661.392 x 338.04 um, 223,577 um2 |

## What is closed and what is open

Closed:

* Specification, interface note, floorplan and clocking note, integration notes, verification note and design review table (R1 to R24) in `doc/`.
* Python reference model and case generator (`model/`); Murphi models of the scoreboard and the early-depth pipeline, with broken variants (`make model`).
* RTL of both levels (`rtl/`) with `PIXELS_PER_CLOCK` at 2, also built and run at 4, and the self-checking top-level testbench (`tb/`): all twelve runs pass at both values, 16.0 pixels per clock at 2 and 32.0 at 4; the R20 run (returns held and sent back in bursts in reverse order) and the R24 run (`fab_wready` low in bursts while all slices write back) among them. A slice testbench drives one slice at its own ports with writeback credit gaps that the top never gives, and passes at both values.
* The slice at 2 pixels per clock with its pins on both long edges at three tracks or more, signed off (W5), with a routed clock edge repair in its ECO stage (R8).
* The B0 ECO of the slice, signed off: routed clean in five rounds, 1,066 cells added, 384 resized, none moved (V2).
* The top's IR drop: cause at the slices' supply nodes found and fixed in the grid (I1); sign-off's IR check alone passes on R18 and R19 (0.79% VDD, 1.496% VSS on R19 against the top's 1.5%), and the slice's 0.681% with it gives 2.177% together against 2.5%.
* Equivalence and the RTL check of the routed top: sign-off's equiv and rtl checks pass on R11, R14 and R18, and the project's own proof (`make equiv-rast_top`) gives EQUIVALENT on the synthesized netlist with its clock gates and on the routed top of R22 with its gate copies, since the RTL joins the slices' scan chains in the stitched order.
* The top's storage behind clock gates: synthesis turns its load enables into gates of at most 16 registers (1,139 gates, 17,102 registers), the flow shares each enable's registers out among its gates by place and balances the gated registers on taps of their own (R22).
* Track budget check of the placed top, in CI, with its bad case.
* One-cycle core resets while records stream to every slice (`test=reset_sweep`): the bench's fabric and shader models had left such a reset a cycle before the core entered it and took a quad that the slice then forgot; as link partners they now release their reset through two flip-flops, as the interface note and the integration notes require of a partner.
* Catching runs for the front end's busy offset in slice 3, the scoreboard's pending bit at position 0x8D, the slices' reset stretch copy, early depth's forwarded old depth in slice 7 (`test=directed`, frame 9, where all eight slices meet quads one cycle apart at early depth) and the gather head's address credit (`test=write_stall`, frame 2, with the fabric ready for write data ahead of the address), each shown by applying the mutant by hand (verification note). The quick sign-off (lock, design, bench, mutants, coverage) passes at both levels on the current bench.
* The functional mode's exception for the scan ports and the slices' scan pins (setup timed in the shift mode alone), which the equivalence proof with `scan_en` at 0 stands for; the shift mode's setup passes flat (R18; +54.9 ps at SS on R19).
* Scan chains through the slices first and the top's flops last; a buffer beside every top port.
* Scan shift, four-state, flat timing, layout, floorplan, IR split, track budget and flow slack checks, each with its bad case.
* Equivalence of the slice's routed netlist, with its scan chains, to the RTL (W5 and `make equiv-rast_slice`).
* Hand-off files of the A0 and B0 slice and of the (unclosed) A0 top, `make handoff-LEVEL`.

Open, each listed in `signoff/pending` with its figure:

* The top's route and timing (R22): global route overflows 4.8% of the die, mostly where column 0's column channel meets the spine, and the track budget fails 18 of 34 cuts; setup, hold, slew, clock and router violations of the top follow. Sign-off's slack and electrical checks on R22 give setup -226.1 ps at SS (the fabric ready inputs into the write address and data port registers), hold met at SS and -47.7 ps at FF (the slices' writeback outputs into the chain stages), and 1,467 pins over the transition limit at SS. At the fabric ports the clocks alone take 127 ps of setup at SS and 99 ps of hold at FF, so no delay meets both (run record R20 to R22). The whole sign-off run W6 on R22 (run record R20 to R22) gives: ir, clocks, equiv, rtl, power, mutants, coverage and bench pass; lvs 787 shorts and drc 8 rule classes on 456 windows, from the unclosed route; gatesim fails all 24 runs on the synthesized netlist with its clock gates at cycle 0 (cause not found; the netlists are proved equivalent); crossings failed on the core scan inputs into the slices' scan inputs in the functional mode, which the top's configuration now lists as scheme `other` with its reason. W6 ended in SIGNOFF FAIL (20 checks pass, 73 minutes): besides gatesim and crossings, parasitics failed only on its stale pending row, which is removed, and levels because the slice's own whole run had not judged the slice GDS rebuilt on this machine (`make signoff` runs the slice first); routing passes 4 of 44 items.
* The top's clock: its registers are clocked 618.8 to 698.1 ps at SS once routed (733.0 ps with OCV, R22), while the tree stage balanced them to 532 to 561 ps; 1,493 clock gate outputs reach up to 75.6 ps of transition against 60 ps.Sign-off's clocks check passes all 16 items on R22 (its whole run on R22), as do its sdc, constrained and exceptions checks.
* The top's own logic is 55,899 cells against the plan's 28,000 (R22), 75,539 without clock gates (R19).
* The slice's insertion delay is over its own 250 ps share of the 650 ps budget (278.7 ps with OCV) and its macro clock lead 1.4 ps short of the flow's aim (R8).
* The B0 ECO of the top, which waits for a closed A0 top. Hold at FF on the B0 slice is +3.8 ps at sign-off, under the 4 to 6 ps that the top's flat timing may take from it.
* Surviving mutants of sign-off's draws: the bin queue's slot valid (`rast_bin_queue`, survivor 11 of the slice draw) and the record store's issue condition in slice 2 (`rast_record_store`, survivor 98 of the top draw), each at a 93.3% or better score that passes the bar (quick sign-off in `make ci` at `c787ea0`). The row buffer slot 2 mutant is caught by the slice testbench, which the slice's sign-off now runs beside the top bench.

## Hand-off

`make handoff` writes each level and stepping into `BUILD/handoff/rast_slice`, `rast_slice-b0`, `rast_top` and `rast_top-b0`, and fails on any file that is missing or empty.
Each folder holds the GDS, the LEF abstract, Liberty views at SS, TT and FF, the final netlist with and without physical-only cells, SPEF for each corner and SDC for the `func` and `shift` modes.
`make handoff-rast_slice` and `make handoff-rast_slice-b0` pass on the R8 slice and the V2 B0 slice, and `make handoff-rast_top` passes on the unclosed R19 top (12 of 12 files); the top's B0 folder needs a B0 top, which has not been built.
`doc/integration.rst` gives what chip integration needs from them.

## Tools and commands

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS counts as signed off.
Synthesis, place and route, simulation and equivalence run through the make variables of `tools/tools.mk`; `tools/README.rst` names the tools, their versions and which step each runs.
The flow's scripts use OpenROAD's commands and variables.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutant and coverage checks at both levels beside the flow; synthesis and the flow at full size through detailed routing at both levels (the top's route with four passes, since it does not close); slack, layout, scan shift, four-state, equivalence, early sign-off, floorplan and track budget checks, and the bad cases of the B0 figures and the hand-off check. `make ci` from an empty build folder at `c787ea0` (documents and the top's crossing list changed since) passed 31 of 31 steps in 20 minutes on this machine and rebuilt R22 with the same router markers and timing; a clean-clone run of `.ci/run` with an empty HOME at `e02957b` passed 31 of 31 steps in 68 minutes, and one at `5f99404` in 61 minutes while other runs shared the machine (25 minutes at `e420726` on a quiet machine); the top's layout in both came out bit-identical to R19; the top's synthesis and flow wait for the slice's views, so the two levels' flows cannot overlap |
| `make bench` | every testbench run in Verilator, the top bench's and the slice bench's, at `PIXELS_PER_CLOCK` 2 and again at 4; `make bench-rast_slice` runs the slice bench alone |
| `make signoff` | both levels built to GDS, the whole sign-off of the slice and then of the top, the B0 ECO and sign-off of both levels, the project's own checks (layout, floorplan, scan shift, four-state, flat timing, IR split, track budget) and the hand-off files |
| `make flat-timing` | the routed top with all eight routed slices, at SS and FF in both modes |
| `make eco-b0-rast_slice`, `make eco-b0-rast_top` | the B0 ECO on each level's routed A0 database |
| `make handoff`, `make handoff-rast_slice` | the hand-off files of every level and stepping, or of one, each checked for presence |
| `make model` | the Murphi models (outside CI) |

Folders: `rtl/` design, `tb/` testbench and macro models, `model/` reference model, `tests/cases/` generated cases and bad inputs of the checks, `constraints/` SDC by level, mode and stepping, `flow/` layout scripts, `eco/` the B0 ECO, `scripts/` own checks, `signoff/` sign-off configurations and the pending list, `doc/` documents, `runs/` run records, `murphi/` models.
