R2: slice power grid
====================

The full sign-off run on the R1 slice failed two layout checks, static IR drop and DRC.
That grid had M1 followpins and vertical M5 straps 0.216 um wide at 7.2 um for each net, joined M1 to M5 by via stacks, with the macros' M4 supply bars joined to the same straps.
The slice's share of the drop limit is 1.0% (7.0 mV of the 0.7 V that sign-off analyses at).

::

  fail drop/VDD: 3.67 %, 25.7 mV at load_slew16107 (68.5, 32.7)
  fail drop/VSS: 4.77 %, 33.4 mV at clock_macro_buffer_4 (53.0, 31.9)
  fail rule/V1.S.3: 95 markers, e.g. (95.30, 60.50), (95.30, 66.40), (99.10, 130.39)

Cause
-----

The drop was local.
The mean drop on VDD was 0.6 mV.
The worst spots lay on M1 rails beside the macro clock buffers (BUFx16f, 46 uW each in the workload) at the ends of row pieces next to the macro halos, and on the outermost VSS rails under the pin rows, where the clock root buffer stands.
A 0.018 um M1 rail is 70 ohm/um, and the nearest strap of the right net could be 5 um away, because a strap over a halo reaches no rail and pdngen removes the vias that would overhang the end of a rail piece (PDN-0195).
Under the pin rows the straps stopped short of the edge rail altogether (see below).
The banks themselves dropped up to 4.9 mV, since an 8.36 um bank had only one strap of each net across its M4 bars.

All 95 V1.S.3 markers stood at a strap edge, where the outermost cut of the strap's M1 to M2 via (2 nm of M2 enclosure) met a signal V1 diagonally.
Neither cut had the 5 nm M2 end-cap that exempts a pair from the rule.

Fix
---

* M2 followpins over the M1 rails, joined along their whole length, as the platform's own grid does. The rail resistance falls to about 28 ohm/um, every grid V1 lies under a continuous M2 rail, and the via stacks to the straps start from M2.
* M5 straps 0.12 um wide at 2.592 um for each net (1.296 um from VDD to VSS), centred on M5 tracks (offset 1.308 um). No cell is more than 1.3 um of rail from a strap of each net, and every bank has three straps of each net across its M4 bars.
* The signal pins are hidden from pdngen while the grid is built. pdngen cut every strap 0.072 um short of the pin rows, because the pins stand exactly at the wide-metal spacing, and that left the outermost VSS rail under the north pins without vias over 80 um (1.82%, 12.7 mV at (95.6, 157.7) in the first run with the new straps). With the straps on tracks, the floorplan keeps every pin at least 0.072 um clear of them.

The pattern was chosen by rebuilding only the grid of the routed R1 slice and solving the static drop with the R1 workload's instance power and sign-off's layer resistances.
That reproduced sign-off's figures for the R1 grid exactly.

==========================================================  =========  =========
grid on the R1 placement                                    VDD        VSS
==========================================================  =========  =========
R1 (M1 rails, 0.216 um straps at 7.2 um)                    3.67%      4.77%
M1 and M2 rails, same straps                                1.18%      1.64%
M1 and M2 rails, 0.12 um straps at 3.456 um                 0.89%      0.67%
M1 and M2 rails, 0.216 um straps at 3.456 um                0.81%      0.59%
M1 and M2 rails, 0.12 um straps at 2.592 um                 0.66%      0.55%
==========================================================  =========  =========

The last three rows had the straps running past the pins.
By count, straps of 0.216 um at 2.592 um would leave about 670 M5 slots for the 665 north pins between the record SRAMs, so they were not tried.

Results
-------

The flow was run again from the floorplan, since the pins move with the straps.

========================================  ==========================  ==========================
figure                                    R1                          R2
========================================  ==========================  ==========================
static drop, VDD                          3.67% (25.7 mV)             0.58% (4.1 mV)
static drop, VSS                          4.77% (33.4 mV)             0.57% (4.0 mV)
DRC markers judged                        95 (V1.S.3)                 0
LVS                                       pass                        pass
router markers                            0                           0
global route, edges over derated cap.     107                         496 (none short of tracks)
setup WNS at SS                           +26.2 ps (sign-off +29.3)   +30.8 ps (sign-off +33.8)
hold WNS at SS / FF                       +19.5 / +5.6 ps (s/o +5.1)  +15.5 / +4.4 ps (s/o +4.1)
insertion at SS, with OCV                 250.0 ps                    270.7 ps
flip-flop skew at SS with OCV             56.8 ps                     61.9 ps
utilization                               68.7%                       68.7%
cells (no fill or taps)                   73,288                      72,464
========================================  ==========================  ==========================

::

  PASS  ir           2 of 2 items passed
  drop/VDD 0.58257 % (at most 1), 4.08 mV at clock_macro_buffer_1 (11.07, 68.31)
  drop/VSS 0.56714 % (at most 1), 3.97 mV at clock_macro_buffer_6 (90.558, 31.86)
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  routing      6 of 6 items passed
  PASS  grid         7 of 7 items passed
  PASS  slack        36 of 36 items passed
  figures: setup_slack_ns=0.033843 hold_slack_ns=0.004076

The grid costs routing resources: global route sees 17% less M2, 10% less M5, 7% less M4 and 4% less M3 than with the R1 grid, and the edges over the derated capacity rose from 107 to 496, mostly on M4 and M2.
Detailed routing still closed with no marker.

The clock tree no longer meets the slice's own targets.
The flow's layout checks fail on flip-flop skew (61.9 ps against 60 ps) and on insertion (270.7 ps with OCV against 250 ps), where the tree builder reached eight levels in all four of its trials.
A control run of the same netlist and scripts with the R1 grid gave R1's figures exactly, so the change follows from the new placement, since the pins move with the straps and routability-driven placement sees the denser grid.
Those two effects were not separated.
The first run with the new straps had met insertion and skew but missed the macro clock offset (29.3 to 58.5 ps) and the clock edge limit (64.7 ps on one macro branch of 122 um), so the tree is sensitive to small changes of the placement in either direction.

Sign-off ran ``ir``, ``drc``, ``lvs``, ``grid``, ``routing`` and ``slack`` on the final layout.
Its DRC deck ran on 52 of the die's 256 windows, among them windows on the north pin row where the straps now pass the pins at the spacing rule.
The other checks, the top's drop and the top's flow on the new slice views were not run.

.. image:: R2_rast_slice_routed.png
   :width: 400
