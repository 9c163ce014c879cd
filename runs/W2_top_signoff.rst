W2: whole sign-off run of the R7 top
====================================

The sign-off command was run whole on the R7 top at commit ``263817d``, both modes (func, shift)
at the slow, typical and fast corners, with 12 cores.
Its DRC check ran to its end this time: 497 of the die's 2,484 windows in about 60 minutes.

::

  PASS  lock, size, structure, design, bench, placement, coverage, crossings, gatesim, mutants
  PASS  grid, corners, macros, exceptions, constrained, sdc, power
  OPEN  rtl          error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
  OPEN  equiv        fail macros: 64 of 4232 macro inputs differ from the synthesised netlist:
                     g_slice[7].u_slice/scan_in[0], ...
  OPEN  parasitics   fail SS: 1 of 117542 loaded nets have no or partial parasitics: net32803
  OPEN  electrical   fail slew/func/SS: 5471 pins over; worst rebuffer76491/A 0.3643 ns (at most 0.12)
                     fail port_buffers: 56 ports meet logic with no buffer or pad between: sh0_q_data[22], ...
  OPEN  slack        fail setup/func/SS: -0.33472 ns, u_rec_spine.rec_data[980] to u_rec_spine.rec_data[724];
                     3649 of 52700 endpoints miss
                     fail hold/func/SS: -0.10498 ns, fab_rdata[215] to u_feeder.r_data[215]
                     fail hold/func/FF: -0.096065 ns, fab_rdata[14] to u_feeder.r_data[14]
                     fail setup/shift/SS: -0.19917 ns, u_ring_node.color_pitch[15] to u_crossing.color_pitch[15]
  OPEN  lvs          fail shorts: 1491 shorts; fail opens: 1 of 117652 nets open: net32803
  OPEN  drc          3 of 12 items passed; M4.S.2 5589, M6.S.2 5977, V6.S.1-2-3 6187, M5.S.2 1721,
                     V5.S.1-2-3 1283, M7.S.2 757, V4.S.1-2-3 604, M2.S.6 26, M3.S.6 12
                     note: the deck ran on 497 of the die's 2484 windows
  FAIL  clocks       fail port_skew/func/SS/clk: 0.067109 ns (at most 0.03545),
                     u_gather.w_skid_data[373]$_DFF_P_/CLK at 0.7227, mean 0.6556
  OPEN  ir           fail drop/VDD: 6.037 % (at most 1.5), 42.3 mV at g_slice[5].u_slice (259.282, 308.213)
                     fail drop/VSS: 4.3677 % (at most 1.5), 30.6 mV at g_slice[2].u_slice (428.193, 43.686)

Causes
------

* Slack, electrical slew, parasitics, LVS, DRC and the router's rule classes follow from the
  route that does not close (runs R6 and R7, design review R19).
* The 56 unbuffered ports are shader outputs that slice 0 drives: the flow buffers the top's input
  ports only, and in R4 the placement repair had buffered these nets.
* The port skew miss is one write-data skid register, whose gate's tree comes late after routing.
* The static drop of the top's own cells is at most 1.53% on VDD and 1.12% on VSS; the worst
  nodes are the eight slices' own supply nodes, all at 6.0% on VDD.
  The same grid, rebuilt on the R4 layout and solved with the W1 inputs, had dropped 0.88% with the
  slices included, so the slices' connection to the grid in the wider R7 floorplan is suspect; the
  cause was not found in this run.
* The RTL check did not run: its reader keeps the chain stage entries, each written through a
  clock gate of its own, as one memory with several write clocks, which it cannot map.
  The project's own proof of the routed top with its chains (``make equiv-rast_top``) passes.
* The equivalence check's 64 slice scan inputs stay a ``tool:`` row: sign-off 1.6d was tried with
  the slices' pins named under ``[[inserted]]`` and refused them (``matches no port of the final
  netlist``).

Each miss stands in ``signoff/pending`` with its figure.
W2 changes no layout; the layout judged is pictured in ``R7_rast_top_routed.png``.

The levels check failed only because the slice's whole run W1 predated the top's RTL change; after
the slice's run was repeated (W3), the top's levels check passes when run on its own.
