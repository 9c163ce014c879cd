V2: the B0 ECO on the slice closes
==================================

The B0 ECO (``make eco-b0-rast_slice``) ran again on the routed A0 database of the R8 slice, with the B0 constraints: hold uncertainty 10 ps and data transition 90 ps, clock transition 60 ps as before.
It now routes clean after every round, and the B0 slice passes every check of the whole sign-off run but ``record``, which has no figures for a first B0 run.

Cause
-----

V1 locked every cell and let the repairs buffer what they found.
The resizer does not size a locked cell, so all 2,242 repairs were new buffers, and many of them went into the band just above the four depth banks, where the channels between the banks open into the core.
New wires in that band were routed round by up to 15 times their length (``net30412``: 93.3 um of wire for 6.3 um of half-perimeter), which gave the setup and slew misses after each round and the router markers that no pass cleared.

What the tighter figures break on the A0 layout, read by the ECO on extracted wires with the constraints read after extraction (the classes are those of the failing pin's cell):

==========================  =============================================================================
check                       A0 layout under the B0 constraints
==========================  =============================================================================
setup at SS                 +20.0 ps, no miss
hold at SS                  no miss
hold at FF                  39 endpoints, worst -2.3 ps (all register pins, scan inputs most of them)
slew at SS                  481 pins, worst 117.6 ps (buffer 348, logic 111, register 20, macro 1, hold buffer 1)
slew at FF                  2 pins, worst 91.6 ps (buffer 2)
capacitance                 no miss
==========================  =============================================================================

Most slew misses are at the far end of nets driven by RVT and LVT buffers and inverters, 276 nets in all.

Fix
---

Each round of the ECO now takes the cheapest repair first, and routes and extracts before the next:

* The driver of each net with a slew miss goes to the SLVT cell of the same size. The three flavours share one layout, so no pin or wire moves.
* Setup is repaired by threshold swaps alone (``repair_timing -sequence vt_swap``), before any cell grows, because that pass legalizes overlaps by moving neighbours.
* A larger driver of the same function is taken only where it clears its net and fits the free gap of its row, so that legalization keeps it beside its old place.
* ``repair_design`` buffers the rest, and a net that no repair clears gets a buffer halfway to its far loads.
* Hold is padded to 5 ps at SS and FF, above the 10 ps uncertainty.
* While new cells are placed, a placement blockage keeps them out of a 7.4 um band over the depth banks. It is removed before the layout is checked and saved.
* Every start cell is locked while new cells are legalized, and a round fails if a cell of its start size has moved.
* The nets of new and resized cells lose their wires and are routed again. Where the router leaves markers, the nets on them lose their wires and are routed once more, up to three passes.

The repairs aim at 84 ps of slew and 6 ps of setup.

The ECO ran five rounds in about 8 minutes on 4 threads, most of it in the first round's detailed routing:

=====  ==========  ======  ===========  =====  ======  ===========  ============  =======  ===========  =========
round  slew to     larger  slew         split  hold    setup        nets routed   router   setup after  slew pins
       SLVT        driver  buffers      nets   buffer  Vt swaps     again         passes   (ps)         after
=====  ==========  ======  ===========  =====  ======  ===========  ============  =======  ===========  =========
1      347         2       196          0      784     0            1,917         2        -52.6        29
2      21          0       35           2      31      16           131           1        -29.1        4
3      8           0       3            1      6       7            19            1        -80.0        2
4      0           0       4            1      0       12           7             1        -18.2        0
5      0           0       0            0      3       4            7             1        +6.3         0
=====  ==========  ======  ===========  =====  ======  ===========  ============  =======  ===========  =========

In round 1 the router left 4 markers on 7 nets after its first pass, and the second pass closed the route.
Setup swings between rounds because a few rerouted nets near the banks take long detours; each round's threshold swaps take the miss back, and the last round ends at +6.3 ps.

::

  eco round 1: 347 drivers to SLVT, 2 drivers larger
  [INFO RSZ-0038] Inserted 196 buffers in 186 nets.
  [INFO RSZ-0032] Inserted 784 hold buffers.
  eco round 1: 346 threshold swaps, 982 cells added or sized, 0 long nets split, 1917 nets routed again
  eco route round1 pass 1: 4 markers on 7 nets
  eco route round1 pass 2: 0 markers on 0 nets
  ...
  eco: 1066 cells added, 384 resized, 0 moved

A second run of the ECO from the same A0 database, at the same thread count, wrote the same DEF, and so did the run after the round limit went from five to seven; its GDS differs from the judged one in time stamps only.
The finish stage then filled the die, found 0 router check violations and 0 antenna violations, and extracted without a fault.

Results
-------

=====================================  =================  ==============================
figure                                 A0 (R8, W5)        B0 (V2)
=====================================  =================  ==============================
setup WNS at SS, flow / sign-off       +17.5 / +30.3 ps   +6.3 / +20.0 ps
hold WNS at SS, flow / sign-off        +12.6 / +12.4 ps   +15.0 / +15.0 ps
hold WNS at FF, flow / sign-off        +2.7 / +2.0 ps     +4.8 / +3.8 ps
hold uncertainty                       5 ps               10 ps
worst data transition (sign-off)       114.3 ps at SS     81.9 ps at SS (limit 90 ps)
clock pin transition at TT (sign-off)  32.5 ps            32.5 ps (limit 60 ps)
router markers                         0                  0
cells added / resized / moved          n/a                1,066 / 384 / 0 of 66,225
hold buffers                           3.39 %             3.94 % of cell area (limit under 7 %)
SLVT cells                             6.1 %              6.7 % (4,297 of 64,333)
=====================================  =================  ==============================

The flow's figures come from ``12_final_timing_*.rpt`` and ``make eco-figures-rast_slice``, which passes:

::

  pass  instances moved
        0 of 66225 start instances moved or removed, 0.00 %, limit 3 %; 1066 added, 384 resized, 198911 fill cells
  pass  hold buffers
        408.5 um2 of 10367.8 um2 of cells, 3.94 %, limit under 7 %
  pass  SLVT cells
        4297 of 64333 cells, 6.7 %, limit 25 %
  pass  setup at SS
        worst slack 6.3 ps on extracted parasitics
  pass  frozen exceptions
        signoff/rast_slice-b0.toml lists 0 moved cells; 0 moved cells are missing from it, 0 listed cells did not move

Of the 384 resized cells, 2 grew and 382 changed threshold only (319 RVT and 60 LVT to SLVT, 4 RVT to LVT by the setup pass, 1 grown SLVT cell).
No cell moved, so the ``[frozen]`` except list of ``signoff/rast_slice-b0.toml`` stays empty.
The added cells are 824 hold buffers, 238 repair buffers and 4 halfway buffers.

Sign-off
--------

The whole sign-off run, ``signoff run signoff/rast_slice-b0.toml -j 8 --out build/signoff/rast_slice-b0`` (without ``--record``), took 17.9 minutes and 10 GB:

::

  PASS  frozen       7 of 7 items passed, 176 s
  PASS  electrical   13 of 13 items passed, 190 s
  PASS  slack        36 of 36 items passed, 191 s
  PASS  clocks       10 of 10 items passed, 652 s
  PASS  routing      6 of 6 items passed, 753 s
  PASS  ir           2 of 2 items passed, 872 s
  PASS  drc          3 of 3 items passed, 988 s
  PASS  lvs          7 of 7 items passed, 262 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for rast_slice-b0: run once with --record, and commit it
  SIGNOFF FAIL rast_slice-b0 (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults

Every other check passed, among them equiv, rtl, bench, gatesim, mutants, coverage, placement, macros and power.
Its slack items give setup +20.0 ps at SS (``write_mask[3]`` into depth bank 1's write mask), hold +15.0 ps at SS, +8.2 ps at TT and +3.8 ps at FF (``write_addr[3]`` into a writeback slot's scan input), and every slew under 90 ps (worst 81.9 ps at ``rebuffer6815/A``, SS).
The run was repeated on the layout of the seven-round script (``--out build/signoff/rast_slice-b0-head``, 18.8 minutes) with the same verdict and figures.
The figures become the check's reference once the run is repeated with ``--record``.
The lock check was not applicable in the run's checkout, which has no locked limits beside it.

What is open
------------

* Hold at FF is +3.8 ps at sign-off, about 1 ps under the ECO's own reading. Flat timing across the top may take 4 to 6 ps from hold inside a block, so some scan-input paths of the writeback row buffer may miss in the top's flat timing. Flat timing of the B0 top was not run, and the B0 top was not built.
* A larger hold margin did not close. With 6 ps the first round found 1,128 hold endpoints, and after five rounds setup stood at -40.7 ps, which threshold swaps could not mend (``RSZ-0062``). With 7.5 ps it found 1,829, and three rounds each left 5 to 21 router markers near the corners of depth bank 3, with setup near -85 ps. A third try at 6 ps, with the band 10 um high and 10 um wider on each side, left 22 router markers after the first round's second pass. All three ran from the same A0 database in a scratch folder; the last two were stopped early.
* Setup swings by tens of ps between rounds, because a few rerouted nets near the banks take long detours, and is closed by the later rounds' swaps. The script allows seven rounds; this layout was clean after five. Routing the detoured nets again first (``detailed_route -first_nets``) shortened them but pushed others round, and was not kept.

The picture of the B0 layout is ``V2_rast_slice_b0_routed.png``, from ``make image-routed-rast_slice-b0``.

The whole sign-off was run again from main with ``--record`` on the B0 slice built there by ``make eco-b0-rast_slice`` (the same 1,066 cells added, 384 resized, 0 moved), which wrote the first B0 row of ``runs/signoff.csv``:

::

  figures: bench_pixels_per_clock=16 ... synth_cells=45328 die_area_um2=22796 cell_area_um2=10369 power_mw=133.3 period_ns=0.709 setup_slack_ns=0.020028 hold_slack_ns=0.003807
  SIGNOFF PASS rast_slice-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
