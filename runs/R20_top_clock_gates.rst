R20 to R22: the top's storage behind clock gates, the west channel and the M6 tracks
====================================================================================

R19 left 13,286 router markers on the top, 6,158 of them where column 0's column channel meets the spine and 2,602 in the west channel, with the head's region 86.5% full after electrical repair.
Half of the head's cell area was flip-flops and a quarter the load multiplexers of its storage with their enable trees: each enabled bit costs a scan flop (0.3645 um2) and an OAI22 (0.1458 um2).
These runs take the multiplexers out in synthesis and then clear the west channel and the north row's shader pins.
All are on one netlist and one slice, at four threads, and the flow repeats exactly: R22 laid out twice gave the same router report.

* R20 (commit ``eb0d04a``, with the flow of ``c787ea0`` less its pin spacing, M6 tracks and west channel density): synthesis turns the top's load enables into ICGx4 gates of at most 16 registers, except the port registers (1,139 gates, 17,102 registers, 55,899 cells against 75,539). The gates' test enables take the scan enable at the scan stage. Before the tree each enable's registers are shared out among its gates by place, at most 16 within 30 um (310 copies), gates drive their registers without a tree, the gates of each register tap hang on a tap of their own beside it, and hold repair may take the kit's HB2 to HB4 delay cells.
* R21: R20 with the fabric, ring and scan pins three tracks apart instead of two, and the M6 tracks moved from 0.016 to 0.028 um above the die edge at global routing.
* R22 (commit ``c787ea0``): R21 with the M6 tracks moved before the pins are placed, and the west channel held to 60% in global placement.

==========================================  ===================  ===================  ===================  ===================
figure                                      R19                  R20                  R21                  R22
==========================================  ===================  ===================  ===================  ===================
head region after electrical repair         86.5%                73.7%                73.6%                73.9%
hold cells put in behind the tree           925 in the end       5,343                6,171                5,359
global route over capacity                  5.8%, up to 149%     4.1%, up to 150%     5.0%, up to 152%     4.8%, up to 145%
setup WNS at SS after global route          -221.1 ps            -255.9 ps            -358.3 ps            -293.7 ps
router markers after four passes            13,286               11,637               10,943               7,210 (7,164 final)
markers in the west channel (x < 20 um)     1,947                6,827                7,378                162
markers at the north row's shader edge      2,718                2,742                206                  234
==========================================  ===================  ===================  ===================  ===================

.. figure:: R22_rast_top_routed.png
   :width: 600

   The routed top of R22 (``make image-routed-rast_top``).

R22's final layout against R19's (``make final-timing-rast_top layout-checks-rast_top``):

==========================================  =================  =================
figure                                      R19                R22
==========================================  =================  =================
setup WNS / TNS at SS                       -167.2 / -77.7 ns  -229.7 / -134.8 ns
setup WNS at FF                             +36.4 ps           -21.6 ps
hold WNS at SS / FF                         -128.6 / -110.2    +6.4 / -44.0
flip-flop skew at SS                        92.3 ps            79.3 ps
insertion delay at SS, with OCV             735.1, 771.9 ps    698.1, 733.0 ps
slowest clock edge                          144.8 ps           155.0 ps
slowest clock gate output                   none               75.6 ps
hold buffers / SLVT                         0.41% / 7.2%       2.52% / 8.4%
cells routed                                112,135            96,151
track budget, cuts over 60%                 13 of 34           18 of 34
==========================================  =================  =================

What R20 showed: with the multiplexers gone the crossing of column 0's column channel with the spine cleared (6,000 markers to under 300), but the head's logic moved into the west channel, which the port registers, the ready trees and the fabric inputs' hold delay already fill, and 6,827 markers stood there.
Each fabric input needs about 70 ps of hold delay at FF, since its budget counts from the early clock of the register nearest the mean arrival and its port register captures on its own late clock with no common path credited; the delay cells took the hold repair from about 9,000 buffers to 5,343 cells.

What R21 and R22 changed: the M6 track offset keeps the vias onto the north row's shader pins clear of the slice's blockage, and the markers along the north row's shader edge fell from 2,742 to 206, none of them the M5 spacing markers (2,448) that the vias had caused.
Moved only at routing, the tracks left the west edge's M6 pins off their layer's grid (471 markers in R21), so R22 moves them before the pins are placed.
Holding the west channel to 60% in global placement took its markers from 7,378 to 162, and about 5,200 of R22's 7,164 now stand between x = 120 and 200 um, around the crossing of column 0's column channel with the spine, where the head's logic went instead.

