Top clock stage with transition sizing
======================================

The top of ``top_flat_margins`` reads 54.5 ps at SS aged on its own clock tree, at
``clkbuf_leaf_3_clkbranch5_tile_net/A``, against the 45 ps limit. The partition's clock stage
takes the driver of every clock pin over 40 ps (placement wires) one size up, and the top's
does not, so this run gave the top's clock stage the same step (``CLOCK_TRANSITION=40``) and
went to global route from the same placement, at eight threads, uncommitted.

=================================  ============================  ============================
Figure                             ``top_flat_margins``          with sizing
=================================  ============================  ============================
clock stage, worst clock pin       53.0 ps (branch 5 leaf)       39.2 ps (branch 4 leaves)
clock stage setup / hold           -7.0 / +8.3 ps                -6.4 / +5.6 ps
global route, worst clock pin      64.1 ps, 17 over 45 ps        71.7 ps, 9 over 45 ps
global route setup / hold          -1.6 / +10.1 ps               -3.5 / +0.5 ps
=================================  ============================  ============================

The sizing cleared the pin with placement wires but not with the global router's: the same
pin was worse at global route. It was not taken into the flow.

Cause
-----

The slow pins are the loads of ``clknet_1_0__leaf_clkbranch5_tile_net``, driven by a BUFx24 at
(233.6, 213.0) um. The net carries 13 leaf drivers (BUFx8) spread over 32 x 22 um and one
register, ``u_desc_route.channel_up[5]``, which the tree builder hung on this level. By the
plan's definition a net that carries a register's clock pin is a leaf net, so the net is not
held to the trunk layers, and the global router took it on M2 to M4 (about 92 um of guides, 72
of them on M2 and M3), whose resistance gives the far leaf drivers their slow edge. A larger
driver does not help a resistive wire.

Registers moved off branch nets
-------------------------------

The clock stage can move each register that hangs on a net with leaf
drivers to the nearest leaf net of its tree (``BRANCH_REGISTERS``, set at the top only). The
tree builder's dummy loads (``clkload*``, which drive nothing) do not count as leaf drivers; a
first try that counted them moved 1,499 registers and was stopped. From the same placement,
without the transition sizing, the step moved the one register::

    [INFO FLW-0031] u_desc_route.channel_up\[5\]$_SDFF_PN0_ moved from the branch net clknet_1_0__leaf_clkbranch5_tile_net to clknet_leaf_3_clkbranch5_tile_net (3.177 um)

=================================  ============================  ============================
Figure                             ``top_flat_margins``          register moved
=================================  ============================  ============================
clock stage, worst clock pin       53.0 ps (branch 5 leaf)       41.7 ps (branch 5 leaf)
global route, worst clock pin      64.1 ps, 17 over 45 ps        45.9 ps, 6 over 45 ps
global route setup / hold          -1.6 / +10.1 ps               -1.0 / +10.1 ps
trunk nets                         153                           154
=================================  ============================  ============================

The branch net is now a trunk net, held to M6-M7. The worst pins at global route are leaf
drivers of branch 10 at 45.9 ps, where the routed layout of ``top_flat_margins`` read about 10
ps less than its global route. The step is in the flow from the commit that adds this section.

The same top was then taken through detailed route at a376e15 (1,445 s, 0 violations). Timed
from its routed database with the repair stage's extracted parasitics, at SS in ``func_aged``
(a script run by hand, not a flow stage), the branch 5 pins read 42.0 ps at most, against
54.5 ps on the release's top, and the worst clock pins are six leaf drivers of branch 10 at
45.4 to 45.9 ps, still over the 45 ps limit by up to 0.9 ps. The repair stage's own figures
before repair were setup -5.2 ps and hold -10.7 ps (flow constraints with their margins) and
30 data pins over 75 ps; the stage was still routing its changes when this was written, and
nothing after it was measured.
