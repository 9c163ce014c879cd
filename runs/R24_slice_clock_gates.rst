R24: the slice's clock gates drive their registers directly, and the top on the new slice
=========================================================================================

The slice of R8 missed two clock targets that the project's layout check judges with the 5% derates: its latest flip-flop was clocked at 278.7 ps against the slice's 250 ps share of the insertion delay, and its skew was 85.5 ps against 60 ps.
Synthesis gives the slice 29 clock gates, one for each load enable, with up to several hundred registers each, and the tree builder put two or three buffer levels behind each gate.
It balances every branch against the gated ones, so the whole tree was built to the depth of a gate's branch: on R8 the ungated registers came through seven buffer levels, one of them driving a single buffer, and the latest register sat behind four levels, the gate, three levels and the routed clock edge repair's buffer.

Fix (commit ``2ca0c58``): the slice takes the tree stage's sharing of gates by place that the top already used.
Before the tree is built, each enable's registers are shared out among copies of its gate, at most 16 registers within 30 um to a copy, and each copy stands at the middle of its group and drives its registers without a tree below it.
Every gate is an ICGx8DC, since the tree builder put a buffer behind an ICGx4 copy of 22 registers.
A macro branch now reaches at most 90 um to its tap: with the gates shared out the branch search picked an 83 um branch, whose routed edge at the macro buffer came within 3 ps of the 60 ps limit, and the ECO stage's clock edge repair then stopped, since the repair may not put a buffer ahead of the macro buffer, which is ``dont_touch``.
That stop stays a weakness of the ECO stage's repair: it handles no slow net whose far loads are fixed cells.

Trials
------

Each trial ran the slice's stages from the tree on, on the R8 placement, at four threads, in a build folder of its own.
The figures come from the project's layout check on the final layout, at SS with the derates; skew is the worst pair less the common path's pessimism.

====  ============================================================  ======  =======  ======  =========  ======================
run   change against R8                                             setup   hold SS  skew    insertion  end
====  ============================================================  ======  =======  ======  =========  ======================
T1    gates shared out, 24 registers a copy within 30 um            n/a     n/a      n/a     n/a        ECO stop
T2    T1 with macro taps BUFx16f                                    +6.3    +23.7    60.7    249.9      routed
T3    16 registers a copy, macro taps BUFx16f                       n/a     n/a      n/a     n/a        ECO stop
T4    32 registers a copy within 40 um, macro taps BUFx16f          +8.2    +23.4    79.5    285.3      routed
T5    24 registers a copy, ICGx8DC, branches at most 90 um          +5.0    +24.0    57.6    243.0      routed
T6    T5 with the gate sizes of R8                                  n/a     n/a      n/a     n/a        ECO stop
T7    16 registers a copy, ICGx8DC, branches at most 90 um          +12.8   +24.5    54.1    241.2      routed (R24)
T8    T7 with macro taps BUFx16f, branches at most 80 um            +2.6    +22.7    n/a     n/a        check stop
T9    T7 with macro taps BUFx24, branches at most 80 um             +4.4    +20.4    52.7    240.8      routed
T10   T7 with branches at most 70 um                                -3.3    +24.2    59.5    245.7      routed
====  ============================================================  ======  =======  ======  =========  ======================

Setup and hold are worst slacks in ps on extracted wires, skew and insertion in ps with OCV; n/a marks a trial that stopped before the figure.
T10 also put the earliest macro 22.3 ps ahead of the register mean, outside the aim of 25 to 55 ps.
Two trials on R8's gates, one that gave the tree builder SLVT inverters beside its buffers and one that tried all four cluster settings, found no tree with a later flip-flop earlier than R8's at the tree stage (240.4 ps estimated), and both stopped at global route.
In T8 the layout check itself stopped while it walked the clock tree for the skew pair, on a pin for which it found no single driver; that is a weakness of the check, which fails loudly but cannot judge such a tree, and it was not looked into further.
T7 is the layout that stands: ``make`` rebuilt it from commit ``2ca0c58`` with the same final DEF as the trial.

R24 slice
---------

.. figure:: R24_rast_slice_routed.png
   :width: 500

   The routed slice of R24 (``make image-routed-rast_slice``).

==========================================  =========================  =========================
figure                                      R8 (rebuilt)               R24
==========================================  =========================  =========================
clock gates                                 29                         445 (416 copies)
setup WNS at SS, extracted                  +20.0 ps                   +12.8 ps
hold WNS at SS / FF, extracted              +12.6 / +2.7 ps            +24.5 / +5.3 ps
router markers                              0                          0
insertion delay at SS, nominal              206.8 to 265.5 ps          202.1 to 229.8 ps
insertion delay with OCV (share 250 ps)     278.7 ps                   241.2 ps
skew with OCV, credited (limit 60 ps)       85.5 ps                    54.1 ps
macro clock pins ahead of the mean          23.6 to 52.0 ps            28.6 to 53.7 ps
slowest clock gate output                   40.3 ps                    36.0 ps
slowest clock edge                          55.5 ps                    54.4 ps
hold buffers                                3.39 %                     3.10 %
SLVT cells                                  6.1 %                      6.3 % (4,006 of 63,131)
utilization, start / final                  61.7 / 69.0 %              61.7 / 69.8 %
==========================================  =========================  =========================

