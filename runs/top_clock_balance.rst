Top clock balance
=================

At freeze the flat timing of the routed block read a skew of 158.9 ps against 100 at SS aged,
and flat setup missed by 29.8 ps from ``res_ready`` into the packer. The top's registers were
clocked from 397 to 547 ps and the partitions' flops from about 480 to 556 ps. A read of every
clock pin of the routed top (SS, aged, extracted) found the cause in the structure: the tree
builder clocked the registers from the port beside the trunk, with branches of very different
length, and its repeaters on the long ones spread them further. Registers near the central
channel arrived first and those of the east head and the west strip last::

    u_desc_route.g_channel[6]   49 registers   397 to 408 ps
    g_stream[3] point channel   33 registers   507 to 544 ps
    g_stream[0] bin port        31 registers   516 to 527 ps
    u_pack.u_port              515 registers   406 to 547 ps
    partition clk pins           8 pins        278 to 289 ps

The trunk itself took 289 ps to the partition pins: a port buffer and a turning buffer 9 um
apart, two stages down the channel and two or three along the spine, with an extra buffer on
the inner columns to match the outer ones.

The clock stage was rebuilt as one structure (the specification, Clock tree): an H-shaped trunk
of equal stages, register branches taken off it beside each column tap, one for each tile of
registers, and delay buffers at the start of each branch until its registers' mean arrival is
the partition pins' arrival plus the partition's mean flop latency (230 ps aged). The variants
were judged at the clock stage on one placed top (RTL 0b7f5c8, the frozen partition's views),
with placement parasitics at SS in the flow's aged mode. The trunk figures at this stage run
about 50 ps above the routed ones, because the clock wire estimate uses M5.

===================================  =========  ===============  =========  ==============
Variant                              Partition  Register         Clock pin  Setup / hold
                                     pins (ps)  arrival (ps)     over 45    after repair
===================================  =========  ===============  =========  ==============
freeze structure (routed, for        278-289    397-547          17         --
comparison)
H trunk, 80 um stages, branches      343        560-581 (mean    26         +0.1 / +6.7
from the column taps                            of each branch)
same, BUFx12 branch roots, channel   339        556-615          --         --
tiles from the column taps
same, channel tiles from the         348        565-591          20         +1.5 / +5.8
trunk buffers on the way down
===================================  =========  ===============  =========  ==============

Branches in the central channel, fed from the column taps, ran 45 ps late over their 190 um
chains; fed from the trunk buffers on the way down they need 10 to 12 delay buffers but land
on the target. The clock pins left over 45 ps are inputs of the trunk's first stages and of
leaf buffers in one branch (up to 49 ps).

Routed, on the frozen partition
-------------------------------

The structure was then taken to GDS on the frozen partition's views, with the top's new grid and
its port buffers held at their pins (RTL 0b7f5c8 for the top, clock stage at 855f364 with 80 um
stages), in a scratch build and at four threads. Global route gave -1.7 ps setup and +10.1 ps
hold with no overflow, and detailed route ended with 0 violations in 58 minutes. The repair
stage was left out of this run (the routed database went straight to fill and extraction),
because it had not yet routed a top to completion. ``scripts/flat_timing.tcl`` then read the
routed top with the frozen partition's netlist and SPEF in all eight instances, in
``func_aged``::

    insertion clk                             585.2      600 limit pass
    skew clk                                   92.8      100 limit pass
    insertion to the partition pins           310.1     251 budget over budget
    skew between partition pins                12.6      27 budget pass
    top's own clk registers: 3399, latest 585.2 ps at u_regs.access_wdata[18]$_DFFE_PP_/CLK,
      earliest 513.5 ps at u_regs.g_channel[1].data[28]$_DFF_P_/CLK

==============================  =============  ===================
Figure (flat, func_aged)        Freeze         Balanced structure
==============================  =============  ===================
setup at SS                     -29.8 ps       +14.8 ps
hold at FF                      -4.0 ps        -0.8 ps (1 endpoint)
skew, clk                       158.9 ps       92.8 ps
insertion, clk                  555.6 ps       585.2 ps
top's registers                 397-547 ps     514-585 ps
partition pins                  278-293 ps     298-310 ps
==============================  =============  ===================

Setup and both clock limits now pass flat. The hold miss at FF (-0.8 ps) and the misses at SS
(-21.2 ps on 16 endpoints) are all on the descriptor port's inputs into
``u_desc_route.u_port``, whose registers sit on the central channel's branches, the latest in
the block: flat timing counts the port budget from the mean arrival over every register of the
block, partitions included, and those registers are clocked up to 45 ps after it. The
central channel's branches need a lower target, and the trunk's 310 ps is 4 ps over the budget
that the specification now derives (306 ps). The partition's own tree was not part of this run:
its skew inside (66.1 ps) is the frozen tree's.
