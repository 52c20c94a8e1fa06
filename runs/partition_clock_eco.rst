Partition clock drivers on the routed database
==============================================

The routed partition of release 1.0 has 11 clock pins over 40 ps at SS with extracted
parasitics, worst ``u_store.ram_wdata[206]$_DFFE_PP_/CLK`` at 59.4 ps (the far load of the
BUFx8 leaf ``clkbuf_leaf_81_clk_regs``), and level-5 buffer inputs on the three BUFx24 nets
``clknet_2_0_0``, ``clknet_2_2_0`` and ``clknet_2_3_0`` at 41.3 to 52.4 ps. Two attempts in
the clock stage had not cleared them (sizing at global route, a 20 um sink cluster), so a
third worked on the routed database, in the repair stage, where the transitions are read from
extraction.

The repair stage's own count of clock pins over the limit read 0 on this layout. The timer's
limit check (``report_check_types -max_slew``) lists no clock pin although the constraints set
``set_max_transition -clock_path 45``, while ``get_property slew_max`` reads 59.4 ps on the same
pin. The stage's "clock pins over the transition limit" row has therefore read 0 on every
layout so far, and the clock transitions of the record are those of ``scripts/flat_timing.tcl``
and of ``signoff``.

The attempt, run on a copy of the release partition at four threads: every driver of a clock
pin over 40 ps went two sizes up, and a BUFx24 driver got a twin on its input net that took
the half of its loads beyond their median. Done ahead of the timing repair, the resizer's setup
repair stopped on the changed clock nets (``GRT-0703 No segment was found in the routing that
connects to the pin position``), also with the changed nets' global routes redone first. After
the timing repair, the second transition repair stopped on a hold buffer's net
(``RSZ-0074 Failed to build tree from global routes``) until that round was put on placement
estimates. The round then routed with no violation (1 leaf sized up, 4 drivers twinned,
3 hold buffers), and extraction gave:

=================================  ========  ========
Figure (SS, extracted)             before    after
=================================  ========  ========
worst setup slack                  +13.0 ps  -6.2 ps
worst hold slack                   +2.8 ps   -3.5 ps
clock pins over 40 ps              11        13
worst clock pin                    59.4 ps   75.4 ps (``clkbuf_2_2_0_clk_regs/A``)
=================================  ========  ========

Each twin adds a BUFx24 input to the level-2 nets above it, whose inputs rose to 63 to 75 ps,
and the twinned halves' earlier clocks cost setup and hold. The attempt is not kept: the repair
stage is as at release 1.0. A twin needs a driver that can carry the added load, which means
resizing the level above in the same round, or the split done in the clock stage where the
whole tree is still balanced.
