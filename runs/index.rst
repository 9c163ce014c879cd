Runs
====

One row for each run that decided something.
Setup figures are at SS with 5% OCV and 20 ps uncertainty; before clock tree synthesis clocks are ideal.
Figures that rest on the SRAM macros' typical-only Liberty are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - S1
     - rast_slice
     - 814f3bb
     - synthesis
     - met (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 51,406
     - 13,506
   * - S1
     - rast_top
     - 814f3bb
     - synthesis
     - met (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 64,385
     - 9,732 own
   * - P1
     - rast_slice
     - 814f3bb
     - placement and repair
     - -21.5
     - -40.7
     - -5.2
     - n/a
     - n/a
     - 63,320
     - 23,985 core
   * - P2
     - rast_top
     - 814f3bb
     - placement and repair
     - -1856.8
     - -6,695,920
     - -4.7
     - n/a
     - n/a
     - 117,107
     - 227,300 core
   * - R1
     - rast_slice
     - e732fb6
     - detailed route, fill and GDS
     - +26.2
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 73,288
     - 24,795 core
   * - P3
     - rast_top
     - e732fb6
     - placement and repair
     - -251.9
     - -254,943
     - -3.5
     - n/a
     - n/a
     - 101,596
     - 234,346 core
   * - P4
     - rast_top
     - 8ef2d04
     - placement and repair
     - -205.9
     - -44,441
     - -3.7
     - n/a
     - n/a
     - 115,143
     - 234,346 core
   * - R2
     - rast_slice
     - d623df2
     - detailed route, fill and GDS
     - +30.8
     - 0
     - +4.4 (FF)
     - 0
     - 0
     - 72,464
     - 24,795 core
   * - E1
     - rast_top
     - 853734f
     - synthesis and equivalence
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 77,225
     - n/a
   * - R3
     - rast_slice
     - 41cfd9f
     - detailed route, fill, GDS and views
     - +14.4
     - 0
     - +4.8 (FF)
     - 0
     - 0
     - 71,724
     - 24,795 core
   * - P5
     - rast_top
     - 63097c5
     - placement and repair
     - +1.3
     - 0
     - -4.2
     - n/a
     - n/a
     - 116,654
     - 234,346 core
   * - R5
     - rast_slice
     - efa6efe
     - ECO on the routed database, GDS and views
     - +14.4
     - 0
     - +7.1 (FF)
     - 0
     - 0
     - 72,673
     - 24,795 core
   * - R4
     - rast_top
     - efa6efe
     - detailed route (not closed), fill and GDS
     - -171.0
     - -131,225
     - -15.7 (FF)
     - 9.3% of the die over capacity
     - 130,536
     - 121,029
     - 234,346 core
   * - F1
     - rast_top with 8 x rast_slice
     - efa6efe
     - flat timing on the R4 and R5 layouts
     - -171.0
     - -132,168
     - -17.4 (FF)
     - n/a
     - n/a
     - n/a
     - 234,346 core
   * - W1
     - rast_slice
     - f8fc478
     - whole sign-off, SIGNOFF PASS
     - +19.7
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 72,673
     - 24,795 core
   * - W1
     - rast_top
     - b494407
     - whole sign-off (DRC stopped), SIGNOFF FAIL
     - -171.5
     - -119,200
     - -13.7 (FF)
     - 9.3% of the die over capacity
     - 130,536
     - 121,029
     - 234,346 core
   * - R6
     - rast_top
     - 49fdb93
     - detailed route (not closed), fill and GDS
     - -284.2
     - -158,003
     - -68.9 (SS)
     - 9% of the die over capacity
     - 136,167
     - 108,662
     - 241,247 core
   * - R7
     - rast_top
     - 263817d
     - detailed route (not closed), fill and GDS, with the clock trunk
     - -337.6
     - -208,304
     - -109.2 (FF)
     - 11% of the die over capacity
     - 130,524
     - 113,284
     - 241,247 core
   * - F2
     - rast_top with 8 x rast_slice
     - 263817d
     - flat timing on the R7 and R5 layouts
     - -337.6
     - -201,087
     - -156.6 (SS)
     - n/a
     - n/a
     - n/a
     - 241,247 core
   * - W2
     - rast_top
     - 263817d
     - whole sign-off with DRC to its end, SIGNOFF FAIL
     - -334.7
     - -180,300
     - -105.0 (SS)
     - 11% of the die over capacity
     - 130,524
     - 113,284
     - 241,247 core
   * - W3
     - rast_slice
     - 19bf699
     - whole sign-off repeated after the top's RTL change, SIGNOFF PASS
     - +19.7
     - 0
     - +6.7 (FF)
     - 0
     - 0
     - 72,673
     - 24,795 core
   * - S2
     - rast_slice
     - e407793
     - synthesis at 2 pixels per clock (53,757 at 4)
     - met (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 45,338
     - 12,829
   * - S2
     - rast_top
     - 067eefd
     - synthesis with the writeback chain in the outer channels
     - met (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 52,102
     - 9,805 own
   * - R8
     - rast_slice
     - 5518e31
     - routed at 2 pixels per clock with the revised pin walls (A7)
     - +17.5
     - 0
     - +2.7 (FF)
     - none short of tracks
     - 0
     - 63,267
     - 22,796 core
   * - W5
     - rast_slice
     - c1f8002
     - whole sign-off of the R8 slice, SIGNOFF PASS
     - +30.3
     - 0
     - +2.0 (FF)
     - none short of tracks
     - 0
     - 45,328 synthesized
     - 22,796 core
   * - I1
     - rast_top
     - 42d7660
     - IR only, on the R7 route with the strap band drawn in
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 241,247 core
   * - R9
     - rast_top
     - 6a8d116
     - global route (B3); detailed route stopped at pin access
     - -368.9
     - n/a
     - -136.6 (SS)
     - 8% of the die over capacity, up to 191%
     - n/a
     - 77,188 synthesized
     - 223,577 core
   * - R10
     - rast_top
     - 83fdc81
     - routed to GDS with four detailed routing passes
     - -373.5
     - n/a
     - -134.7 (SS)
     - 11.5% of the die over capacity, up to 312%
     - 227,433
     - 117,551
     - 223,577 core
   * - V1
     - rast_slice-b0
     - c1f8002
     - B0 ECO on the R8 slice; routing not closed, extraction refused
     - -64.5
     - n/a
     - +1.4 (FF)
     - n/a
     - 135
     - +2,242 cells
     - 22,796 core
   * - R11
     - rast_top
     - 8bfa0bd
     - final layout, route not closed
     - -265.7
     - -139,276
     - -113.0
     - 5.5% of the die over capacity, up to 150%
     - 15,556
     - 113,265
     - 223,577 core
   * - V2
     - rast_slice-b0
     - 3ef9e9a
     - B0 ECO on the R8 slice, five rounds routed clean; whole sign-off passes all but record
     - +6.3 (sign-off +20.0)
     - 0
     - +4.8 (FF; sign-off +3.8)
     - n/a
     - 0
     - +1,066 cells
     - 22,796 core
   * - R12
     - rast_top
     - 9ea8932
     - final layout, route not closed (figures only, database not kept)
     - -213.0
     - -119,066
     - -138.7
     - 5.3% of the die over capacity, up to 149%
     - 12,886
     - 113,349
     - 223,577 core
   * - R13
     - rast_top
     - 73f74a0
     - final layout, route not closed (figures only, database not kept)
     - -230.3
     - -161,866
     - -125.0
     - 7.1% of the die over capacity, up to 151%
     - 36,251
     - n/a
     - 223,577 core
   * - R14
     - rast_top
     - 10bde8c
     - final layout, route not closed
     - -213.3
     - -125,983
     - -117.8
     - 6.0% of the die over capacity, up to 148%
     - 16,607
     - 114,189
     - 223,577 core
   * - R15
     - rast_top
     - cafe189
     - final layout of R14's flow on a new machine, route not closed (R14's figures repeated)
     - -213.3
     - -125,983
     - -117.8
     - 6.0% of the die over capacity, up to 148%
     - 16,607
     - 114,189
     - 223,577 core
   * - R16
     - rast_top
     - 78445ce
     - final layout, route not closed
     - -225.7
     - -132,005
     - -102.5
     - 6.2% of the die over capacity, up to 147%
     - 38,996
     - 111,711
     - 223,577 core
   * - R17
     - rast_top
     - 78445ce with 261bbc4
     - final layout, route not closed; change taken out
     - -362.0
     - -238,229
     - -23.2
     - 8.5% of the die over capacity, up to 154%
     - 118,232
     - 116,808
     - 223,577 core
   * - R18
     - rast_top
     - 1288e63
     - final layout, route not closed
     - -176.0
     - -106,085
     - -111.1
     - 5.9% of the die over capacity, up to 145%
     - 15,000
     - 112,135
     - 223,577 core
   * - R19
     - rast_top
     - 5f99404
     - final layout, route not closed
     - -167.2
     - -77,680
     - -128.6
     - 5.8% of the die over capacity, up to 149%
     - 13,286
     - 112,135
     - 223,577 core
   * - R20
     - rast_top
     - eb0d04a, flow between it and c787ea0 (record)
     - detailed routing, route not closed
     - -255.9 (global route)
     - n/a
     - n/a
     - 4.1% of the die over capacity, up to 150%
     - 11,637
     - n/a
     - 223,577 core
   * - R21
     - rast_top
     - eb0d04a, flow between it and c787ea0 (record)
     - detailed routing, route not closed
     - -358.3 (global route)
     - n/a
     - n/a
     - 5.0% of the die over capacity, up to 152%
     - 10,943
     - n/a
     - 223,577 core
   * - R22
     - rast_top
     - c787ea0
     - final layout, route not closed
     - -229.7
     - -134,815
     - +6.4 (FF -44.0)
     - 4.8% of the die over capacity, up to 145%
     - 7,164
     - 96,151
     - 223,577 core
   * - R23
     - rast_top
     - 617ffef
     - final layout, route not closed
     - -198.8
     - -116,200
     - -54.6 (FF -66.9)
     - 4.5% of the die over capacity, up to 138%
     - 12,596
     - 98,788
     - 223,577 core
   * - W6
     - rast_top
     - c787ea0 (R22)
     - whole sign-off, SIGNOFF FAIL (20 checks pass)
     - -226.1
     - -130,800
     - met at SS, -47.7 at FF
     - n/a
     - 8 rule classes, 787 LVS shorts
     - 96,151
     - 223,577 core
   * - W7
     - rast_slice
     - 1d30d94 (R8 rebuilt)
     - whole sign-off, SIGNOFF PASS (29 checks)
     - +30.3
     - 0
     - +2.0 (FF)
     - n/a
     - 0
     - 45,328 synthesized
     - 22,796 core
   * - W7
     - rast_top
     - aeb2d72 (R23)
     - whole sign-off, SIGNOFF OPEN (24 checks pass, every miss listed)
     - -196.4
     - -113,800
     - -51.2 at SS, -67.1 at FF
     - n/a
     - 9 rule classes, 881 LVS shorts
     - 98,788
     - 223,577 core
   * - R24
     - rast_slice
     - 2ca0c58
     - routed with clock gate copies of at most 16 registers (T7)
     - +12.8
     - 0
     - +5.3 (FF)
     - 1.2% of the die above 100%, up to 111%
     - 0
     - 63,131
     - 22,796 core
   * - V3
     - rast_slice
     - 2ca0c58
     - B0 ECO on the R24 slice, 267 cells added, 264 resized, none moved
     - +6.9
     - 0
     - +5.0 (FF)
     - n/a
     - 0
     - +267 cells
     - 22,796 core
   * - R24
     - rast_top
     - 2ca0c58
     - final layout on the R24 slice, route not closed
     - -226.4
     - -83,522
     - -22.6 (FF -54.5)
     - 4.2% of the die over capacity, up to 143%
     - 7,114
     - 96,441
     - 223,577 core
   * - W8
     - rast_slice
     - 2ca0c58 (R24)
     - whole sign-off, SIGNOFF PASS (28 checks, record written)
     - +17.5
     - 0
     - +4.8 (FF)
     - n/a
     - 0
     - 45,328 synthesized
     - 22,796 core
   * - W8
     - rast_slice-b0
     - ece1e2e (V3)
     - whole sign-off, SIGNOFF PASS (29 checks, record written)
     - +17.5
     - 0
     - +4.2 (FF)
     - n/a
     - 0
     - 45,328 synthesized
     - 22,796 core
   * - W8
     - rast_top
     - ece1e2e (R24)
     - whole sign-off, SIGNOFF FAIL on parasitics (2 open nets, row added after; alone then OPEN), 23 checks pass
     - -210.7
     - -84,580
     - -24.6 at SS, -61.7 at FF
     - n/a
     - 9 rule classes, 678 LVS shorts, 2 opens
     - 96,441
     - 223,577 core
   * - V4
     - rast_top
     - 571e152
     - B0 ECO on the R24 top: its only round (10,152 cells added or resized, 358,261 router markers after it) taken back, so the B0 top is the R24 layout
     - -226.4
     - -89,755
     - -27.6 at SS, -59.5 at FF
     - n/a
     - 7,114 (R24's routes)
     - +0 cells
     - 223,577 core
   * - D1
     - all four layouts
     - 84e223e
     - metal spacing floor on the whole die (make metal-space); sign-off's drc alone with --seed 1 on the R24 top
     - n/a
     - n/a
     - n/a
     - n/a
     - slice and B0 slice 0 gaps; top and B0 top 403 gaps on M2 to M7, 23 on M3
     - n/a
     - n/a
   * - W9
     - rast_top-b0
     - 571e152 (V4)
     - whole sign-off, SIGNOFF FAIL on levels alone (the B0 slice's GDS not yet judged on this build), 23 checks pass, every other failing check a listed miss
     - -210.7
     - -93,090
     - -29.6 at SS, -66.7 at FF
     - n/a
     - 9 rule classes, 678 LVS shorts, 2 opens
     - 96,441
     - 223,577 core
   * - W9
     - rast_slice-b0
     - 3bb853a (V3 counts, rebuilt)
     - whole sign-off, SIGNOFF PASS (30 checks); then the B0 top's levels check alone passes
     - +17.5
     - 0
     - +4.2 (FF)
     - n/a
     - 0
     - 45,328 synthesized
     - 22,796 core
   * - W9
     - rast_slice
     - 093cae6 (R24)
     - whole sign-off on this build, SIGNOFF PASS (29 checks)
     - +17.5
     - 0
     - +4.8 (FF)
     - n/a
     - 0
     - 45,328 synthesized
     - 22,796 core
   * - D2
     - all four layouts
     - 26565a4
     - M2 and M3 spacing by edge length on the whole die (make short-edge), and both spacing decks inside sign-off's drc check
     - n/a
     - n/a
     - n/a
     - n/a
     - slice and B0 slice 0 pairs; top and B0 top 275 M2.S.4 and 59 M3.S.4 pairs
     - n/a
     - n/a
   * - W10
     - rast_slice
     - 26565a4 (R24)
     - whole sign-off with both spacing decks in its drc check, SIGNOFF PASS (29 checks)
     - +17.5
     - 0
     - +4.8 (FF)
     - n/a
     - 0
     - 45,328 synthesized
     - 22,796 core
   * - W10
     - rast_slice-b0
     - 26565a4 (V3 counts, rebuilt)
     - whole sign-off with both spacing decks in its drc check, SIGNOFF PASS (30 checks)
     - +17.5
     - 0
     - +4.2 (FF)
     - n/a
     - 0
     - 45,328 synthesized
     - 22,796 core
   * - W11
     - rast_top
     - b7847a7 (R24)
     - make signoff as one command (24 steps, 0 failed, exit 0); the top's whole run, SIGNOFF OPEN (23 checks pass, every failing check a listed miss, the own spacing decks' items in its drc check)
     - -210.7
     - -84,580
     - -24.6 at SS, -61.7 at FF
     - n/a
     - 9 rule classes on windows, 403 floor gaps, 332 short-edge markers, 678 LVS shorts, 2 opens
     - 96,441
     - 223,577 core
   * - W11
     - rast_top-b0
     - b7847a7 (V4)
     - whole run in make signoff after the B0 slice's, SIGNOFF OPEN (24 checks pass)
     - -210.7
     - -93,090
     - -29.6 at SS, -66.7 at FF
     - n/a
     - as the top in W11
     - 96,441
     - 223,577 core
   * - W11
     - rast_slice, rast_slice-b0
     - b7847a7 (R24, V3 counts)
     - whole runs in make signoff, SIGNOFF PASS (29 and 30 checks)
     - +17.5
     - 0
     - +4.8 and +4.2 (FF)
     - n/a
     - 0
     - 45,328 synthesized
     - 22,796 core
   * - D3
     - rast_slice, rast_slice-b0, rast_top, rast_top-b0
     - 6dcbf50 (R24, V3, V4)
     - spacing decks reading pin shapes on datatype 251, on each final GDS
     - n/a
     - n/a
     - n/a
     - n/a
     - slices 0; tops 403 floor gaps and 334 short-edge pairs, as D1 and D2; kit deck with --seed 1 on the top as D1
     - n/a
     - n/a
   * - W12
     - rast_slice, rast_slice-b0
     - 6dcbf50 (R24, V3 counts)
     - whole runs with the mended decks, SIGNOFF PASS (29 and 30 checks)
     - +17.5
     - 0
     - +4.8 and +4.2 (FF)
     - n/a
     - 0
     - 45,328 synthesized
     - 22,796 core
