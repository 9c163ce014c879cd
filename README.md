# Jalandhar-RAST

Jalandhar-RAST is the tile rasterizer and color/depth tile buffer of a GPU.
It fetches binned, set-up triangles over a 256-bit AXI4 read port, renders each 32x32 tile in one of eight identical slices (edge evaluation, early depth, shading over valid/ready links to the shader clusters, RGBA8 blend) and writes finished tiles back over a 512-bit AXI4 write port.
A register ring at 200 MHz configures it.
The target is ASAP7 at 1.41 GHz (709 ps), built as a hardened slice (`rast_slice`, ten SRAM macros) placed eight times in the top (`rast_top`, 80 SRAMs in all).

<img src="runs/R7_rast_top_routed.png" alt="Routed top with its eight slices, run R7" width="480">

Figures come from commit `263817d` for the top (layout R7, flat timing F2, whole sign-off W2) and from commit `efa6efe` for the slice's layout (R5), whose whole sign-off W1 ran at `f8fc478`; the table names the run of each figure.

**The design is not signed off.**
The slice is signed off: its whole sign-off run gives SIGNOFF PASS (29 checks passed), first in run W1 at commit `f8fc478` and again in W3 at `19bf699`, after the top's RTL change, since the slice's bench runs the whole design.
The top is routed to GDS with the plan's clock trunk, but its route does not close: about 1,100 top nets run along the 12 um spine, which holds about 430 horizontal tracks, and global route overflows there and over the slice edges beside it (design review R19, open).
The B0 ECO has not started.

**RTL freeze.** The RTL is frozen at commit `63097c5`.
A later RTL change needs a reason from a report, a review finding or a failing test, named in its commit.
Since the freeze, R19 has led to clock gates on the writeback chain entries and the write-data skid in the top (`0c488a5`, `784eb6f`); the slice's RTL is unchanged.

## Targets and results

Layout figures are from runs R5 (slice) and R7 (top), flat timing from F2, and sign-off figures from the whole runs W1 and W3 (slice, `f8fc478` and `19bf699`) and W2 (top, `263817d`); their records, with layout pictures and report excerpts, are in `runs/`. `runs/signoff.csv` holds the slice's recorded sign-off figures, written by the sign-off command's `--record`.

| target | limit | rast_slice | rast_top |
|---|---|---|---|
| setup at SS, 5% OCV | 709 ps, 20 ps uncertainty | +19.7 ps in func at sign-off (W1) | -334.7 ps in func, -199.2 ps in shift at sign-off (W2); -337.6 ps, TNS -208.3 ns routed (R7); flat -337.6 ps (F2) |
| hold at SS and FF | 5 ps uncertainty | +21.9 ps SS, +6.7 ps FF at sign-off (W1) | -105.0 ps SS, -96.1 ps FF at sign-off (W2); flat -156.6 ps SS, -135.8 ps FF (F2) |
| max transition | 120 ps data, 60 ps clock | passes at sign-off (W1) | 5,471 pins over at SS, worst 364.3 ps (W2); 125.6 ps on clock nets (R7) |
| insertion delay | 650 ps at SS | 188 to 211 ps, 221 ps with OCV (R5) | 593.7 to 720.7 ps at the top's flip-flops (R7), 558.5 to 720.7 ps over all flip-flops (F2) |
| skew | 60 ps in a slice, 120 ps in all | 22.5 ps, 55.0 ps with OCV (R5) | 162.2 ps across the hierarchy at SS, 136.3 ps at FF (F2) |
| hold buffers | under 7% of cell area | 3.35% (R5) | 0.43% (R7) |
| SLVT cells | at most 25% | 5.8% (R5) | 15.7% (R7) |
| slice utilization | 62% at start | 61.7% start, 68.6% final (R5) | |
| channels | at most 12 um | | 11.664 to 11.88 um (R7) |
| static IR drop | 2.5% (slice 1.0%, top 1.5%) | 0.71% VDD, 0.52% VSS at sign-off (W1) | 6.04% VDD, 4.37% VSS at sign-off, at the slices' supply nodes; the top's own cells 1.53% and 1.12% (W2) |
| DRC and LVS | clean | pass at sign-off (W1) | LVS: 1,491 shorts and 1 open; DRC run to its end on 497 windows, 9 rule classes fail (W2) |
| router violations | 0 | 0 (R5) | 130,524 (R7) |
| global route overflow | none | no edge short of tracks (R5) | 11% of the die over capacity, up to 233% (R7) |
| throughput | 32 pixels per clock | 32.0 (`test=workload`) | 32.0 |
| coverage | 90% of lines and branches | 100% and 100% | 100% and 99.75% (803 of 805 branches) |
| cells | 37,000 slice, 28,000 top own (plan) | 53,245 synthesized, 72,673 routed (R5) | 65,469 synthesized, 113,284 routed (R7) |
| outline | | 157.248 x 157.68 um | 687.312 x 351 um (R7) |

## What is closed and what is open

Closed:

* Specification, interface note, floorplan and clocking note, integration notes, verification note and design review table in `doc/`.
* Python reference model and case generator (`model/`); Murphi models of the scoreboard and the early-depth pipeline, with broken variants (`make model`).
* RTL of both levels (`rtl/`) and the self-checking top-level testbench (`tb/`): all eleven runs pass, 32.0 pixels per clock; mutants and coverage pass at both levels.
* The slice, signed off in W1 and again in W3: flow from synthesis to GDS and views, with an ECO stage on the routed database; its clock tree meets its targets (R3, R5).
* Top flow from synthesis to GDS with the plan's clock trunk (R7), 12 um channels and a grid of M1 and M2 followpins (R6).
* Scan shift through every chain of the routed slice and of the routed top with all eight routed slices, the four-state reset check, flat timing across the hierarchy, the layout, floorplan, IR split and flow slack checks, each with its bad case.
* Equivalence of both levels' routed netlists, with their scan chains, to the RTL.
* A whole sign-off run of the top, DRC included (W2); its levels check, which failed there on the slice's stale run, passes on its own after W3.

Open, each listed in `signoff/pending` with its figure:

* The top's route (design review R19): about 1,100 top nets cross the spine at each column boundary; setup, hold, slew, router violations, DRC and LVS of the top follow from it.
* The top's clock tree after routing: the trunk clocks every flip-flop of the block by 567 ps at the clock tree stage, but its routes through the overflowed spine bring insertion to 721 ps and skew across the hierarchy to 162 ps (R7, F2).
* 56 shader output ports are driven by slice pins with no buffer between (W2): the flow buffers the input ports only.
* The top's static IR drop: 6.04% on VDD at the slices' supply nodes (W2), against 0.88% when the same grid was rebuilt on the R4 layout; the cause in the wider R7 floorplan is not yet found. The top's own cells drop 1.53%.
* One write-data port register behind its clock gate is clocked 67 ps off the port registers' mean, against 35.5 ps (W2).
* The top's RTL check does not run: its reader takes the chain stage entries, each written through a clock gate of its own, as a memory with several write clocks.
* Sign-off's equivalence check cannot take the slices' scan inputs as rewired by the chains (a `tool:` row, tried again with sign-off 1.6d); the project's own proof of the routed top stands in.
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