The latest flip-flop is ``u_back.u_writeback.gen_upper[0].slot[28]`` at 241.2 ps with OCV, and the worst pair runs between registers whose paths part at the tree's third level.
The ECO stage's clock edge repair found no routed clock net within 3 ps of the limit, so it put in no buffer.
The last global route left 1.2% of the die above what detailed routing can fill, at most 111%, and the router left no marker.

Every target of the slice's layout check passes, and the three rows of the slice in the pending list (skew, insertion and macro clock offset) are gone.

Equivalence with copied gates
-----------------------------

The project's own proof of the routed slice (``make equiv-rast_slice``) ended after 15 minutes with no answer: 6,904 registers had no partner, which is about the count of registers behind the gate copies.
The same job with the checker's settings for copied gates, for gates read as enables (once with plain controls), with the control rule off, in the settled mode, and with paired registers gave no answer either (2 to 15 minutes each), and one with the reset named was stopped after 19 minutes without one; the R8 slice, with its 29 gates, had proved in 10 seconds.
Folding the copies back into their gates by hand, in a copy of the netlist, gave EQUIVALENT in under two minutes, so the copies alone stood in the checker's way.
The proof now folds the gates whose clock, enable and test enable come from the same nets through the same number of inversions, over buffers and inverters alone, into one of them before it runs (commits ``9f4afe0`` and ``38e2857``); alike gates give the same gated clock, so the fold changes no function.
On R24 it folds 416 of the slice's 445 gates into 29 groups and proves EQUIVALENT in 16 seconds, and 1,365 of the top's 1,513 gates into 148 groups, EQUIVALENT in 72 seconds.
``make equiv-bad`` puts one gate of the slice on the enable of a gate of another group, and the proof refuses it (no answer after 14 minutes); it is not part of CI, since it takes that long.
Sign-off's own equivalence check, which the project does not touch, passes on both levels.

B0 slice, V3
------------

The B0 ECO ran unchanged on the R24 database (``make eco-b0-rast_slice``): 267 cells added, 264 resized and none moved, against 66,089 start instances.

.. figure:: V3_rast_slice_b0_routed.png
   :width: 500

   The routed B0 slice of V3 (``make image-routed-rast_slice-b0``).

``make eco-figures-rast_slice``:

.. code-block:: text

   pass  instances moved
         0 of 66089 start instances moved or removed, 0.00 %, limit 3 %; 267 added, 264 resized, 194297 fill cells
   pass  hold buffers
         334.3 um2 of 10495.3 um2 of cells, 3.19 %, limit under 7 %
   pass  SLVT cells
         4277 of 63398 cells, 6.7 %, limit 25 %
   pass  setup at SS
         worst slack 6.9 ps on extracted parasitics
   pass  setup at FF
         worst slack 143.7 ps on extracted parasitics
   pass  hold at FF
         worst slack 5.0 ps on extracted parasitics

