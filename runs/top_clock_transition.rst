Top clock stage with sizing and registers moved off branch nets
===============================================================

The top routed with registers moved off branch nets (``top_clock_sizing``, a376e15) read
45.9 ps at SS aged on the leaf drivers of branch 10, all loads of
``clknet_2_0__leaf_clkbranch10_tile_net``: one BUFx12 driving 18 BUFx8 leaf buffers. Its 18
loads read between 39.6 and 45.9 ps, so the edge is set by the driver more than by the wire.
This run gave the top's clock stage the partition's sizing step (``CLOCK_TRANSITION=40``)
together with the register move, from the same placement, and took it to the end of the flow
at six threads, outside make, uncommitted.

The sizing step took three drivers up::

    [INFO FLW-0024] clock buffer sizing pass 1: 3 drivers of slow clock pins, 3 sized or moved
    clkbuf_1_0__f_clkbranch5_tile_net   BUFx12 -> BUFx24
    clkbuf_1_1__f_clkbranch5_tile_net   BUFx12 -> BUFx16f
    clkbuf_2_0__f_clkbranch10_tile_net  BUFx12 -> BUFx16f

=================================  ============================  ============================
Figure                             register move only            register move and sizing
=================================  ============================  ============================
clock stage setup / hold           -7.0 / +8.3 ps                -6.4 / +5.6 ps
global route setup / hold          -1.0 / +10.1 ps               -0.7 / +0.5 ps
global route, worst clock pin      45.9 ps (branch 10 leaf)      44.2 ps (column trunk)
detailed route violations          0                             0
routed, worst clock pin, SS aged   45.9 ps, 6 over 45 ps         44.0 ps (branch 4 leaf), 0 over
repair stage, setup / hold         not finished                  +0.9 / -11.8 -> -17.3 / +9.0 ps
final, flow constraints            not finished                  -16.3 / +8.6 ps
flat, ``func_aged`` SS             not run                       setup -10.3 ps, hold +9.5 ps
=================================  ============================  ============================

The clock transition of the top's own tree is met on the routed layout. The hold at global
route (+0.5 ps) is on ``bin_valid[2]`` into its port register, within the flow's 30 ps hold
margin on the ``clk`` inputs. The repair stage fixed 27 data pins over 75 ps and 17 hold
endpoints, and the buffers that it put on the long route of ``scan_in[19]`` (from the south
edge into channel 1, ten buffers) cost that path 18 ps::

    Startpoint: scan_in[19] (input port clocked by clk)
    Endpoint: u_channel1/cfg_sel_q$_SDFF_PN0_
    -10.3   slack (VIOLATED)

Flat setup was +6.6 ps on the release's top, so this top is worse where it counts, and the
sizing was not taken into the flow. The top's own clock transition stays listed at 45.9 ps
(three attempts: sizing alone, the register move, and both).
