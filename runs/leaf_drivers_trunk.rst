Leaf drivers, trunk guides and ruled nets in the repair stage
=============================================================

Release 1.5 missed the clock transition limit on the top's own tree, which release 1.4 had met,
and its partition had more trunk below M5-M6 than release 1.4. Both were traced on the release
1.5 databases. Two flow changes followed: the clock stage moves leaf drivers that lie away from
their registers, and the repair stage keeps the wires of nets with a non-default rule. Widened
trunk guides in the partition were tried as well and not kept. Each was tried on a copy of those
databases, as below. The layout that the changes give is judged in runs/release_1_6.rst.

Top clock transition
--------------------

The five clock pins of the top over 45 ps at SS aged all hang on one leaf net, whose driver the
tree builder left well below its registers::

    clknet_4_15__leaf_clkbranch1_tile_net  driver clkbuf_4_15__f_clkbranch1_tile_net (BUFx12)
      at 15.2, 218.2 um, 19 registers in x 1.3 to 14.6, y 230.9 to 239.8 um
      routed 47.6 um: M2 13.4, M3 26.7 (one run of 12.7 um from the driver), M4 8.3
    19   15.9   28.4   33.0  498.8 ^ clkbuf_4_15__f_clkbranch1_tile_net/Y (BUFx12_ASAP7_75t_L)
                46.0   12.5  511.2 ^ g_stream[0].u_bin_port.g_skid.skid_data[4]$_DFFE_PP_/CLK

The buffer's output reads 28.4 ps, so most of the edge is lost on the resistive run to the
registers. The buffer stood at that place from the clock stage on, so detailed placement did not
move it. Measured at the clock stage, 12 of the top's 399 leaf drivers lie more than 5 um outside
the box of their registers, eight of them in branch 1 (the west strip), up to 17.6 um. None of
the partition's 478 leaf drivers does (at most 3.2 um).

The clock stage now moves every leaf driver more than ``LEAF_DRIVER_REACH`` (5 um) outside its
registers' box to their median, with the tree builder's dummy loads on its net, right after the
tree is built and before the branches are balanced. The dummy loads are buffers and inverters
whose outputs drive nothing; a first version that took only buffers as dummy loads moved four
drivers instead of twelve. The clock stage of release 1.5 was run again on its placement:

===============================  ======================  ===========================
Clock stage, top                 release 1.5             drivers moved
===============================  ======================  ===========================
leaf drivers moved               --                      12
worst clock pin, as built        43.3 ps                 41.5 ps
worst pin                        ``skid_data[4]`` of     ``u_reset.u_core_sync.q``
                                 channel 0's bin port
setup / hold after repair        +0.7 / +9.2 ps          +1.1 / +9.3 ps
===============================  ======================  ===========================

The clock figures are with placement parasitics, which read the routed 46.0 ps pin as 43.3 ps.

Partition trunk below M5-M6
---------------------------

The partition had 113.2 um of trunk off M5-M6 in 93 pieces in release 1.5, against 84.0 um in
release 1.4. Its guides had not been widened by a gcell since the widened trunk of release 1.3
cost a path with 0.9 ps of aged setup 1.3 ps (runs/trunk_guides.rst). Release 1.5's partition
has 22.9 ps of aged setup, so the widening was tried again. The partition was built again from
its clock stage (unchanged) with widened guides, in a copy of the release 1.5 build at eight
threads:

===============================  ===================  ===================
``prb_channel``                  release 1.5          widened guides
===============================  ===================  ===================
global route setup / hold        +17.7 / +16.0 ps     +17.7 / +16.0 ps
detailed route                   1,483 s, 0           1,533 s, 0
                                 violations           violations
repair stage                     one hold buffer,     nothing to repair
                                 whole reroute        (45 s)
trunk off M5-M6                  113.2 um, 93 pieces  22.9 um, 48 pieces
longest piece                    6.89 um on M4        3.65 um on M4
signoff setup / hold             +22.9 / +5.1 ps      +20.5 / +1.9 ps
worst clock pin, SS aged         47.5 ps              54.3 ps
===============================  ===================  ===================

``signoff run --record`` passed the widened partition (28 checks), but its clock edges were
slower. The worst pins at SS in ``func_aged`` (flow/common/timing_report.tcl's measure, the
partition alone)::

    release 1.5                              widened guides
    47.5  clkbuf_5_31_0_clk_regs/A           54.3  clkload29/A
    45.6  clkbuf_5_30_0_clk_regs/A           49.7  clkbuf_5_31_0_clk_regs/A
    43.5  clkload29/A                        48.7  clkbuf_2_0_0_clk_regs/A
    43.4  clkbuf_2_0_0_clk_regs/A            48.2  clkbuf_5_30_0_clk_regs/A

The nets are as long as before (``clknet_5_31_0_clk_regs`` 94.7 um against 96.8 um, 78 um of
it on M5 in both), and their drivers' outputs read the same (27.7 ps against 27.4 ps), so the
edges are lost on the wires, which the wider guides let run on the tracks beside the straps.
Timed flat with the release 1.5 top, the widened partition read 54.3 ps in every instance and
+4.0 ps of hold at SS aged. The widening was not kept.

The cause of the rise since release 1.4 lies in the repair stage instead. The routed partition of
release 1.5 had 79.9 um off M5-M6 in 79 pieces, and its repair stage, which added one hold
buffer, took that to 113.2 um. The stage changed the wires of 98 of the partition's 643 clock
nets, and 90 of them are among its 100 nets with a non-default rule (the tree roots, the gated
clocks and the roots below them). The other eight are leaf nets.

The partition's repair stage was then run the same way on its routed database of release 1.5,
through make in a copy of that build at eight threads, with the stamps of the unchanged stages
renewed. Its clock stage gives the same database as before, as no leaf driver moves there:

===============================  ===================  ===================
Repair stage, partition          release 1.5          rule taken off
===============================  ===================  ===================
hold buffers added               1                    1
router violations, first pass    266                  0
stage time                       1,361 s              479 s
clock nets changed               98                   0
trunk off M5-M6                  113.2 um, 93 pieces  79.9 um, 79 pieces
longest piece                    6.89 um on M4        6.89 um on M4
setup / hold after (flow)        +22.9 / +5.1 ps      +22.9 / +5.1 ps
worst clock pin, SS aged         47.5 ps              47.5 ps
===============================  ===================  ===================

Not checked
-----------

The leaf driver move was not taken through routing on the release 1.5 top, and the two changes
were not tried together there; the routed figures of both come from the new layout only. The
dummy load ``clkload29``, which the tree builder left 60 um from its driver on
``clknet_5_31_0_clk_regs``, was not moved. The repair stage's own count of clock pins over the limit still
reads 0, because the timer's limit check lists no register clock pin (README, Open).
