Jalandhar-RAST integration notes
================================

These notes are for the chip integration team.
Port behaviour is in the interface specification (Jalandhar-RAST interface), and formats are in the specification.

Clocks
------

* ``clk`` runs at 1.41 GHz (709 ps) and enters at the southwest corner of the block, next to the clock source.
  The block has no generated or divided clock.
* ``ring_clk`` runs at 200 MHz and is asynchronous to ``clk``.
* In scan shift both clocks run at 100 MHz with ``scan_en`` at 1.
  At-speed capture uses the functional timing.

Resets and link partners
------------------------

Each clock domain has its own reset, ``rst_n`` for the core and ``ring_rst_n`` for the ring, active low.
Assertion may be asynchronous at the pin.
Release needs no timing relation to the clock, because both resets are synchronized inside.
A reset pulse of two cycles of its own clock or more always resets its domain completely; a shorter one may be missed, and then has no effect.

A reset domain includes the block's link partners:

* The fabric interconnect slave ports behind ``fab_ar*``, ``fab_r*``, ``fab_aw*``, ``fab_w*`` and ``fab_b*`` must be reset with ``rst_n``.
  An AXI4 link must reset at both ends together, or beats and responses of aborted transactions are taken as new ones after reset.
* The eight shader clusters behind ``sh0_*`` to ``sh7_*`` must be reset with ``rst_n``, for the same reason.
* The ring neighbours must be reset with ``ring_rst_n``.

A core reset alone aborts the running frame and leaves the ring registers as they are.
A ring reset alone clears the ring registers and leaves the core rendering to the end of its frame.

Memory rules for software
-------------------------

* The bin table, records and both surfaces lie in the 40-bit fabric address space.
* Bin table and records are 32-byte aligned.
  Surface bases and pitches are multiples of 128 bytes.
* The block writes each tile row as one 128-byte burst and writes nothing outside ``SURFACE_SIZE``.
* Frame registers can be written only while STATUS.busy is 0.

Ring
----

The block is ring node 0x21.
It forwards every flit one ``ring_clk`` cycle later and answers its own requests in the same slot.
Ring input and output delays are budgeted at 2.5 ns against ``ring_clk``.

Port timing
-----------

Input and output delays are counted from the mean clock arrival at the block's port registers, with a minimum of 0:

=====================  ===========
ports                  budget
=====================  ===========
``fab_*``              390 ps
``shN_*``              285 ps
``ring_in_*``          2.5 ns
``ring_out_*``         2.5 ns
=====================  ===========

Every output comes from a flip-flop and every data and valid input goes into a flip-flop.
The ready inputs (``fab_arready``, ``fab_awready``, ``fab_wready`` and ``shN_q_ready``) are the exception: each drives the load enable of its channel's output registers, because a sender must know in the same cycle that its word was taken.

Scan
----

``scan_in[7:0]`` and ``scan_out[7:0]`` carry eight ``clk`` chains, and ``scan_in[8]`` and ``scan_out[8]`` one ``ring_clk`` chain, all on the west edge.
Each ``clk`` chain enters the south row's slices from west to east, then the north row's from east to west, and then the top's own flip-flops, ending at ``scan_out`` on the west edge, so each slice's scan input is driven as in the RTL.
ASAP7's scan flip-flop has an inverting output, so a chain may invert; the scan shift simulation gives each chain's length and sense.

Steppings
---------

A0 is the design as built.
B0 is an ECO on each level's routed A0 database for a later reliability review, which raises the hold uncertainty from 5 ps to 10 ps and lowers the data transition limit from 120 ps to 90 ps; the clock transition limit stays at 60 ps, and the setup targets are unchanged.
Logic, macros, outlines, pins, pin order and the clock tree are the same in both steppings, so a top integrates either slice in the same place, and the B0 netlist is the A0 netlist with cells added, resized or changed in threshold voltage.

* The B0 constraints (``constraints/LEVEL-b0.MODE.sdc``) read the A0 constraints and tighten them; modes and port budgets are unchanged.
* The B0 views (LEF, and Liberty at SS, TT and FF) are written from the B0 layout with the B0 constraints, and a top built for B0 reads them with the B0 slice's GDS.
* Each stepping has its own sign-off configuration, ``signoff/LEVEL.toml`` and ``signoff/LEVEL-b0.toml``, with the same limits; the B0 one holds a frozen table against the A0 database.
