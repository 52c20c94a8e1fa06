Top route
=========

``make top`` took ``prb_top`` from synthesis to GDS at 82ba532 with the views of the routed
partition (partition_route). The flow's reports::

    flow constraints, placement parasitics, propagated clocks     (clock tree)
    worst setup slack -16.2 ps
    worst hold slack 6.9 ps

    flow constraints, global route parasitics, propagated clocks
    overflow 0
    worst setup slack -2.8 ps
    worst hold slack 9.9 ps

    router violations 0

    flow constraints, extracted parasitics, propagated clocks
    worst setup slack -10.0 ps
    worst hold slack -1.6 ps

Global route took 23 minutes and detailed route 61 minutes at 8 threads. The tree builder put
the eight partition ``clk`` pins on a macro tree and took their insertion delay from the view
(250 to 269 ps at SS), then balanced the top's registers to it. It overshot: the clock stage
reports a top register at 631 ps against a partition pin at 259 ps, so the top's registers are
clocked about 100 ps after the registers inside the partitions, and their insertion from the
clock port, read with the aged clock derate, is likely over the 600 ps limit. Skew and
insertion across the hierarchy are to be read by the project's flat timing script, and the
sign-off run of the top had not finished when this record was written.

The partition's figures that the views carry predate a repair stage on its routed database
(partition_route lists the transition misses), so the top is to be rebuilt from synthesis once
that stage exists.
