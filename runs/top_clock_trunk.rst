Top clock trunk
===============

The top's first routed pass clocked its registers about 100 ps after the partitions' and had a
clock pin at 120.7 ps at TT. The clock stage was rerun on a placed top of the frozen
partition's outline, with views from the partition's clock stage, to find out why and to choose
a structure. Figures are at SS with placement parasitics (the flow's own clock stage report and
a read of every clock pin); they come from scratch runs, not from the flow's build folder.

The tree builder's own tree. It put the eight partition ``clk`` pins on a macro tree of depth 3
whose leaf wires averaged 388 um, and balanced the register tree to that tree's latency plus
the partitions' insertion from their views (297 ps)::

    [INFO CTS-0101]  Average sink wire length 387.54 um      (clk, 8 sinks)
    [INFO CTS-0102]  Path depth 9 - 10                       (clk_regs, 3734 sinks)
    [INFO CTS-0036]  inserted 7 delay buffers

The partition pins arrived at 334 to 460 ps with transitions of up to 490 ps, and the seven
delay buffers (180 ps) pushed the registers to a median of 696 ps. The option
``-delay_buffer_derate 0.7`` gave the same tree to the picosecond, and larger sink clusters
(``-sink_clustering_size 30 -sink_clustering_max_diameter 80``) moved the median by 8 ps.

A trunk of the project's own. The partitions' clock pins are taken off the net before the tree
is built, the tree builder clocks only the registers, and flow/prb_top/clock_trunk.tcl then
buffers a path from the ``clk`` port across the north strip, down the central channel to the
middle of the spine and along the spine to a tap between each column's two pins. Each variant
below started from the same placement:

==================================  ===========  =====  ==========  ============  ========  ============
Variant                             Partition    Pin    Registers   Clock pins    Clock     Setup / hold
                                    pins (ps)    skew   median      over 45 ps    stage     at global
                                                        / 99%       (worst)       hold      route
==================================  ===========  =====  ==========  ============  ========  ============
tree builder only                   334-460      126    696 / 824   146 (490)     -18.0     --
trunk, BUFx12 every 50 um           378-414      36     522 / 635   268 (204)     -53.4     --
trunk, BUFx24 every 100 um          297-335      38     485 / 620   216 (165)     -61.8     -1.0 / +10.1
same, repeaters on long clock       345-397      52     498 / 660   24 (55)       -83.8     -7.5 / +1.8
wires after the trunk, and one
buffer more on the inner branches
same, repeaters before the trunk    320-335      15     498 / 660   32 (72)       -83.8     +0.5 / +2.2
(chosen)
==================================  ===========  =====  ==========  ============  ========  ============

Half the register tree's delay was in repeaters that ``-repair_clock_nets`` had put on its
lowest branches, which cross the strips, and those uneven branches are also what the clock
stage's hold repair could not finish (scan paths between neighbouring registers in the north
strip, launched at 256 ps and captured at 390 ps). The hold misses were repaired at global
route in every variant that went that far. ``repair_clock_nets -max_wire_length 60`` before the
trunk is built takes the register tree's branches under 55 ps and leaves the trunk's buffer
counts, which balance the four branches, as they are. The eight trunk pins left over 45 ps are
the inputs of the 100 um stages (up to 72 ps at SS).

In the flow's run with the routed partition's views, the clock stage gave -1.2 ps setup and
+7.0 ps hold, and global route +0.6 ps and +10.2 ps with no overflow.

Still open: the partitions' flops are clocked at about the trunk's 330 ps plus their own
222 to 240 ps, and the top's registers at a median near 500 ps, so insertion from the port is
over 550 ps before the aged derate and the skew across the hierarchy is near 100 ps. The flat
timing script reads both on the routed design.
