Partition with the interlock forward
====================================

The partition was rebuilt from synthesis with the RTL of 0b7f5c8 (the interlock's forward for
short spans), the clk pin on M6, the clock stage's driver sizing without repeaters, the trunk's
global-route guides held to M5-M6, a 16 ps hold margin and the port buffers held at their pins,
at eight threads. Synthesis gave 30,930 cells. Global route ended at -5.3 ps setup and
+16.0 ps hold with no overflow, and detailed route at 0 violations in 28 minutes.

The routed database missed setup by 17.7 ps on 5 endpoints and had 43 data pins over 75 ps at
SS (flow constraints, extracted). The repair stage fixed both on the database (15 buffers on
11 nets, one resize), but its reroute stopped three times on a pin without an access point::

    [ERROR DRT-1231] Pin u_cfg.coef_active\[36\]$_SDFF_PN0_/D does not have access point

first with the 220 hold buffers of the flow's 16 ps margin and again with 14 cells at a 4 ps
margin, where the routed hold was +6.3 ps and needed none. Each attempt reroutes the whole
partition (about ten minutes), so the stage was switched off for the partition
(``ECO_REPAIR=0``) and the routed database went to fill and sign-off unrepaired.

Sign-off (``signoff run --record``, 26 checks passed, gate simulation, power at 59.7 mW, IR
drop at 0.18% VDD and 0.29% VSS, clocks, DRC and LVS among them) and the project's checks on
that layout::

    FAIL  slack        71 of 72 items passed
          fail setup/func_aged/SS: -0.018887 ns (at least 0), rst_n to u_store.rd_select_1[3]$_SDFF_PN0_/D; 5 of 9155 endpoints miss
    OPEN  electrical   13 of 25 items passed
          fail slew/func/SS: 43 pins over; worst _49736_/A1 0.1333 ns (at most 0.075)


========================================  ================  ================
Figure                                    Freeze            This layout
========================================  ================  ================
setup, func_aged, SS                      +14.8 ps          -18.9 ps
hold, FF aged                             +1.5 ps           +5.4 ps
data pins over 75 ps at SS                23                43 (worst 133.3 ps)
skew inside the partition (flat, aged)    66.1 ps           53.8 ps
insertion, pin to latest flop (aged)      261.0 ps          269.8 ps
worst clock pin at SS                     92.5 ps           55.9 ps (root buffer's input)
trunk off M5-M6                           159.6 um          72.7 um (62 pieces of at most 5.9 um)
SLVT                                      7.3%              8.5%
utilization                               52.3%             53.1%
========================================  ================  ================

The setup misses run from ``rst_n`` through its fan-out to the store's read-select registers,
which the forward added to the reset net. The nets of the worst transitions were not traced in
this run. The clock tree's spread fell by 12 ps and its worst pin by 37 ps; the pin left over
45 ps is the root buffer's input, which the ``clk`` port drives across the partition from the
south edge. The trunk pieces off its layers are short pin approaches on M4.
