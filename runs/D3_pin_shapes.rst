D3 and W12: pin shapes in the spacing decks, and the slices' sign-off with the mended decks
============================================================================================

Both runs are on the layouts that ``make`` rebuilt from commit ``6dcbf50`` on a new build folder: the slice's and the top's final DEFs are the same files as R24's (SHA-256 ``6330f194...`` and ``f6ccda36...``), and the B0 ECO of both levels gives V3's and V4's results again.

D3: pin shapes read on datatype 251
-----------------------------------

The project's two spacing decks (floorplan and clocking note, Metal spacing) read each metal as its drawn shapes and its pin shapes together, but took the pin shapes from datatype 16, which no layout of the project holds.
The platform's KLayout technology writes routing on datatype 0, labels on 2 and pins on 251, and the final GDS of both levels holds metal on those three datatypes alone, so neither deck read a pin shape.
In the slice every pin shape lies on drawn metal.
The R24 top has ten port pin shapes at its west edge with no drawn metal under them, which neither deck judged:

==========  ======  ==============  ======================================  ==========================================
metal       count   size (nm)       place (um)                              nearest drawn metal of the same layer
==========  ======  ==============  ======================================  ==========================================
M4          6       84 x 24         x = 0 to 0.084; y = 155.568 to 155.880  24 nm (two of them; floor 24 nm); the
                                    and 211.008 to 211.320                  other four none within 50 nm
M6          4       70 x 32         x = 0 to 0.070; y = 155.532 to 155.948  32 nm (one of them; floor 32 nm); the
                                    and 211.020 to 211.052                  other three none within 50 nm
==========  ======  ==============  ======================================  ==========================================