Setup is worse than R19's: the worst paths run from ``fab_awready`` and the address skid into the write address port registers and from the row output stages into the write data port registers, through the port multiplexers and repeated wire over the head's channels, and the slices' reset reaches the east slices 202 ps late.
Hold at SS is met for the first time at the top; at FF the slices' ``wb_data`` outputs into the chain stages miss by 44.0 ps, since the routed register trees still clock the top's registers later than the tree stage balanced them (by about 90 to 140 ps).

What limits the fabric ports (read off R22's final database at SS and FF with its extracted wires; the reports were written outside the repository and are not kept):

* The ports' budgets count from the register that the constraints' mean arrival picks: its late arrival is 691.0 ps at SS, where setup launches from it, and its early arrival 436.8 ps at FF, where hold launches from it.
  No common clock path is credited between that register and a port register.
* The write address and data port registers are at the mean: their late arrivals average 690.4 ps at SS over 670 registers, against 686.6 ps for the 17,102 gated registers and 677.7 ps for the other 7,666.
  But one pin's early and late arrivals lie far apart: ``fab_awaddr[27]`` is clocked 564.1 ps early and 688.2 ps late at SS, and 536.4 ps late at FF.
  So an input loses 127 ps of setup at SS and 99 ps of hold at FF to the clocks alone.
* About half of that spread is the 5% derate; the rest stays with the derates set to 1: the trunk's ninth inverter is reached 352.6 ps late and 314.0 ps early at SS, since the clock input's transition differs between early and late (42.0 and 29.8 ps from the port's driving cell) and the early analysis takes each pin's smaller capacitance (5.2 against 7.4 fF at each trunk inverter).
* Hold at FF then asks at least 110 ps from ``fab_awready`` to a port register and setup at SS allows at most 142 ps, so no delay meets both.
  The hold repair put an HB2 (83 ps at SS) at the root of the ready tree and an HB3 (85 ps) inside it, and ``fab_awready`` to ``fab_awaddr[27]`` takes 372 ps at SS, 289 ps without them.
* The window opens only with a shorter clock path to the port registers: each stage of the trunk and the delay buffers that hold the register taps back to the slices' latency add to it.
  A shorter ready tree alone does not open it.

Tried and not kept:

* Gates with a tree below each: the tree builder put four or five buffers behind every 16-register gate, and the balance moved hundreds of gates up their taps, so the top's registers reached 893.5 ps at the tree stage. The run was stopped there.
* Gates as synthesized, without sharing out by place: one gate's registers lay up to 286 ps of wire from it, hold at FF was -166.5 ps on the scan inputs behind such gates, and hold repair stopped at its limit of 10,227 buffers.
* Gated taps without the delay cells: about 9,000 hold buffers, global route 6.2% over, up to 690%, with 19,910 edges short of tracks. Not routed.
* The first gated layout with the register taps shared by gated and plain registers, as in R20 otherwise: global route 4.3% over, up to 249%, and 42,111 markers after four passes. With the fabric pins five tracks apart on it (89 to 248 um), 22,012 markers, but setup at global route fell to -442.5 ps, since the read address port registers stood far from the feeder.
* The head split by row on the R19 netlist (each row's beat buffers, row output stage and column 0 chain stage in its half of the head, the rest at the west channel's middle and the spine over column 0): the middle region was 95.9% full, its fences gave way at legal placement, and global route overflowed 8.4% of the die, up to 360%, with setup at -401.1 ps.
* R22 with the spine over column 0 and the inner halves of column 0's column channel also held to 60%: the head's logic crowded into the rest of the column channel, global route 5.7% over and 35,596 markers.

Sign-off's slack and electrical checks on R22 (``--only slack,electrical``, four threads):

::

  OPEN  electrical   7 of 13 items passed, 1046 s
  fail slew/func/SS: 1467 pins over; worst rebuffer37964/A 0.2426 ns (at most 0.12)
  fail slew/func/FF: 44 pins over; worst _081008_/A 0.1771 ns (at most 0.12)
  OPEN  slack        28 of 36 items passed, 1052 s
  fail setup/func/SS: -0.22614 ns (at least 0), fab_awready to u_gather.fab_awaddr[27]$_DFFE_PP_/D; 1718 of 56482 endpoints miss, by 130.8 ns in all
  fail setup/func/TT: -0.093069 ns (at least 0), fab_awready to u_gather.fab_awaddr[27]$_DFFE_PP_/D; 618 of 56482 endpoints miss
  fail setup/func/FF: -0.021618 ns (at least 0), fab_awready to u_gather.fab_awaddr[27]$_DFFE_PP_/D; 8 of 56482 endpoints miss
  fail hold/func/TT: -0.021133 ns (at least 0), fab_rvalid to u_feeder.r_valid$_SDFF_PP0_/D; 269 of 56257 endpoints miss
  fail hold/func/FF: -0.047746 ns (at least 0), g_slice[4].u_slice/wb_data[101] to g_slice[4].u_wb_stage.own_q_data[101]$_DFF_P_/D; 2610 of 56257 endpoints miss
  fail setup/shift/SS: -0.026626 ns (at least 0), u_ring_node.color_base_lo[7]$_DFFE_PP_/QN to u_crossing.color_base[7]$_DFFE_PP_/D; 5 of 56546 endpoints miss

Hold at SS passes at sign-off in both modes; R19 missed it by 128.9 ps.
The shift mode's setup miss is on the crossing's shadow registers under the 709 ps bound from the ring clock's registers, which holds in both modes; in func it stands behind the worse paths.

Flat timing on R22 (``make flat-timing``): setup -195.8 ps at SS and +46.7 ps at FF in func, -33.8 ps at SS in shift (the crossing); hold -47.1 ps at SS and -94.3 ps at FF; flip-flop arrivals 553.6 to 698.1 ps at SS (144.5 ps apart) over 146,989 flip-flops, 733.0 ps with OCV.

Equivalence: the synthesized netlist with its gates, and the routed netlist of R22 with its scan chains and gate copies, are each proved equal to the RTL with ``scan_en`` at 0 (``make equiv-rast_top``, EQUIVALENT).
Track budget on R22's placement: 18 of 34 cuts over 60%, worst 97.3% in the spine at column 1's middle and 96.7% in the west channel.

Whole sign-off run W6 on R22 (``signoff run`` at ``-j 10``, started at commit ``c787ea0`` with the documents of this record, 73 minutes):

::

  PASS  equiv        6 of 6 items passed
  FAIL  crossings    5 of 6 items passed
        fail unlisted/func: 8 crossings with no [[crossing]] entry: scan_in[7] (asynchronous) to g_slice[0].u_slice.scan_in[7] (clk)
  FAIL  gatesim      0 of 24 items passed, 722 s
        fail synth/test=workload: fails from seed1, seed2: BENCH FAIL, after: ERROR 0 cycle 0 memory: first write beat before its address
  PASS  rtl
  OPEN  lvs          6 of 7 items passed, 1378 s
        fail shorts: 787 shorts: fab_rdata[215] to net94774, fab_rdata[241] to fab_wdata[6], ...
  PASS  ir           2 of 2 items passed, 1493 s
  PASS  clocks       16 of 16 items passed, 3592 s
  OPEN  drc          3 of 11 items passed, 3845 s
        fail rule/M4.S.2: 580 ...  fail rule/M6.S.2: 436 ...  fail rule/V6.S.1-2-3: 374 ...

  OPEN  routing      4 of 44 items passed, 4393 s
  FAIL  levels       0 of 1 items passed
        fail rast_slice: no run of its own has judged this GDS
  SIGNOFF FAIL rast_top (not signed off): 20 passed; failed: gatesim, crossings, parasitics, levels; open: routing, drc, lvs, slack, electrical, record

Parasitics failed only because its pending row named a fault of R7 that R22 does not have; the row is removed.
Levels failed because the slice's GDS was rebuilt on this machine and its own whole run had not judged it; ``make signoff`` runs the slice's whole sign-off before the top's.
The crossings item is now listed in the top's configurations as scheme ``other`` with its reason; the gate-level simulation's failure on the gated netlist is open in the pending list, its cause not found.
The hand-off views were written from R22 (``make handoff-rast_top``, 12 of 12 files); the scan shift simulation of the top was not run on R22.
The next step is the crossing of column 0's column channel with the spine, and the write address and data port paths.
