R11: the top with the chain storage moved out of the head and one-hot buffer selects
====================================================================================

R10 showed the head's logic filling the channels around column 0 and its nets filling every cut there.
R11 changes three things in the top's RTL and nothing in the floorplan or the flow settings:

* the chain stages hold 4 words at column 0 and 3 words at columns 1 to 3 (were 6 and 2), which covers the same credit loops (specification, section Writeback) with 1,024 fewer bits beside the head;
* the head rows' beat halves and the stages' entries load from one-hot enable registers that do not wait for the word's valid, and the beat and the stage's output word are AND-OR selected by one-hot read registers, so no pointer decode lies ahead of the selects' fanout over 256 or 512 bits;
* the RTL joins the slices' scan chains in the order the flow stitches them, so each slice's ``scan_in`` has the same driver in the RTL and the netlist.

The bench passes all 24 runs at 2 and 4 pixels per clock; ``test=store`` takes 11,537 cycles as before (``writeback_tile_cycles`` 127, ``write_port_occupancy`` 0.994, were 128 and 1.000).
With three words in every stage it took 11,649 cycles, so column 0 keeps one word more.

==========================================  ===============================  ===============================
figure                                      R10                              R11
==========================================  ===============================  ===============================
cells synthesized / registers               77,188 / 24,712                  75,784 / 25,312
head region at placement / after repair     77.5% / 93.1%                    72.5% / 87.9%
global route over capacity                  11.5% of the die, up to 312%     5.5% of the die, up to 150%
track budget cuts over 60%                  14 of 34, worst 123.2%           15 of 34, worst 120.4%
router markers after detailed routing       227,433 (4 passes)               15,556 (3 passes)
setup WNS / TNS at SS, extracted            -373.5 ps / -334.8 ns            -265.7 ps / -139.3 ns
setup WNS at FF                             -82.5 ps                         -25.0 ps
hold WNS at SS / FF                         -134.7 / -123.4 ps               -113.0 / -113.7 ps
flip-flop skew at SS                        228.1 ps                         146.6 ps (277.5 ps with OCV)
insertion delay at SS                       643.8 to 871.9 ps, 915.5 OCV     615.7 to 762.3 ps, 800.4 OCV
slowest clock edge                          160.6 ps                         133.7 ps
hold buffers / SLVT                         1.24% / 10.8%                    0.25% / 8.4%
cells routed                                117,551                          113,265
==========================================  ===============================  ===============================

The figures are the layout checks (``make layout-checks-rast_top``) and the track budget on the final layout at the commit of this record.
Global route:

::

  [INFO GRT-9011] Tightest area (11.4, 198.4) (13.7, 200.6) um: 150% of what detailed routing can fill; 5.5% of the die is above 100%.

The worst setup paths on the global route run from the head rows' read selects to the write data port registers (-338.7 ps there), with about 450 ps in the selects' buffer trees over the spread beat buffer and the launching registers clocked about 117 ps after the port registers.
A variant with a register copy of every select for each 64 bits (run at global route only) moved WNS to -293.3 ps but TNS to -207.8 ns and overflow to 6.3%, for 2,100 more cells, so it was not kept.
A variant that also gave the head the spine over column 1 (run at global route only) came to 9.0% over, up to 614%, and -533.6 ps, since the head's nets grew longer.
A variant that routes the register trees' upper nets on M6 and M7 (global route only, on this placement) gave -313.0 ps and hold -165.6 ps, so the head's clock skew does not come from those nets' detours alone.

Of the router markers, 9,400 lie in the west channel and over column 0, and 2,069 shorts lie on M5 and M6 at the spine and outer edges of slices 2, 3, 6 and 7, where top wires meet the slice abstract's blockages (1,419 shorts with a slice in all, 2,660 with a supply net, 3,157 between signal nets).
The next steps are the head's clock balance, the select trees behind the write data port, and the slice-edge shorts.

The routed picture is ``R11_rast_top_routed.png``.