The ten are the pins of the fabric inputs ``fab_rid[3:0]``, ``fab_rresp[0]``, ``fab_rlast`` and ``fab_bid[3:0]`` (found by their places in the final DEF's pin list), none of which has a load in the final netlist, so the router draws no wire to them.
The distances come from a KLayout script run once on the R24 top's GDS for this record (pin shapes on datatype 251 less the drawn metal on 0, and the drawn shapes near each); it is not a project check.

Both decks now read datatypes 0 and 251 (commit ``6dcbf50``), and each bad case holds a pin shape with no drawn metal under it, too close to a wire:

* the floor's case, an 84 x 24 nm M4 pin shape on 40/251 standing 20 nm from a drawn wire (floor 24 nm), and a pin shape lying on a wire;
* the short edges' case, an 84 x 18 nm M2 pin shape on 20/251 whose end stands 20 nm from a long wire (M2.S.2, 25 nm), and a pin shape lying on a wire's end.

With the decks as they were at ``620bba2`` and the new cases, both bad cases fail, as they should:

.. code-block:: text

   FAIL  metal_space_bad-metal_space-M3 2 gaps, first by x at (0.024, 1.000); (0.409, 0.994) um, ...
   pass  metal_space_bad-metal_space-M4 0
   metal-space-bad: not exactly the two M3 gaps and the M4 pin gap
   pass  short_edge_bad-short_edge-M2.S.2 0
   short-edge-bad: not exactly one gap in each of M2.S.1 M2.S.2 M2.S.4 M3.S.2 M3.S.3 M3.S.4 M3.S.5

With the mended decks both pass:

.. code-block:: text

   FAIL  metal_space_bad-metal_space-M3 2 gaps, first by x at (0.024, 1.000); (0.409, 0.994) um, ...
   FAIL  metal_space_bad-metal_space-M4 1 gaps, first by x at (0.045, 3.034) um, ...
   metal spacing check fails the two M3 gaps and the M4 pin shape's gap of the bad case, and passes
   the wires 18 nm apart and the pin on a wire
   FAIL  short_edge_bad-short_edge-M2.S.2 1 gaps, first by x at (0.094, 4.009) um, ...
   short edge check fails one gap in each of M2.S.1 M2.S.2 M2.S.4 M3.S.2 M3.S.3 M3.S.4 M3.S.5, and
   passes the rest of the case

``make metal-space-NAME short-edge-NAME`` with the mended decks, on all four layouts of this build (38 minutes at four threads, one after the other), gives the figures of D1 and D2 again: no gap and no pair in the slice and the B0 slice, and in the top and the B0 top each 403 gaps under the floor (M2 38, M3 23, M4 43, M5 35, M6 205, M7 59) and 334 short-edge pairs (M2.S.4 275, M3.S.4 59), with the same first places:

.. code-block:: text

   open  rast_top-metal_space-M4 43 gaps, first by x at (25.995, 165.948); (79.953, 173.388); ... (listed in signoff/pending)
   open  rast_top-metal_space-M6 205 gaps, first by x at (13.236, 175.004); (13.936, 163.996); ... (listed in signoff/pending)
   open  rast_top-short_edge-M2.S.4 275 gaps, first by x at (4.590, 58.941); (5.670, 76.221); ... (listed in signoff/pending)
   open  rast_top-short_edge-M3.S.4 59 gaps, first by x at (93.465, 168.318); (107.361, 169.665); ... (listed in signoff/pending)

So the ten pin shapes stand at or beyond the floor, and no gap was hidden in the layouts; the pending rows, the README and the earlier run records keep their figures.

.. figure:: D3_rast_top_west_pins.png
   :width: 480

   The R24 top's west edge, x = -0.1 to 0.45 um, y = 155.45 to 156.0 um: drawn M4 (blue, hatched), M4 pin shapes on datatype 251 (red) and M6 pin shapes on 251 (magenta), none of the six with drawn metal under it; the middle M4 pin shape stands 24 nm below the wire above it.

W12: the slices' whole sign-off with the mended decks
-----------------------------------------------------

``make signoff-rast_slice SIGNOFF_CORES=8`` took 23 minutes and ``make signoff-rast_slice-b0 SIGNOFF_CORES=8`` 38 (beside the kit deck's run on the top, below); in each, the drc check runs both mended decks as its own rules on the whole GDS:

.. code-block:: text

   PASS  drc          5 of 5 items passed, 1097 s
   (items) own/short_edge_space: 10 rules ran; own/metal_space: 9 rules ran; gds/wires; gds/cells;
           deck: ran 258 rules (on 52 of the die's 256 windows)
   SIGNOFF PASS rast_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rast_slice-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup +17.5 ps at SS and hold +4.8 ps (slice) and +4.2 ps (B0 slice) at FF, as in W8 to W11.
The top and the B0 top had no whole run with the mended decks: their own decks' figures are those of ``make metal-space`` and ``make short-edge`` above, equal to W11's items.

.. figure:: R24_rast_slice_routed.png
   :width: 480

   The slice that W12 judged: the R24 layout, rebuilt on this build with the same final DEF.

The kit's deck again, on the top
--------------------------------

``signoff run signoff/rast_top.toml --only drc --seed 1`` on the R24 top, with the mended decks inside it, took 75 minutes (sign-off command 1.6d).
It ran the kit's deck on 456 of the die's 2,278 windows and gives D1's 9 rule classes with D1's counts (M2.S.6 7, M3.S.6 1, M4.S.2 586, M5.S.2 144, M6.S.2 448, M7.S.2 108, V4 51, V5 75, V6 386), beside the own decks' 403 floor gaps and 332 short-edge markers (M2.S.4 273, M3.S.4 59).
Its 457 markers of other rules between x = 116 and 121 um and y = 163 and 168 um (in ``drc/violations.txt``: V5.M6.AUX.2 237, M4.S.5 52, V4.M5.AUX.2 48, LIG.S.4-5 37, M1.S.2 37 and 46 more, most of them in rules that stock blocks break too) show that the window around the 8 nm M3 gap at (118.809, 165.303) um was judged again, and it holds no M3 marker there:

.. code-block:: text

   fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (134.49, 170.47) in rast_top
   note: the deck ran on 456 of the die's 2278 windows; --seed draws others
   SIGNOFF PARTIAL rast_top (not signed off): 0 passed; open: drc

So the pending row ``signoff-drc-short_edges``, whose reason starts with 'tool:', stays as it was, with the project's two decks standing in.

What stays open
---------------

* The top's route, from which every miss of the top and the B0 top follows, the 403 floor gaps and 334 short-edge pairs among them (design review R19, run R24).
* The kit deck's rules other than spacing are judged on a share of a large die's windows, and M1's short-edge rules, the tip-to-side rule at ends of 24 to 36 nm and the corner rule on no whole die (``tool:`` row ``signoff-drc-short_edges``).
