Partition clock tree and global route
=====================================

The first pass of ``prb_channel`` through the new clock tree, global route and detailed route
stages ran on the placed database of 8af207e. The clock stage takes the eight SRAM clock pins
off the clock net, builds the tree with LVT buffers and joins each SRAM to the nearest leaf of
the register tree. The tree builder reported::

    [INFO CTS-0011]  Clock net "clk" for macros has 47 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 3146 sinks.
    [INFO FLW-0021] u_store.u_sram_b1.u_ram/clk on clknet_leaf_149_clk_regs, driver 2.126 um away
    [INFO FLW-0021] u_store.u_sram_b2.u_ram/clk on clknet_leaf_151_clk_regs, driver 18.639 um away

The 47 sinks on the macro tree are the clock gates. Hold repair then inserted 4,078 buffers
for 1,877 failing endpoints, most of them on the SRAM inputs, whose 50 ps hold time the kit's
model asks at every corner, and on the scan paths, which the flow times with ``scan_en`` free::

    [INFO RSZ-0046] Found 1877 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4078 hold buffers.

Global routing met the capacity with room to spare (17% of the resources used, no overflow),
and repair with global route parasitics left the design within a few picoseconds of setup.

===========================  ============  =============
Figure                       Clock tree    Global route
===========================  ============  =============
worst setup slack            -1.3 ps       -2.1 ps
total negative setup slack   -2.8 ps       -3.0 ps
worst hold slack             +8.3 ps       +10.0 ps
overflow                     --            0
cells (without taps)         --            38,492
SLVT share                   --            7.1%
utilization                  --            56%
===========================  ============  =============

Slack is in the flow's own mode at SS and FF with OCV and aged derates and placement or global
route parasitics. The worst setup path is still the accumulator's 16-bit saturating add into
the SRAM write-data register, now with 40 ps of clock skew against it (launch 274 ps, capture
234 ps).

Detailed routing started and was stopped in its first optimization pass (8,642 violations,
which is usual at that point), because the partition bench had meanwhile found a fault in the
input unit's ready rule after a one-bin group (11b405b). The partition was rebuilt from
synthesis with that fix, and with ``scan_en`` bounded to the shift cycle in the flow's mode, as
at the top. That run is recorded in the runs table. The first pass gave no routed figures.

Two stage scripts were corrected on the way. The detailed router refuses
``-top_routing_layer`` in this release (DRT-0510), so the route stage sets the layers with
``set_routing_layers``. The global route report read the maximum horizontal overflow in place
of the total, which was zero either way here.
