V4, D1 and W9: the top's B0 ECO, the metal spacing floor, and the B0 top's sign-off
====================================================================================

All three runs are on the layouts that ``make`` rebuilt from commit ``a9cbfa5`` on a new build folder: the slice's and the top's final DEFs are the same files as R24's (SHA-256 ``6330f194...`` and ``f6ccda36...``).

V4: the top's B0 ECO
--------------------

``make signoff`` stopped in the top's B0 ECO, in its first round, twice over:

* A hold delay cell (``HB2xp67_ASAP7_75t_R``) that drives a slew miss has no usable size, and the list of larger cells looked up its function and flavour without checking that they were there.
  A cell with no usable size now has no larger one.
* The split of long nets then put its buffer ahead of frozen registers, and the registers' hold on changes refused the new connection.
  The hold is now lifted for the insertion alone; the register keeps its cell and its place, and only its data input moves behind the buffer.

With both mended (commit ``571e152``), the first round on the R24 top swaps 3,043 cells to SLVT, adds or resizes 10,152 cells (7,224 of them hold buffers and 1,464 slew buffers), splits 1,260 long nets and routes 16,352 nets again.
The detailed router leaves 358,261 markers on 37,669 nets, and the global router can't fit those nets again around the unclosed route.
A round that the global router can't fit is now taken back: the ECO names it in ``reports/b0_taken_back.txt`` and ends with status 3, and the make rule runs it again from the A0 database with the rounds before it.
On the top that leaves no round, so the B0 top is the R24 layout, filled again and timed under the B0 constraints:

.. code-block:: text

   eco: round 1 taken back: the global router can't fit its changed nets
   eco: 0 rounds, the next one taken back
   eco: 0 cells added, 0 resized, 0 moved
   corner SS, extracted parasitics    worst slack max -226.4   worst slack min -27.6
   corner FF, extracted parasitics    worst slack max 1.0      worst slack min -59.5

The B0 figures (``make eco-figures-rast_top``): 0 of 109,674 cells moved, hold buffers 2.43%, SLVT cells 7.2%, setup at FF +1.0 ps and the frozen list empty, all passing; setup at SS -226.4 ps and hold at FF -59.5 ps are listed misses.
The B0 slice's ECO, run again with the same script, gives V3's result: 267 cells added, 264 resized, none moved.
``make handoff`` now passes on all four folders, 12 of 12 files each, the top's B0 included.

.. figure:: V4_rast_top_b0_routed.png
   :width: 480

   The B0 top (V4), which is the R24 top's route.

D1: metal spacing floor
-----------------------

``make metal-space`` measures every gap under each metal's smallest spacing on the whole final GDS (floorplan and clocking note, Metal spacing).

==========  ==========  ============  ======  ==========  ==================================
metal       floor (nm)  slice, B0     top     B0 top      narrowest gap on the top (nm)
==========  ==========  ============  ======  ==========  ==================================
M1          18          0, 0          0       0
M2          18          0, 0          38      38          8
M3          18          0, 0          23      23          2
M4          24          0, 0          43      43          2
M5          24          0, 0          35      35          2
M6          32          0, 0          205     205         2
M7          32          0, 0          59      59          10
M8, M9      40          0, 0          0       0
==========  ==========  ============  ======  ==========  ==================================

355 of the top's 403 gaps stand in x = 0 to 200 um, y = 120 to 240 um, where the head's logic fills the spine's west end and the router leaves most of its 7,114 markers (R24).
The three M3 gaps at (118.809, 165.303), (155.709, 172.899) and (167.661, 157.476) um are wire ends facing each other 8 to 14 nm apart.
The slice's check took 2 minutes at four threads, the top's 12.

The sign-off command's drc check, run alone with ``--seed 1`` on the R24 top, judged windows that cover (118.809, 165.303) um and reported the same 9 rule classes as W8 and no M3 marker there:

.. code-block:: text

   fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (134.49, 170.47) in rast_top
   fail rule/M6.S.2: 448 of 'Min. horizontal spacing between M6 : 40nm' at (164.92, 175.00) in rast_top, ...
   SIGNOFF PARTIAL rast_top (not signed off): 0 passed; open: drc

