# Jalandhar-RAST

Jalandhar-RAST is the tile rasterizer and color/depth tile buffer of a GPU.
It fetches binned, set-up triangles over a 256-bit AXI4 read port, renders each 32x32 tile in one of eight identical slices (edge evaluation, early depth, shading over valid/ready links to the shader clusters, RGBA8 blend) and writes finished tiles back over a 512-bit AXI4 write port.
A register ring at 200 MHz configures it.
The target is ASAP7 at 1.41 GHz (709 ps), built as a hardened slice (`rast_slice`, ten SRAM macros) placed eight times in the top (`rast_top`, 80 SRAMs in all).

<img src="runs/R4_rast_top_routed.png" alt="Routed top with its eight slices, run R4" width="480">

Figures come from commit `efa6efe` (layouts) and the sign-off runs at `b494407` and `f8fc478`, as the table says.

**The design is not signed off.**
The slice is signed off: its whole sign-off run gives SIGNOFF PASS (29 checks passed, run W1 at commit `f8fc478`).
The top is routed to GDS, but its route does not close: its own logic fills the channels around column 0 and the spine west of the middle, and global route overflows there (design review R19, open).
The B0 ECO has not started.

**RTL freeze.** The RTL is frozen at commit `63097c5`.
A later RTL change needs a reason from a report, a review finding or a failing test, named in its commit; R19 is such a reason.

## Targets and results

Layout figures are from commit `efa6efe` (runs R4 and R5), flat timing from F1, and sign-off figures from the whole runs of W1 (the top at `b494407`, the slice at `f8fc478`); their records, with layout pictures and report excerpts, are in `runs/`. `runs/signoff.csv` holds the slice's recorded sign-off figures, written by the sign-off command's `--record`.

| target | limit | rast_slice | rast_top |
|---|---|---|---|
| setup at SS, 5% OCV | 709 ps, 20 ps uncertainty | +19.7 ps in func at sign-off (W1) | -171.0 ps routed, TNS -131.2 ns (R4); flat -171.0 ps (F1) |
| hold at SS and FF | 5 ps uncertainty | +21.9 ps SS, +6.7 ps FF at sign-off (W1) | -4.1 ps SS, -15.7 ps FF routed (R4); flat -7.8 and -17.4 ps (F1) |
| max transition | 120 ps data, 60 ps clock | passes at sign-off (W1) | 4,461 pins over at SS, worst 299.7 ps (W1); 83.8 ps on clock nets (R4) |
| insertion delay | 650 ps at SS | 188 to 211 ps, 221 ps with OCV (R5) | 629 to 676 ps at the top's flip-flops, 616 to 654 ps at the slices' (R4, F1) |
| skew | 60 ps in a slice, 120 ps in all | 22.5 ps, 55.0 ps with OCV (R5) | 60.2 ps across the hierarchy, 148 ps with OCV (F1) |
| hold buffers | under 7% of cell area | 3.35% (R5) | 1.12% (R4) |
| SLVT cells | at most 25% | 5.8% (R5) | 9.2% (R4) |
| slice utilization | 62% at start | 61.7% start, 68.6% final (R5) | |
| channels | at most 12 um | | 7.8 to 11.9 um (P5) |
| static IR drop | 2.5% (slice 1.0%, top 1.5%) | 0.71% VDD, 0.52% VSS at sign-off (W1) | 3.12% VDD, 2.95% VSS at sign-off (W1) |
| DRC and LVS | clean | pass at sign-off (W1) | LVS: 1,288 shorts and 1 open; DRC stopped after 43 of 483 windows (W1) |
| router violations | 0 | 0 (R5) | 130,536, 50,167 of them shorts (R4) |
| global route overflow | none | no edge short of tracks (R5) | 9.3% of the die over capacity, up to 262% (R4) |
| throughput | 32 pixels per clock | 32.0 (`test=workload`) | 32.0 |
| coverage | 90% of lines and branches | 100% and 100% | 100% and 99.75% |
| cells | 37,000 slice, 28,000 top own (plan) | 53,245 synthesized, 72,673 routed (R5) | 116,654 placed (P5), 121,029 routed (R4) |
| outline | | 157.248 x 157.68 um | 683.424 x 342.9 um |

## What is closed and what is open

Closed:

* Specification, interface note, floorplan and clocking note, integration notes, verification note and design review table in `doc/`.
* Python reference model and case generator (`model/`); Murphi models of the scoreboard and the early-depth pipeline, with broken variants (`make model`).
* RTL of both levels (`rtl/`) and the self-checking top-level testbench (`tb/`): all eleven runs pass, 32.0 pixels per clock; mutants and coverage pass at both levels.
* The slice, signed off (W1): flow from synthesis to GDS and views, with an ECO stage on the routed database; its clock tree meets its targets (R3, R5).
* Top flow from synthesis to GDS, and placed top timing met (+1.3 ps, P5).
* Scan shift through every chain of the routed slice and of the routed top with all eight routed slices, the four-state reset check, flat timing across the hierarchy, the layout, floorplan, IR split and flow slack checks, each with its bad case.
* Equivalence of both levels' routed netlists, with their scan chains, to the RTL.

Open, each listed in `signoff/pending` with its figure:

* The top's route (design review R19): the writeback chain stages and the gather head's buffers, with their repair buffers, fill the channels around column 0 and the spine; setup, hold, router violations, DRC and LVS of the top follow from it.
* The top's clock tree: 676 ps of insertion against 650 ps, and 83.8 ps clock edges on detoured clock nets; the dedicated trunk of the plan is not built.
* Sign-off's equivalence check cannot take the slices' scan inputs as rewired by the chains (a `tool:` row); the project's own proof of the routed top stands in.
* The top's static IR drop (3.12% against its 1.5% share): its grid is still the slice's first pattern, which the slice left in run R2.
* The top's DRC was stopped after 43 of its 483 windows, which would take about eight hours on the unclosed route; the router's own check stands for it.
* The B0 ECO.

## Tools and commands

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS counts as signed off.
Synthesis, place and route, simulation and equivalence run through the make variables of `tools/tools.mk`; `tools/README.rst` names the tools, their versions and which step each runs.
The flow's scripts use OpenROAD's commands and variables.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutant and coverage checks at both levels, synthesis and the flow at full size through detailed routing at both levels, slack, layout, scan shift, four-state, equivalence, early sign-off and floorplan checks |
| `make bench` | every testbench run in Verilator |
| `make signoff` | both levels built to GDS, the whole sign-off of the slice and then of the top, and the project's own checks (layout, floorplan, scan shift, four-state, flat timing, IR split) |
| `make flat-timing` | the routed top with all eight routed slices, at SS and FF in both modes |
| `make model` | the Murphi models (outside CI) |

Folders: `rtl/` design, `tb/` testbench and macro models, `model/` reference model, `tests/cases/` generated cases and bad inputs of the checks, `constraints/` SDC by level and mode, `flow/` layout scripts, `scripts/` own checks, `signoff/` sign-off configurations and the pending list, `doc/` documents, `runs/` run records, `murphi/` models.