The layout check now runs on the B0 layout too (``make layout-checks-rast_slice-b0``, with the A0 floorplan's sizes), since the ECO's cells load the frozen tree: skew 56.0 ps and insertion 243.1 ps with OCV, slowest clock edge 58.1 ps, and every other target passes.

R24 top
-------

The top was synthesized and laid out again on the R24 slice's views, with the flow of R23.
Synthesis reads the slice's timing views, so the netlist changed as well (55,704 cells against 55,955), and with it the placement.
The figures come from ``make final-timing-rast_top``, ``make layout-checks-rast_top``, ``make flat-timing`` and ``make track-budget``.

.. figure:: R24_rast_top_routed.png
   :width: 600

   The routed top of R24 (``make image-routed-rast_top``).

====================================  =======================  ============================
figure                                R23                      R24
====================================  =======================  ============================
cells synthesized / routed            55,955 / 98,788          55,704 / 96,441
global route above capacity           4.5%, up to 138%         4.2%, up to 143%
router markers after four passes      12,596                   7,114
setup WNS / TNS at SS                 -198.8 ps / -116.2 ns    -226.4 ps / -83.5 ns
setup WNS at FF                       +19.4 ps                 +1.0 ps
hold WNS at SS / FF                   -54.6 / -66.9 ps         -22.6 / -54.5 ps
insertion delay at SS, nominal        646.3 to 744.2 ps        600.3 to 718.0 ps
insertion delay at SS with OCV        781.4 ps                 753.9 ps
flip-flop skew with OCV, credited     175.0 ps                 191.5 ps
slowest clock edge                    217.8 ps                 156.0 ps
slowest clock gate output             61.6 ps                  63.5 ps (1,513 gates)
hold buffers / SLVT                   2.76% / 8.0%             2.43% / 7.2%
track budget, cuts over 60%           17 of 34, 92.4%          18 of 34, 91.9%
====================================  =======================  ============================

Of the 7,114 markers 6,442 lie between x = 0 and 200 um at y = 120 to 240 um, where the head's logic fills the spine's west end and the west channel, 197 of those within 40 um of the west edge, and 348 lie east of x = 240 um.
The worst setup path runs from the beat buffer's register stage ``u_gather.q_data[1][226]`` into the write data port register ``u_gather.fab_wdata[226]``; at SS hold misses at the write address port registers (``u_gather.fab_awaddr[37]``), and at FF the slices' ``wb_data`` outputs into the chain stages miss by up to 54.5 ps as before.

Flat timing across the top and its eight slices: setup -226.4 ps at SS in func, +58.5 ps at FF; hold -69.3 ps at SS and -90.7 ps at FF; in shift, setup -46.6 ps at SS on one of the crossing's shadow registers (``u_crossing.bin_base[11]``) under the 709 ps bound from the ring clock; skew 217.6 ps at SS and 184.7 ps at FF with OCV and the common path credited; insertion delay 753.9 ps with OCV at SS and 599.1 ps at FF, which passes.
The slices' registers are clocked from 485.6 ps early at SS, the top's up to 753.9 ps late.
Every miss stands in the pending list with its R24 figure.

Whole sign-off W8
-----------------

The slice (commit ``2ca0c58``, four cores, with ``--record``), the B0 slice (commit ``ece1e2e``, four cores, with ``--record``) and the top (commit ``ece1e2e``, eight cores, about 75 minutes) were run through sign-off one after the other; ``runs/signoff.csv`` holds the new figures of both slices.

.. code-block:: text

   rast_slice     SIGNOFF PASS rast_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
                  setup/func/SS 0.01754 ns, hold/func/FF 0.004813 ns, slew/func/SS worst 0.1138 ns (at most 0.12)
                  drop/VDD 0.70271 %, drop/VSS 0.45171 % (at most 1)
   rast_slice-b0  SIGNOFF PASS rast_slice-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
                  setup/func/SS 0.017534 ns, hold/func/FF 0.004244 ns, slew/func/SS worst 0.08288 ns (at most 0.09)
   rast_top       SIGNOFF FAIL rast_top (not signed off): 23 passed; failed: parasitics;
                  open: routing, drc, lvs, slack, electrical, record

The top's parasitics check failed on two nets that the unclosed route leaves open (``net20244`` and ``net20749``); R23 had none, and the pending list had no row for it when the run began.
The row was added, and the check alone was run again with its own output folder (``--only parasitics``, commit ``c325906``):

.. code-block:: text

   fail SS: 2 of 100750 loaded nets have no or partial parasitics (unrouted or open?): net20244, net20749 [open: ...]
   SIGNOFF PARTIAL rast_top (not signed off): 0 passed; open: parasitics; not run: ...

The other checks that fail are misses that the pending list names:

==============================  ==========================  ==========================
figure                          W7 on R23                   W8 on R24
==============================  ==========================  ==========================
verdict                         OPEN, 24 checks pass        FAIL on parasitics, 23 pass
setup at SS / TT / FF           -196.4 / -24.3 ps / met     -210.7 / -42.9 ps / met
hold at SS / TT / FF            -51.2 / -56.7 / -67.1 ps    -24.6 / -37.1 / -61.7 ps
shift setup at SS               -1.4 ps                     -41.2 ps
pins over 120 ps at SS          1,114, worst 330.7 ps       1,114, worst 268.5 ps
LVS shorts / opens              881 / 0                     678 / 2
DRC rule classes                9                           9
routing shorts                  3,801                       1,861
IR drop of the top, VDD / VSS   1.268% / 1.220%             1.382% / 1.417%
gatesim                         24 of 24                    24 of 24
==============================  ==========================  ==========================

With the slice's 0.703% the two levels drop 2.119% together against 2.5% (``make ir-split``).
The project's own checks were run one by one on this build: layout checks of the slice, the B0 slice and the top, the B0 figures, floorplan, scan shift, four-state, flat timing, IR split, track budget, both equivalence proofs and the hand-off files of the slice, the B0 slice and the top (12 of 12 each); every one passes or is open on a listed row.
``make signoff`` was not run as one command.