Its deck leaves out a gap whose edges are 36 nm long or shorter on M1 to M3, and it judges a large die on a share of its windows, so the project's check stands in (pending row ``signoff-drc-short_edges``, reason ``tool:``).
Its bad case, in CI, fails on the two 12 nm M3 gaps of ``tests/cases/metal_space_case.py`` and on nothing else.

W9: whole sign-off of the B0 top
--------------------------------

``signoff run signoff/rast_top-b0.toml -j 8`` on the V4 layout took 92 minutes.
23 checks pass, among them frozen (7 of 7: logic, ports, pins, pin order, outline, clock tree and placement of the A0 database kept), equiv, rtl, gatesim (24 of 24 runs), crossings, clocks, grid and ir.
Seven checks are open on their ``rast_top-b0`` rows, each with the figure that this run measured:

.. code-block:: text

   OPEN  slack        setup/func/SS -0.21074 ns, 1685 of 56502 endpoints; hold/func/SS -0.029627 ns;
                      hold/func/FF -0.066682 ns, 3897 of 56277 endpoints; setup/shift/SS -0.041214 ns
   OPEN  electrical   slew/func/SS: 5848 pins over; worst rebuffer16747/A 0.2685 ns (at most 0.09)
   OPEN  lvs          678 shorts; 2 of 100835 nets open: net20749, net20244
   OPEN  parasitics   2 of 100750 loaded nets have no or partial parasitics
   OPEN  routing      3 of 46 items passed (1,861 shorts, 2 opens)
   OPEN  drc          3 of 12 items passed (the 9 rule classes of W8, on 456 of 2278 windows)
   OPEN  record       runs/signoff.csv has no row for rast_top-b0
   FAIL  levels       rast_slice: no run of its own has judged this GDS
   SIGNOFF FAIL rast_top-b0 (not signed off): 23 passed; failed: levels; open: routing, drc, lvs,
                parasitics, slack, electrical, record

The levels check failed because the B0 slice's GDS, rebuilt on this build folder, had no whole run of its own there yet; in ``make signoff`` the B0 slice's run comes before the B0 top's.
The B0 slice's whole run then followed on this build (``signoff run signoff/rast_slice-b0.toml -j 8``, 24 minutes): SIGNOFF PASS with 30 checks passing, setup +17.5 ps at SS and hold +4.2 ps at FF, the figures of its W8 row in ``runs/signoff.csv``, which the record check compares.
The B0 top's levels check, run alone after it with an output folder of its own, passes:

.. code-block:: text

   SIGNOFF PASS rast_slice-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 24 s
   SIGNOFF PARTIAL rast_top-b0 (not signed off): 1 passed; not run: ...

So every check of the B0 top that fails is on the pending list once the B0 slice's own run exists, as ``make signoff`` orders them; a whole run of the B0 top after the B0 slice's was not made again.

What stays open
---------------

* The top's route, and with it every miss of the B0 top: the B0 ECO can't add its repairs until the A0 top closes.
* The 403 metal gaps of the top and the B0 top, from the unclosed route.
* The sign-off command's drc check on short edges and on the windows it leaves out (``tool:`` row).
* ``make signoff`` has not been run as one command; its whole runs alone take about four hours here.
  Its steps ran as follows.
  On this build: the B0 ECO of both levels, the B0 slice's and the B0 top's whole runs (W9), the B0 slice's layout check, the B0 figures of both levels and their bad case, the hand-off of all four folders, the metal spacing floor of all four layouts and its bad case, the floorplan check, the top's scan shift and the flat timing.
  In the clean-clone CI run of commit ``093cae6`` (35 of 35 steps in 28 minutes, final DEFs the same as R24's): the layout checks of both levels and their bad case, the slice's scan shift and its bad case, the four-state check, the track budget and its bad case, the IR split's and the hand-off's bad cases, and the metal spacing floor's bad case and the slice's check again.
  The slice's whole run on this build (W9, 22 minutes): SIGNOFF PASS with 29 checks, setup +17.5 ps and hold +4.8 ps at FF, as in W8.
  On the earlier build of the same layouts (W8): the top's whole run, and the IR split, which reads the two levels' reports.
