W1: whole sign-off runs of both levels
======================================

The sign-off command was run whole on the R5 slice and on the R4 top, both modes (func, shift) at
the slow, typical and fast corners: the top at commit ``b494407``, the slice at ``b494407`` and
again at ``f8fc478``, which recorded its figures. Both layouts are those of ``efa6efe``; the
top's GDS was merged again at ``8a2d31a`` with the slices in their places.

Slice
-----

The first whole run on the R5 layout, with ``--record``, passed all 28 checks that it judges and
wrote the 15 figures of ``runs/signoff.csv``; its record check failed only because the pending list
still held the record's row.
With the row gone and the figures committed, the second whole run passed:

::

  PASS  slack        36 of 36 items passed
        setup/func/SS 0.01967 ns, hold/func/SS 0.021853 ns, hold/func/FF 0.006746 ns
  PASS  electrical   13 of 13 items passed
  PASS  ir           drop/VDD 0.71286 % (at most 1), drop/VSS 0.524 % (at most 1)
  PASS  drc          3 of 3 items passed (52 of the die's 256 windows)
  PASS  lvs          7 of 7 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  mutants      2 of 2 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS rast_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top
---

The top's run was made in two parts.
The whole run was stopped in its DRC check, which had judged 43 of the deck's 483 windows in 42
minutes, about one a minute, so a whole check would take about eight hours on the unclosed route.
The checks that had not reported by then were run again on their own (``--only``).

::

  PASS  structure    7 of 7 items passed
  PASS  crossings    6 of 6 items passed
  PASS  coverage     12 of 12 items passed
  PASS  bench        15 of 15 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  mutants      2 of 2 items passed
  PASS  power        4 of 4 items passed
  FAIL  equiv        fail macros: 64 of 4232 macro inputs differ from the synthesised netlist:
                     g_slice[7].u_slice/scan_in[0], ...
  FAIL  slack        fail setup/func/SS: -0.17153 ns, 2626 of 52669 endpoints miss
                     fail hold/func/FF: -0.013654 ns, fab_rdata[235] to u_feeder.r_data[235], 799 endpoints miss
  FAIL  electrical   fail slew/func/SS: 4461 pins over; worst rebuffer69595/A 0.2997 ns (at most 0.12)
  FAIL  parasitics   fail SS: 1 of 125288 loaded nets have no or partial parasitics: net71545
  FAIL  lvs          fail shorts: 1288 shorts; fail opens: 1 of 125410 nets open: net71545
  FAIL  routing      3 of 44 items passed
  FAIL  ir           fail drop/VDD: 3.1209 % (at most 1.5), 21.8 mV at rebuffer41732 (10.314, 42.93)
                     fail drop/VSS: 2.9543 % (at most 1.5), 20.7 mV at u_feeder.dq_records[1][5] (191.835, 0)
  FAIL  rtl          64 macro inputs differ (the slice scan inputs), 9 registers undecided

The checks run on their own afterwards:

::

  PASS  constrained  19 of 19 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  clocks       16 of 16 items passed
  PASS  sdc          23 of 23 items passed
  PASS  mutants      2 of 2 items passed
  FAIL  routing      3 of 44 items passed: 1 open net and the router's rule classes on M2 to M7
  FAIL  ir           (as above)

The levels and goals checks, which need the slice's own passing run and the bench's figure, were
run last with the bench:

::

  PASS  bench        15 of 15 items passed
  PASS  levels       1 of 1 items passed
  PASS  goals        1 of 1 items passed

Causes
------

* The project's IR split check reads both reports: 0.713 % in the slice, 3.121 % in the top,
  3.834 % together against 2.5 %.
* Slack, electrical, parasitics, LVS and routing of the top follow from the route that does not
  close (run R4, design review R19).
* The top's IR drop comes from its grid, which is still the pattern that the slice left in run R2
  (M1 rails alone, 0.216 um M5 straps at 7.2 um); its worst spots lie in the full west channel and
  under the south pins.
* The equivalence and RTL checks count the slices' scan inputs as changed macro inputs, since the
  chains that the flow stitches through the slices drive them; the configuration can name only
  ports of the final netlist as rewired, so this stands as a ``tool:`` row, and the project's own
  proof of the routed top with its chains passes (``make equiv-rast_top``).

Each miss stands in ``signoff/pending`` with its figure.
W1 changes no layout; the layouts judged are pictured in R4 and R5.
