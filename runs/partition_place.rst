Partition placement
===================

``make channel-place`` takes ``prb_channel`` through synthesis, floorplan, power grid, scan
swap, global placement with chain stitching, and placement with repair.

At TAPS 4 (d70d180) the placement met timing but filled the core to 56.0%, against the
specification's 52%, because the core had been sized from the synthesized area and repair and
the scan swap add about four points::

    mode func_aged, corner slow, placement parasitics, ideal clocks
    worst setup slack 3.2 ps
    total negative setup slack 0.0 ps

The floorplan now sizes the core from the synthesized area with that growth allowed for. At
TAPS 3 (88bce40) the core is 109.296 x 174.960 um in a die of 111.024 x 177.120 um, and
``scripts/check_floorplan.py`` passes every item on the placed database::

    PASS  utilization  53.3% of a 19122 um2 core (target 52 +- 2)
    PASS  aspect       core 109.296 x 174.960 um, height 1.6008 times the width (target 1.6 +- 1%)
    PASS  keepout      12 x 12 um at the north-east corner holds 0 cells and 0 signal nets
    PASS  chains       12 chains, 354 to 355 flops each, 4256 in all (at most 500)

Its timing::

    worst setup slack -0.9 ps
    total negative setup slack -1.2 ps
    setup endpoints failing 2

This is within the trial's aim of 49 ps (5% of the period). The flow's own static IR estimate
at placement is 0.36% on VDD and 0.39% on VSS, against the partition's 1% share. A few nets
exceed the 75 ps transition limit by under 1 ps at placement. Clock tree, routing and
extraction have not been run, so hold, skew, insertion delay and routed slack are still open.
