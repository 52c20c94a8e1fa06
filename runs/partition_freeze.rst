Partition at RTL freeze
=======================

``make channel-final`` rebuilt ``prb_channel`` from synthesis at f9fcd73 (RTL of 11b405b) with
the outline fixed at RTL freeze, and ``signoff run signoff/prb_channel.toml`` judged the
result. Four changes to the flow went into this run, each for a miss of the run before
(partition_route).

The outline. The routed partition of 11b405b had 5,006.7 um\ :sup:`2` of standard cells, taps
and hold buffers and 5,617.9 um\ :sup:`2` of macros on a core sized from the synthesized area,
55.6% in all. At 52% and 1.6:1 that area asks for a core of 113.616 x 181.440 um on the
floorplan's grid, which the floorplan now states outright::

    die 115.344 x 183.600 um, core 113.616 x 181.440 um
    cells 4206.5 um2 with 4256 flops at scan size, macros 5617.9 um2, taps about 4704
    utilization before the clock tree and repair 48.3 %

The SRAM clocks. The clock stage had hung each SRAM's clock pin (25 fF at the end of a wire of
up to 20 um) on the nearest register leaf, and that leaf's transition broke the clocks check
(48.3 ps at TT on 9 pins). A first try put a BUFx4 of its own at the SRAM pin, on the leaf's
branch net, and dragged that branch to 100 ps at SS. A second put it beside the leaf driver and
left its own output at 95 to 103 ps. Each SRAM now has a BUFx12 beside the leaf driver.

The tree's buffer distance. Three clock stages from the same placement, read with placement
parasitics at SS:

==========================================  ============  ============  =============
Tree builder settings                       Median sink   99% of sinks  Clock pins
                                                                        over 45 ps
==========================================  ============  ============  =============
stock                                       283 ps        312 ps        63
``-sink_clustering_max_diameter 30``        273 ps        300 ps        429
``-distance_between_buffers 50``            268 ps        294 ps        94
==========================================  ============  ============  =============

The run takes ``-distance_between_buffers 50`` for the lower insertion, which the 270 ps budget
needs.

The repair margins. Repair after the tree and at global route now keeps 20% slew and 10%
capacitance margin. The 43 data pins over 75 ps after extraction are gone.

Results
-------

The flow's stages, at 8 threads:

===========================  ==========  =============  ===========  ============
Stage                        Time        Setup          Hold         Other
===========================  ==========  =============  ===========  ============
clock tree                   115 s       -1.2 ps        +8.2 ps      3,939 hold buffers
global route                 238 s       -1.9 ps        +9.8 ps      overflow 0
detailed route               1,542 s     --             --           0 violations
final, extracted             114 s       +14.8 ps       +1.5 ps      --
===========================  ==========  =============  ===========  ============

The sign-off run (signoff 1.6d, all checks): 22 passed, structure and clocks failed only because
their pending rows had nothing left to cover, and gatesim, power, ir, electrical and record were
open. With those rows removed, a second run with ``--record`` on the same layout wrote
runs/signoff.csv and ended with 24 passed, record failed only on its own stale pending row
(removed since), and gatesim, power, ir and electrical open. The first run's lines::

    PASS  slack        72 of 72 items passed
    PASS  drc          3 of 3 items passed
    OPEN  electrical   13 of 25 items passed
          fail slew/func/SS: 37 pins over; worst clkbuf_sram_u_store_u_sram_b0_u_ram/A 0.09249 ns
    OPEN  gatesim      12 of 24 items passed
          fail final/test=forwarding: ... ERROR cycle 67: desc_free pulsed with no released entry

==============================  ==================  ==================
Figure                          partition_route     this run
==============================  ==================  ==================
aged setup, SS                  +6.3 ps             +14.8 ps
hold, FF fresh / aged           +5.4 / +1.9 ps      +5.9 / +1.5 ps
clock arrival (mean, aged SS)   232 ps              222 ps
skew at port registers          53 ps               48.8 ps
clock pin transition at TT      48.3 ps             25.9 ps (pass)
data pins over 75 ps at SS      43                  0
clock-tree pins over 75 ps      0 listed            37, worst 92.5 ps
utilization                     55.6%               52.3%
placed cells                    38,649              39,672
standard cell area              5,006.7 um2         5,090.9 um2
SLVT share                      7.3%                7.3%
DRC                             0                   0 (27,602 stock markers)
==============================  ==================  ==================

The 37 pins left over the limit are all inputs of clock buffers on long branch nets of the
register tree, worst the branch that also feeds the b0 and b2 SRAM buffers. The tree builder
does not repeat long clock wires below the root, and ``repair_design`` leaves clock nets alone.
At the top, ``repair_clock_nets -max_wire_length 60`` after the tree took the same kind of miss
from 165 ps to 52 ps (top_clock_trunk). A scratch run of the partition's clock and global route
stages from this placement, with that command after the tree, gave:

================================  ==============  ==================
At global route, SS               this run        with the repeaters
================================  ==============  ==================
pins over 75 ps (electrical)      30              0
worst clock pin                   102 ps          68 ps
clock pins over 45 ps             112             81
median / 99% register arrival     274 / 299 ps    287 / 313 ps
setup / hold                      -1.9 / +9.8 ps  -1.9 / +9.8 ps
================================  ==============  ==================

The partition's flow does not run it yet, so the routed figures above are without it.

The gate simulation fails as in partition_route: the same gate ``_32199_`` (``rst_n`` and
``cfg_sel`` into ``cfg_sel_q``) is computed only at time 0 by the simulator, so register writes
are lost, the span stays zero and every group is rejected. The project's own gate simulation
(``make gatesim-routed``, the kit's cell functions as truth tables, in the same simulator) passes all 12 runs
on this netlist in 112 s. The floorplan check on the routed partition passes 10 of 11 items; the
clock trunk leaves M5-M6 for 159.6 of 3,481 um, in pieces of up to 16.5 um on M4.
