R8: the slice at 2 pixels per clock with its pins on both long edges
====================================================================

The slice was synthesized at 2 pixels per clock (45,338 cells, run S2) and laid out with the revised pin walls: the spine's pins spread over the whole north edge at six tracks or more, the record SRAMs 15 um below that edge, and the shader link and writeback pins on the south edge at three tracks or more, west and east of the depth banks, with M3 taking 118 of them where M5 runs out.
The core is sized from synthesis at 62% as before, and came out 150.768 x 151.2 um (61.7%) against 157.248 x 157.68 um at 4 pixels per clock.

Flow figures
------------

The layout runs were made at the same thread count and repeat exactly; each row changes one thing against A1.

====  ============================================  ========  ==========  =========  ===========  ===========  ==============
run   change                                        setup     hold SS/FF  skew       insertion    clock edge   macro lead
====  ============================================  ========  ==========  =========  ===========  ===========  ==============
A1    pins and macros of the revised plan           +25.0     +12.7/+2.1  36.3       206.8-243.1  62.7         23.6-52.0
A2    far-reaching tree buffers sized to BUFx24     -199.4    -7.8        76.8       207.6-284.4  183.4        29.5-54.5
A3    row buffer slots gated in halves (RTL)        +32.6     +21.2       53.7       252.4-306.1  107.9        24.1-49.4
A4    as A3, half-slot gates ICGx8DC                +15.2     +21.8       64.9       244.6-309.5  113.7        30.6-44.2
A5    A1 with tree wires buffered above 60 um       -25.9     +17.5       64.5       232.0-296.5  66.5         26.4-52.6
A6    A1 again                                      +25.0     +12.7/+2.1  36.3       206.8-243.1  62.7         23.6-52.0
A7    A6 with the routed clock edge repair (ECO)    +17.5     +12.6/+2.7  58.6       206.8-265.5  55.5         23.6-52.0
====  ============================================  ========  ==========  =========  ===========  ===========  ==============

Setup and hold are the worst slacks in ps at SS on extracted wires after the flow's ECO stage, skew and insertion in ps at the flip-flops at SS, the clock edge the slowest transition in ps on any clock pin at SS (limit 60 ps), and the macro lead the range in ps by which the macro clock pins come ahead of the register mean (aim 25 to 55 ps).

In A1 the slowest clock edges, 62.7, 62.7, 60.6 and 59.2 ps, were at the inputs of the leaf buffers under one clock gate of the writeback row buffer (``gen_upper[3]``), behind its two first-level buffers.
Each 128-bit slot of that buffer takes half its bits from the west banks and half from the east ones and sends them to pins at one end of the south edge, so its registers and its gate's tree spread over the slice.
Sizing the far-reaching tree buffers up (A2) loaded the gates' outputs, and the following repair and legalization broke the tree.
Gating each slot in halves by quad parity, with the writeback pins of even quads' pixels on the west and odd quads' on the east (A3, A4), should have kept each half on one side, but the tree builder made deeper trees under the 54 gates, 250 to 310 ps, with edges up to 114 ps; that change was taken back.
Buffering the long tree wires (A5) added 30 to 50 ps of latency and broke the skew.
A6 is A1 again, the same layout to the bit.

A second reading of A6 found why the edge is slow: the first-level net under that gate, ``clknet_1_0__f__016315_``, drives six leaf buffers over 48 x 46 um, 94 um of half-perimeter but 111 um routed on M4 and M5, and its driver's own edge is 43 ps, so the wire makes most of the 62.7 ps.
Placement's estimate had put that net at 51 ps, and routing detours such tree nets by 20 to 35% beyond what the tree builder sees, differently from run to run.
So the repair belongs on the routed database: the ECO stage (A7) now reads the routed clock nets, and a net whose loads see an edge within 3 ps of the limit moves its far loads, those beyond half its reach from the driver, behind a new tree buffer at their centre, and both nets are routed again with every other cell and wire kept.
On A6 it moved 3 of the 6 leaf buffers behind ``clock_edge_1``, and the slowest clock edge fell to 55.5 ps.
Those leaves' registers are clocked about 22 ps later, which takes the latest flip-flop to 265.5 ps (278.7 ps with OCV), over the slice's own 250 ps share of the insertion budget, and the skew to 58.6 ps.
A7 is the layout that stands; its insertion share and its macro lead are open.

==========================================  ===============
figure (A7)                                 value
==========================================  ===============
global route                                no edge short of tracks (1,763 tracks over on 1,648 edges in the last pass)
setup WNS / TNS at SS, extracted            +17.5 ps / 0
hold WNS at SS / FF, extracted              +12.6 / +2.7 ps
router markers                              0
flip-flop skew at SS                        58.6 ps (93.9 ps with OCV)
insertion delay at SS                       206.8 to 265.5 ps, 278.7 ps with OCV
clock gate outputs                          40.3 ps
slowest clock edge at SS                    55.5 ps
hold buffers                                3.39 % of cell area
SLVT cells                                  6.1 % (3,883 of 63,267 cells)
utilization                                 61.7 % at start, 69.0 % final
longest pin wire                            43.3 um (``sh_q_data[20]``)
==========================================  ===============

After global route the setup slack was -74.9 ps (TNS -169 ps), on the early-depth bank data into the write register and on the writeback emit pointer into ``wb_data``; the routed repair and the ECO stage brought it to +25.0 ps.
The old plan with every spine and writeback pin on the north edge gave +11.0 ps at global route on the netlist at 4 pixels per clock, with pin wires up to 76.6 um (``cfg_blend[1]``).

The routed picture is ``R8_rast_slice_routed.png``; the layout is that of commit ``5518e31``.
