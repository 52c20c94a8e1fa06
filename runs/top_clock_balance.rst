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
