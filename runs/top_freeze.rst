Top at RTL freeze
=================

``make top-final`` built ``prb_top`` from synthesis at be8a970 (RTL of 11b405b) on the routed
partition of partition_freeze, with the top's own clock trunk (top_clock_trunk), the scan ports
below the corridors (top_scan_ports) and the rows clear of the straps' ends
(top_supply_rows). ``make signoff`` then ran ``signoff`` at both levels and the project's
checks on the routed netlists. Its build folder had been filled by ``make`` from empty in the
same session, at commits whose flow files equal the ones that ran, so ``make signoff`` found
every stage up to date (the top's synthesis reran once, to a byte-identical netlist, after the
list of the partition's views changed order). Its last line::

    signoff: 3 failed

The three are the top's sign-off run, the flat timing and the layout check. The last two
stopped after the partition's half had failed, so the top's half of each was run by hand on
the same netlists; both rules now run both levels before they fail. The rest passed:

===========================  ============================================================
Check                        Result
===========================  ============================================================
scan shift                   pass, 12 partition chains of 354 to 355 flops (19 s); 104 top
                             chains of 85 to 485 flops (204 s)
four-state reset             pass, prb_channel 361 cycles, prb_top 1,810 cycles
gate simulation (own)        pass, 12 runs on the routed partition (86 s)
bump sources                 the committed file equals what the routed grid gives
flat timing, partition       7 of 8 runs pass; func_aged at SS fails on skew inside the
                             partition, 66.1 ps against its 60 ps budget
layout check, partition      10 of 11 items; clock trunk 159.6 um off M5-M6
layout check, top            7 of 8 items; clock trunk 557.2 of 6,097 um off M6-M7 (the taps
                             reach the partitions' M5 clock pins on M5); SLVT 9.1%
===========================  ============================================================

The flow's stages, at 8 threads beside other runs:

===========================  ==========  =============  ===========  ===============
Stage                        Time        Setup          Hold         Other
===========================  ==========  =============  ===========  ===============
placement                    220 s       --             --           --
clock tree                   291 s       -1.2 ps        +7.0 ps      2,072 hold buffers
global route                 843 s       +0.6 ps        +10.2 ps     overflow 0
detailed route               2,264 s     --             --           0 violations
final, extracted             452 s       +23.7 ps       -1.7 ps      --
===========================  ==========  =============  ===========  ===============

The die is 555.552 x 421.740 um with the frozen partition.

Sign-off
--------

``signoff run signoff/prb_top.toml`` (signoff 1.6d) with the partitions' Liberty views::

    PASS  drc          3 of 3 items passed, 2293 s
    OPEN  slack        70 of 72 items passed
          fail hold/func_aged/FF: -0.001683 ns, g_stream[7].u_bin_channel.g_skid.skid_data[3]$_DFFE_PP_/QN
          to u_regs.g_channel[5].data[20]$_DFF_P_/SI; 1 of 7783 endpoints miss
    OPEN  electrical   13 of 25 items passed
          fail slew/func/SS: 121 pins over; worst res_data[147] 0.2521 ns, _20274_/C 0.1722 ns
    OPEN  gatesim      0 of 18 items passed
          fail synth/test=workload: ... Assertion failed in prb_top_tb.dut.u_u_channel1.u_descq:
          prb_descq: desc_free pulses lost

The clocks check fails on port register skew alone: 89.9 ps at SS aged against 48.8 ps, on 208
of 856 port registers (``u_pack.u_port.out_data[109]`` at 504 ps against a mean of 414 ps).
Clock pin transitions pass (26.7 ps at TT). The run ends::

    SIGNOFF FAIL prb_top (not signed off): 23 passed; failed: ir; open: gatesim, slack, clocks,
    electrical, levels, record

The ir check failed only on its stale pending row: it read 0.87% on VDD and 0.61% on VSS. That
figure leaves the partitions out, because their own power run fails (partition_freeze), so the
top's configuration now charges each partition 88.3 mW, the flow's estimate on the routed
partition at TT with the timer's default activity and 3 mW for each SRAM. Power and ir were
run again with that charge (720 mW in all)::

    fail drop/VDD: 7.4271 % (at most 2), 52 mV at u_channel4 (74.438, 98.706)
    fail drop/VSS: 6.0057 % (at most 2), 42 mV at u_channel4 (74.43, 99.09)

The worst nodes are at the middle of the partitions; how the partitions' current reaches the
top's mesh in that analysis, and whether a partition's M6 pins are fed from enough M7 straps,
is still to be worked out. The edge-row drop of top_route (5.29% at a top cell) is gone.

==============================  ==================  ==================
Figure                          top_route           this run
==============================  ==================  ==================
aged setup, SS                  -7.8 ps             passes every mode
hold, FF                        -3.1 ps, 2 ends     -1.7 ps, 1 end (scan path)
pins over 75 ps at SS           569                 121
worst transition                1.02 ns             252 ps
worst drop                      5.29% (VSS)         7.43% VDD, 6.01% VSS with partitions charged; 0.87% without
crossings, structure            fail                pass
==============================  ==================  ==================

The transition misses that are left are port wires. ``res_data[147]`` is driven from channel 3
(x = 397 um), where setup repair had moved its driver, and its wire crosses partition
``u_channel7`` on M7 to the east edge; ``scan_out[42]`` to ``scan_out[47]`` are driven by port
buffers that stand about 150 um north of their ports in the east head. Neither kind is repaired
by ``repair_design`` once placed; a repair stage on the routed database is still to come.

The top's gate simulation fails on the synthesized netlist already, in every test, with the
partition's descriptor queue (simulated from its RTL) asserting that ``desc_free`` pulses were
lost. Equivalence of the same netlist with the RTL passes, and the RTL bench passes; the cause
is not yet diagnosed.

Flat timing
-----------

``scripts/flat_timing.tcl`` on the routed netlists of both levels, each partition's netlist and
parasitics in all eight instances, every mode at both corners::

    run                seconds   setup ps        TNS  fails    hold ps        TNS  fails
    func_slow             135        0.9        0.0      0       15.1        0.0      0
    func_aged_slow        139      -29.8    -1241.2     93        7.4        0.0      0
    shift_slow            121      489.0        0.0      0       29.1        0.0      0
    shift_aged_slow       117      463.9        0.0      0       18.8        0.0      0
    func_fast             125      173.6        0.0      0        4.3        0.0      0
    func_aged_fast        126      155.6        0.0      0       -4.0      -14.0      8
    shift_fast            137      678.4        0.0      0        4.3        0.0      0
    shift_aged_fast       150      664.5        0.0      0       -4.0      -14.0      8

==================================  ========  ================  ===========
Clock tree, SS, aged late derate    ps        Bound             Status
==================================  ========  ================  ===========
insertion, clk port to any sink     555.6     600 (limit)       pass
skew over every clk sink            158.9     100 (limit)       over
insertion to the partition pins     293.5     251 (budget)      over
skew between partition pins         10.7      27 (budget)       pass
insertion inside a partition        261.0     294 (budget)      pass
skew inside a partition             66.1      60 (budget)       over
==================================  ========  ================  ===========

The top's own registers are clocked between 396.7 and 546.5 ps, the partitions' between about
490 and 556 ps. The setup misses are the result port's inputs (``res_ready`` into the packer's
output registers): the port budget counts from the mean clock arrival, which in the flat design
is the partitions' (about 500 ps), while the packer's registers are clocked at about 345 ps.
The timing with the partitions' views does not see this, because the views carry one insertion
figure for each partition. The hold misses at FF are of the same kind in the other direction.
Balancing the top's register tree to the partitions, with less spread than its 150 ps, is the
next clock work.
