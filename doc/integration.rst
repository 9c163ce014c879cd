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
