# Jalandhar-RAST

Jalandhar-RAST is the tile rasterizer and color/depth tile buffer of a GPU.
It fetches binned, set-up triangles over a 256-bit AXI4 read port, renders each 32x32 tile in one of eight identical slices (edge evaluation, early depth, shading over valid/ready links to the shader clusters, RGBA8 blend) and writes finished tiles back over a 512-bit AXI4 write port.
A register ring at 200 MHz configures it.
The target is ASAP7 at 1.41 GHz (709 ps), built as a hardened slice (`rast_slice`, ten SRAM macros) placed eight times in the top (`rast_top`, 80 SRAMs in all).

<img src="runs/R1_rast_slice_routed.png" alt="Routed slice, run R1" width="300">

**The design is not signed off.**
The slice is routed with setup and hold met; the top is placed and misses setup by 206 ps; no whole sign-off run has passed at either level, and the B0 ECO has not started.

## Targets and results

Figures are from commit 853734f (the last clean-clone CI run) and the runs named in brackets; their records, with layout pictures, are in `runs/`.

| target | limit | rast_slice | rast_top |
|---|---|---|---|
| setup at SS, 5% OCV | 709 ps, 20 ps uncertainty | +30.8 ps routed, +33.8 ps at sign-off (R2) | -205.9 ps placed, ideal clocks (P4) |
| hold at SS and FF | 5 ps uncertainty | +4.1 ps at sign-off, FF (R2) | not routed |
| max transition | 120 ps data, 60 ps clock | sign-off electrical check passes (R1) | not routed |
| insertion delay | 650 ps in all | 257.8 ps, 270.7 ps with OCV, against the slice's 250 ps share (R2) | no clock tree yet |
| skew | 60 ps in a slice, 120 ps in all | 61.9 ps with OCV (R2) | no clock tree yet |
| hold buffers | under 7% of cell area | 3.53% (R2) | not routed |
| SLVT cells | at most 25% | 5.4% (R1) | 3.0% at synthesis (S1) |
| slice utilization | 62% at start | 61.7% start, 68.7% final (R2) | |
| channels | at most 12 um | | 7.8 to 11.9 um (P4) |
| static IR drop | 2.5% (slice 1.0%, top 1.5%) | 0.58% VDD, 0.57% VSS (R2) | not run |
| DRC and LVS | clean | pass at sign-off (R2) | not run |
| router violations | 0 | 0 (R2) | not routed |
| throughput | 32 pixels per clock | 32.0 (`test=workload`) | 32.0 |
| cells | 37,000 slice, 28,000 top own (plan) | 53,255 synthesized, 72,464 routed (R2) | 77,225 synthesized with 8 slice boxes |

## What is closed and what is open

Closed:

* Specification, interface note, floorplan and clocking note, integration notes, verification note and design review table in `doc/`.
* Python reference model and case generator (`model/`); Murphi models of the scoreboard and the early-depth pipeline, with broken variants (`make model`).
* RTL of both levels (`rtl/`) and the self-checking top-level testbench (`tb/`): all eleven runs pass, 32.0 pixels per clock, and the mutant check passes at both levels.
* Slice flow from synthesis to routed GDS, with setup, hold, IR drop, DRC, LVS, routing and grid passing their sign-off checks (R2).
* Scan shift simulation through every chain of the routed slice, the four-state reset check, the floorplan and scan target check, the flow slack check, and equivalence of the slice's routed netlist to its RTL.

Open, each listed in `signoff/pending` with its figure where a check runs:

* The top's placed timing (P4): the head logic fills the channels around column 0, and the reset synchronizer, the head's row select and the chain stage landing each need a register stage in the RTL.
* The slice's clock tree after the grid change (R2): skew 61.9 ps and insertion 270.7 ps with OCV, over the slice's targets.
* Equivalence of the top's synthesized netlist to its RTL ends undecided since the writeback chain rework; it was proved before.
* Clock tree, routing and GDS of the top; flat timing across the hierarchy; a whole sign-off run at each level.
  The last whole slice run, on R1, failed on IR drop and DRC (fixed in R2), on gate simulation (fixed in the RTL and the bench, not yet rerun there), on the bench and coverage of a top RTL caught in mid-edit, and on the record of figures.
* The B0 ECO.

## Tools and commands

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS counts as signed off.
Synthesis, place and route, simulation and equivalence run through the make variables of `tools/tools.mk`; `tools/README.rst` names the tools, their versions and which step each runs.
The flow's scripts use OpenROAD's commands and variables.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutant checks at both levels, synthesis and the flow at full size, slack, scan shift, four-state, equivalence, early sign-off and floorplan checks |
| `make bench` | every testbench run in Verilator |
| `make signoff` | the whole sign-off of the slice, then of the top |
| `make model` | the Murphi models (outside CI) |

Folders: `rtl/` design, `tb/` testbench and macro models, `model/` reference model, `tests/cases/` generated cases, `constraints/` SDC by level and mode, `flow/` layout scripts, `scripts/` own checks, `signoff/` sign-off configurations and the pending list, `doc/` documents, `runs/` run records, `murphi/` models.
