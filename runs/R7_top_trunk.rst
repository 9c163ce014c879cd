R7: top clock trunk
===================

R7 takes the R6 top again from synthesis with the plan's clock trunk, on the views of the R5
slice (commits ``0c1b17c`` to ``263817d``).

Trunk
-----

A chain of 41 placed SLVT inverters (INVx13, at most 120 um apart) runs from the southwest pin
up the west channel to the spine, along it to the middle of the columns, and as a balanced tree
to each column, on M6 and M7 with a rule of twice the width and spacing.
Each column ends in a slice tap for its two slice clock pins and in feeds to register taps: one
in the spine at the column and one for each half of each vertical channel where it meets the
spine.
The tree builder builds SLVT trees below the register taps, and delay cells hold each tree 15 ps
after the slice registers, which the slice's timing view clocks 205 ps after its pin.
On the R4 database the trunk clocked every flip-flop of the block within 463 to 487 ps after
its repair, 24 ps apart, against 604 to 618 ps, and left fewer hold buffers (2,214 against
2,624).

The tree builder balances no gated branch against the rest of its tap.
The first R7 tree clocked the registers behind the top's clock gates up to 865 ps, against
489 ps for the others:

* the gather row buffers spread over the whole head, and the tree behind each of their 16 gates
  took about 300 ps, so they load through multiplexers again (commit ``784eb6f``);
* column 0's chain stages had spread over the head as well; they now take the column channel
  east of column 0 (commit ``263817d``);
* the trunk's balance rounds measure each gate's registers, give an early gate delay cells and
  move a late one up its tap's tree.

At the clock tree stage the slices' registers were then clocked at 478 to 481 ps and the top's
register groups at 489 to 567 ps.

Route
-----

::

  GRT-9012  11% of the die asks for more than detailed routing can fill, up to 233% near (282.7, 181.3) um
  DRT-9910  130524 violations are left after 6 rounds; this layout does not close.

The routes of the trunk and the register trees detour through the overflowed spine as the data
does, so the routed tree comes 120 to 150 ps later than at the clock tree stage, and unevenly.
The worst hold paths run from ``fab_rdata`` to the feeder's read data registers, whose clock
comes about 100 ps after the arrival that the input budgets count from.

Results
-------

====================================  =================  =================  =================
figure                                R4                 R6                 R7
====================================  =================  =================  =================
cells of the top's own                121,029            108,662            113,284
router markers                        130,536            136,167            130,524
global route over capacity            9.3%, up to 262%   9%, up to 245%     11%, up to 233%
setup WNS at SS                       -171.0 ps          -284.2 ps          -337.6 ps
setup TNS at SS                       -131.2 ns          -158.0 ns          -208.3 ns
hold WNS at SS / FF                   -4.1 / -15.7 ps    -68.9 / -68.0 ps   -100.6 / -109.2 ps
insertion at SS                       629.0 to 675.9 ps  587.2 to 680.6 ps  593.7 to 720.7 ps
flip-flop skew at SS                  46.9 ps            93.4 ps            127.0 ps
slowest clock edge                    83.8 ps            116.6 ps           125.6 ps
hold buffers                          1.12%              3.12%              0.43%
SLVT cells                            9.2%               12.5%              15.7%
====================================  =================  =================  =================

Figures are from the flow's final timing on extracted parasitics and from the project's layout
checks.
The trunk met its targets at the clock tree stage but not after routing, since the spine that
it runs along is the overflowed part of the die (design review R19).
The routed picture is ``R7_rast_top_routed.png``.
