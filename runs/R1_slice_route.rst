R1: slice through routing
=========================

The slice was taken from the placed and repaired netlist through setup repair, clock tree synthesis, hold repair, global and detailed routing, fill and the GDS merge.
Every stage restarts from the database that the stage before it saved (``7_resize`` to ``12_final``).
The netlist is the one synthesized after the blend stages were shortened and the reset registered at the boundary (53,255 cells).

Clock tree
----------

The first tree had eight levels and reached 246 to 258 ps at the tree builder's own estimate.
Behind each ICGx4 the builder put one more buffer before the leaf buffers, and the rest of the tree was balanced to that level.
Every clock gate in the slice drives 129 to 585 flip-flops, so each is now sized to its cluster before the tree is built, and at ICGx8DC the gate drives the leaf buffers itself.
The tree builder still lands on seven or eight levels after small changes of the placement, so the stage tries cluster settings in turn until the last flip-flop is clocked within 250 ps with OCV.

::

  CTS-0017  Max level of the clock tree: 7.
  CTS-0901  Latency 222.9 - 237.3 ps, skew 14.4 ps, largest slew at a register 42.8 ps
  clock: clusters of 30 um under BUFx16f_ASAP7_75t_L, last flip-flop at 249.2 ps

The macro clock pins were taken off the clock net before the tree and hung on it afterwards, each macro behind a BUFx16f beside its pins and a BUFx16f on the tap.
A first attempt with one BUFx6f near the tap left 300 ps edges at the macro pins, which load 25 fF each.
The tap is chosen again in each round from the measured branch delay, against the register mean of that round.

Hold
----

The spine and shader inputs have a minimum delay of 0 against the register nearest the mean clock arrival.
With 5% OCV on both clock paths and no common path credited, every input register missed hold by 30 to 50 ps before the port buffers, about 1,400 endpoints in all.
Hold repair at the slow and fast corners together added 4,182 buffers after the tree, and 1,144 more at global route for endpoints that met hold by under the router's allowance for coupling.
They take 3.6% of the cell area, against the 4% aim.

Routing
-------

The first detailed route left 340 markers, all on M4 at the east pin wall of depth bank 2 (x = 87 um), where wires into the pins met the ends of the bank's M4 supply bars.
That bank stood off the phase of the vertical tracks that the other banks had.
The depth banks now stand on a 0.432 um step (the site and M5 pitch in step), and the banks with their pins on the west side stand seven sites further on.
The route then closed with no marker.

The record SRAMs close M1 to M4 under the north corners, and about 130 ``wb_data`` outputs had their pins above them.
Their wires squeezed through the 0.7 um between the SRAMs and the die edge, and reached 210 ps of transition against 120 ps.
The north pins now stand between the two SRAMs only, at two tracks, and repair at global route keeps a 20% slew margin.

Sign-off's electrical check then found 29 inputs that met logic with no buffer (``bin_valid``, ``rec_valid`` and ``sh_r_data`` bits), so every input gets a port buffer before setup repair.
Its parasitics check found the ten nets between the tap and macro buffers without parasitics, because each had the name of the tap buffer and the two shared one entry of the SPEF name map.
Those nets are now named ``clock_macro_branch_N``.

Results
-------

========================================  ==========================  ==========================
figure                                    placed (``6_repair``)       routed (``12_final``)
========================================  ==========================  ==========================
setup WNS at SS                           +12.2 ps (ideal clocks)     +26.2 ps (sign-off +29.3)
setup TNS at SS                           0                           0
hold WNS at SS / FF                       -6.2 ps / not run           +19.5 ps / +5.6 ps (sign-off +5.1)
global route overflow                     n/a                         0 tracks (107 edges over the 25% derated capacity, all with free tracks)
router markers                            n/a                         0
insertion at SS, flip-flops               n/a                         217.5 to 238.1 ps (250.0 with OCV)
flip-flop skew at SS with OCV             n/a                         56.8 ps
macro clock pins ahead of register mean   n/a                         34.3 to 44.9 ps
clock gate outputs, slowest edge          n/a                         51.1 ps
hold buffers                              n/a                         3.63% of cell area
SLVT cells                                3.3%                        5.4%
utilization                               61.7% at the start          68.7%
cells (no fill or taps)                   66,110                      73,288
die                                       157.248 x 157.68 um         157.248 x 157.68 um
========================================  ==========================  ==========================

The worst setup paths at SS run into the coarse edge test (``u_edge_coarse.edge_block``) and the blend channels, with 26 ps to spare.
The worst hold paths are scan inputs of neighbouring flip-flops, 5.6 ps at FF.
The routed netlist was proved equal to the RTL with the scan enable held at 0.

Sign-off ran its ``slack``, ``electrical`` and ``parasitics`` checks on the final layout, and ``clocks``, ``placement``, ``macros``, ``grid`` and ``routing`` on the one before the net names were changed, with the same cells and wires.
All of them passed; ``antenna`` is not applicable on this kit.

::

  PASS  slack        36 of 36 items passed
  figures: period_ns=0.709 setup_slack_ns=0.029253 hold_slack_ns=0.005139
  PASS  clocks       10 of 10 items passed

The GDS was not run through the DRC and LVS decks, and power, IR drop, the bench and the other checks were not run.
The insertion delay meets the slice's 250 ps share with nothing to spare once OCV is counted, and the tree moves by up to 20 ps after small changes of the placement.

On eight threads the stages took 2 s (floorplan), 1 s (grid), 1 s (scan swap), 10 s (placement), 2 s (stitching), 5 s (repair), 10 s (setup repair), 6 s (clock tree), 27 s (repair behind the tree), 18 s (global route), 11 s (detailed route) and 3 s (fill and final files), with 11 s more for the GDS.
A second run gave the same DEF.

.. image:: R1_rast_slice_routed.png
   :width: 400
