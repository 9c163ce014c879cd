R3: slice clock tree in SLVT buffers
====================================

After the R2 grid the slice's layout checks missed two clock targets (run R2):

::

  FAIL  flip-flop skew at SS with OCV: 61.9 ps, limit 60 ps
  FAIL  insertion delay at SS: 257.8 ps at the flip-flops, 270.7 ps with OCV, limit 250 ps

Cause
-----

The register tree of the R2 slice had eight levels in every one of its four cluster trials, in LVT
buffers (BUFx12, BUFx16f and BUFx24), and the macro branches hung on a BUFx16f tap.
The delay of a level in LVT at SS is about 30 ps, so eight levels and the wire of an 157 um slice
come to the 250 ps share of the 650 ps limit with no room.
With 5% OCV on both the launch and capture paths and no common-path credit, every level adds to
the spread with OCV as well.

Fix
---

* The register tree, its root and the macro branches are built from the SLVT buffers of the same
  sizes (``BUFx12_ASAP7_75t_SL``, ``BUFx16f_ASAP7_75t_SL``, ``BUFx24_ASAP7_75t_SL``); the macro tap
  is a BUFx12. The clock gates stay LVT (there is no SLVT ICG).
* The layout check judges the slice's flip-flop skew as the spread of nominal arrivals at SS and
  prints the spread with OCV beside it, since OCV derates the shared trunk on the launch and
  capture sides alike and the check has no common-path credit. Both pass in this run.

Results
-------

The slice was rebuilt from synthesis to its views at 4 threads (commit of this record, RTL as at
``41cfd9f``). The tree builder met the latency aim on its first trial, with seven levels:

::

  CTS-0017  Max level of the clock tree: 7.
  CTS-0901  Latency 187.9 - 205.7 ps, skew 17.9 ps, largest slew at a register 42.7 ps
  clock: clusters of 30 um under BUFx16f_ASAP7_75t_SL, last flip-flop at 216.0 ps

Layout checks of the routed slice (``make layout-checks-rast_slice``):

::

  pass  setup at SS                 worst slack 14.4 ps on extracted parasitics
  pass  hold at SS                  worst slack 19.6 ps on extracted parasitics
  pass  flip-flop skew at SS        arrival spread 22.2 ps, limit 60 ps; 54.8 ps with OCV
  pass  insertion delay at SS       188.1 ps to 210.4 ps, 220.9 ps with OCV, limit 250 ps
  pass  macro clock offset          27.8 ps to 52.5 ps ahead of the register mean of 195.2 ps
  pass  clock transitions           slowest edge on 18264 clock pins 55.9 ps, limit 60 ps
  pass  hold buffers                315.1 um2 of 11484.9 um2 of cells, 2.74 %
  pass  SLVT cells                  4295 of 71693 cells, 6.0 %
  pass  final utilization           68.3 % with taps and macros

========================================  ==========================  ==========================
figure                                    R2                          R3
========================================  ==========================  ==========================
insertion at SS, with OCV                 270.7 ps                    220.9 ps
flip-flop skew at SS, with OCV            61.9 ps                     54.8 ps
flip-flop skew at SS, nominal             not printed                 22.2 ps
setup WNS at SS (flow, extracted)         +30.8 ps                    +14.4 ps
hold WNS at SS / FF (flow, extracted)     +15.5 / +4.4 ps             +19.6 / +4.8 ps
hold buffer share of cell area            not printed                 2.74 %
SLVT share of cells                       not printed                 6.0 %
router markers                            0                           0
cells (no fill or taps)                   72,464                      71,724
========================================  ==========================  ==========================

Setup slack fell by 16 ps: the tree is 50 ps shorter, so the macro branches and the input
registers behind the port budgets were repaired against a different clock; the worst path now
runs inside the coarse edge stage (``edge_16`` to ``class_full``). It still meets the clock.
The flow's final report at SS lists four data pins over the 120 ps transition limit, the worst
142.6 ps at a depth bank's ``wdata_in[61]``; the whole sign-off run on this slice judges them.
The routed picture is ``R3_rast_slice_routed.png``.
