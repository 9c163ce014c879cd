W5: whole sign-off of the slice at 2 pixels per clock
=====================================================

The whole sign-off command ran on the R8 slice (layout A7, the abstract's M3 blockage cut back afterwards, which changes no layout) with ``--record``, at -j 8 in 18.5 minutes.

::

  PASS  design       14 of 14 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  electrical   13 of 13 items passed
  PASS  clocks       10 of 10 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        2 of 2 items passed
  SIGNOFF PASS rast_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===========================================  ===============================================
item                                         result
===========================================  ===============================================
setup at SS, func                            +30.3 ps (record setup ``s2_step_y`` to ``next_origin``)
hold at SS / FF, func                        +12.4 ps / +2.0 ps (row buffer scan inputs)
slew at SS                                   0 pins over; worst 114.3 ps against 120 ps
clock pin slew at TT                         32.5 ps against 60 ps
port registers off their mean                16.7 ps at SS against 35.45 ps
IR drop                                      0.68% on VDD, 0.51% on VSS, against the slice's 1.0%
LVS                                          0 shorts, 0 of 66,571 nets open
throughput figure                            16.0 pixels per clock (``test=workload``)
synthesized cells                            45,328
die                                          22,796 um2 (150.768 x 151.2 um)
===========================================  ===============================================

The run before it (W4, the same layout without ``--record``) passed every check but ``record``, whose figures were still those of the slice at 4 pixels per clock (32 pixels per clock, 53,245 cells, 24,795 um2).
``runs/signoff.csv`` now holds this run's figures.
The layout it judged is pictured in ``R8_rast_slice_routed.png``.
