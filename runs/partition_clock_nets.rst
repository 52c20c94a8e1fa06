Partition clock nets
====================

The frozen partition (partition_freeze) left 37 clock-tree pins over the 75 ps data limit and
60 over the 45 ps clock limit at SS, worst 92.5 ps, and 159.6 um of its clock trunk on M4. The
partition was rebuilt from the synthesized netlist of the freeze with the ``clk`` pin on M6,
repeaters and driver sizing in the clock stage, the trunk's guides held to M5-M6 and 6 ps more
hold margin. Clock figures are at SS in the flow's aged mode, read from every clock pin (the
flow's clock and global route reports), so arrivals include the aged clock derate.

The slow pins. Every pin over 45 ps was the input of a leaf driver or an SRAM clock buffer on a
branch net of the register tree. Such a net is driven by one BUFx12 and carries 14 to 18 leaf
drivers over up to 87 um (``clknet_5_31_0_clk_regs``, the channel between columns 2 and 3). The
tree builder sizes its buffers for the 75 ps data limit and adds no repeater below the root, and
``repair_design`` leaves clock nets alone.

The clock stage. Each variant below built the tree from the first run's placement and is read
before the clock stage's repairs, with placement parasitics:

=====================================================  ========  ========  ==============  ======
Clock stage                                            Worst     Pins      Register        Spread
                                                       pin       over      arrival,
                                                                 45 ps     median / 99%
=====================================================  ========  ========  ==============  ======
tree builder as at freeze                              92.7 ps   86        267.9 / 298.5   73.5
repeaters on wires over 60 um                          60.0 ps   55        280.8 / 311.0   70.5
same, drivers sized up to 40 ps, and moved            55.0 ps   7         285.0 / 298.6   52.3
=====================================================  ========  ========  ==============  ======

An earlier placement of the same netlist (with the ``clk`` pin across the M6 tracks) tried
more settings. With repeaters on wires over 60 um and drivers sized up to 40 ps but not moved,
the worst pin was 62.6 ps (31 pins over). Repeaters every 50 um gave 55.1 ps (17 pins) with a
spread of 101.3 ps, and every 40 um gave 42.2 ps (no pin over 45 ps) with a spread of
133.0 ps, because only the longest branches took repeaters. A buffer every 35 um from the tree
builder gave 56.9 ps and 103.5 ps, sink clusters of 30 gave 55.2 ps and 92.8 ps, and BUFx16f
and BUFx24 in the tree builder's own list gave 83.8 ps with 160 pins over. The first run takes
the 60 um repeaters with sizing and moves, which kept the spread below the freeze's on that
placement. The pins left over 45 ps are the inputs of the upper tree's buffers
(``clkbuf_2_0_0_clk_regs`` to ``clkbuf_5_3_0_clk_regs``), whose drivers are already BUFx24 and
have been moved: their 50 um wires between tree levels set the transition.

The trunk's layers. The global router kept most trunk nets on M5-M6 but left runs on M3 and M4
in three or four nets (94.0 um at freeze, 62.1 um in this run). The same nets came out the same
with no layer adjustment, and after an incremental reroute of just those nets with M5-M6 as the
signal layers. Global route now moves each such run up to M6 or M5 with via guides at its ends::

    [INFO FLW-0031] 33 guide runs of 4 trunk nets moved up to M5-M6
    as routed: trunk nets 148, route guides off M5-M6 62.1 um in 4 nets, clknet_1_1__leaf_u_cfg.active_clk 23.9 um, ...
    for detailed route: trunk nets 148, route guides off M5-M6 0.0 um in 0 nets

The ``clk`` pin. ``place_pin`` moves a pin on a horizontal layer to a side edge, so the
floorplan draws it. Drawn across the M6 tracks it had no access point (DRT-0074 at global
route). Along the first M6 track it had one, but detailed routing stopped on it, because the
via down to M5 on that track reaches past the die::

    [ERROR DRT-0255] Maze Route cannot find path of net clk in worker of routeBox ( 55860 0 ) ( 59850 3990 ).

The pin now covers the first two M6 tracks (0.192 x 0.096 um).

Hold and setup margins. Hold repair keeps 16 ps (was 10 ps), and the clock stage inserted
3,782 hold buffers against 3,939 at freeze, since the arrivals spread less. Global route first
ended at -2.2 ps setup after the hold buffers and the incremental reroute, from +0.1 ps after
setup repair, so setup repair at global route keeps 5 ps of margin.

Results
-------

Two runs reached global route. The first had the one-track ``clk`` pin, and its detailed route
stopped on that pin. The second, on the two-track pin, was placed afresh, and its tree came
out differently, with the arrivals spread over 101.5 ps at the clock stage. The same steps, one
at a time, on the second run's placement:

=====================================================  ========  ========  ==============  ======
Clock stage                                            Worst     Pins      Register        Spread
                                                       pin       over      arrival,
                                                                 45 ps     median / 99%
=====================================================  ========  ========  ==============  ======
tree builder as at freeze                              90.8 ps   95        267.5 / 296.5   69.7
repeaters on wires over 60 um                          62.3 ps   57        282.1 / 324.4   96.7
same, drivers sized up to 40 ps                        57.6 ps   21        272.8 / 322.0   97.9
same, and moved (the second run)                       68.2 ps   5         279.4 / 332.5   101.5
=====================================================  ========  ========  ==============  ======

Here the repeaters alone added 27 ps of spread, again because only some branches took them,
while on the first placement they added none. Sizing and moves without the repeaters gave a
spread of 49.9 ps (median 274.4 ps, 11 pins over 45 ps) but left the port's own net, from
``clk`` to the root buffer, at 83.9 ps. ``repair_clock_nets`` works on every clock net and stops
on a net held with ``dont_touch`` (RSZ-3006), so it can't be kept to the port's net. Global
route, with global route parasitics:

================================  ==================  ==================  ==================
Figure                            freeze              first run           second run
================================  ==================  ==================  ==================
setup / hold                      -1.9 / +9.8 ps      +3.2 / +15.9 ps     +4.2 / +16.0 ps
overflow                          0                   0                   0
hold buffers at the clock stage   3,939               3,782               5,834
worst clock pin                   102.0 ps            55.2 ps             68.7 ps
clock pins over 45 ps             115                 17                  11
register arrival, median / 99%    273.8 / 298.7 ps    291.1 / 307.1 ps    295.9 / 350.1 ps
latest / spread                   315.2 / 65.5 ps     319.7 / 59.1 ps     368.6 / 116.1 ps
trunk guides off M5-M6            95.2 um             0 (62.1 um moved)   0 (16.0 um moved)
clock pins over 75 ps             16                  0                   0
data pins over 75 ps              14                  59                  60
================================  ==================  ==================  ==================

Most of the data pins over 75 ps are the 32 loads of ``net11326``, whose BUFx5 placement
buffer the repairs at global route left in place.

Open. The second run's detailed route was stopped unfinished, for lack of time. The first run's
global route database, with its ``clk`` pin redrawn on two tracks, was routed outside the build
folder. Its first iteration passed the pin (8,851 violations), and the run ended on a SIGTERM
in its second iteration (894 violations at 40%). There are no routed or extracted figures, so
neither the flat timing script's clock transition and skew nor the floorplan check's trunk
length on the routed partition has been read, and nothing shows yet whether detailed routing
keeps to the moved guides. The repeaters' share of the skew needs a repeater step of the
project's own on the port's net. The top has not been built with the partition's new abstract,
whose ``clk`` pin is on M6.
