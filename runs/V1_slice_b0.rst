V1: the B0 ECO on the slice at 2 pixels per clock
=================================================

The B0 ECO (``make eco-b0-rast_slice``) ran on the routed A0 database of the R8 slice, with the B0 constraints: hold uncertainty 10 ps and data transition 90 ps.
What the tighter figures broke, on the A0 layout's extracted wires:

::

  setup worst slack 25.8 ps
  hold at FF: 38 endpoints, worst -2.3 ps (register 38)
  slew at SS: 481 pins, worst 27.6 ps over (buffer 348, hold_buffer 1, logic 111, macro 1, register 20)
  slew at FF: 2 pins, worst 1.6 ps over (buffer 2)

The ECO added 983, 859 and 400 cells in its three rounds (2,242 in all, none resized or moved), and each round's routing stopped short of a clean route:

::

  [WARNING DRT-9910] 24 violations are left after 10 rounds; this call does not close the route.
  [WARNING DRT-9910] 33 violations are left after 14 rounds; this call does not close the route.
  [WARNING DRT-9910] 135 violations are left after 12 rounds; this call does not close the route.

After the third round setup stood at -64.5 ps and 40 pins at SS were still over 90 ps, worst by 66.7 ps, and the finish stage's extraction refused the layout (``RCX-0577``, 93 faults, nets touching metal of another net), so no B0 slice stands.
On the slice at 4 pixels per clock the same ECO had needed 581 buffers and routed clean (0 of 75,756 instances moved).
The revised slice has four times the slew misses, most on buffers of long nets, and its buffers land in denser regions; the next attempt sizes drivers up before it adds buffers and closes the route before each round's extraction.
The picture of its last routed round is ``V1_rast_slice_b0_routed.png`` (database ``11_eco``).
