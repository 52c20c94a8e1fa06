Release 1.7
===========

Release 1.7 is the layout of commit 06f60d4, the flow of release 1.6 with the repair stage's
clock repeaters (runs/partition_clock_repeaters.rst), on the RTL of release 1.5. One
``make signoff THREADS=8`` ran at that commit in a clean clone with an empty build folder,
nothing built beforehand and nothing restarted, in 18,608 s. Its last lines::

    SIGNOFF PASS prb_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    FAILED flat-timing-routed
    FAILED layout-check
    signoff: 2 failed

Both levels pass ``signoff``, with the record as committed at ba298f0. The partition's clock
pins now meet the 45 ps limit at SS, and the flat timing check fails instead on the skew
inside the partition, 62.3 ps against the plan's 60 ps share, which the second repeater
caused. The layout check still fails on trunk pieces below the trunk layers.

Build
-----

Stage times at eight threads: partition global placement 223 s, clock stage 247 s, global route
382 s, detailed route 1,768 s, repair stage 1,469 s (two rounds), final 119 s; top global
placement 156 s, placement 253 s, clock stage 481 s, global route 961 s, detailed route
1,971 s, repair stage 1,629 s (one round), final 601 s.

The partition's stages up to detailed routing gave the same reports as release 1.6. Its repair
stage found three clock pins over 44 ps at SS and inserted two repeaters in its first round,
which only routed them, and repaired hold in its second::

    [INFO FLW-0086] clkbuf_5_31_0_clk_regs/A at 47.5 ps: 2 of 8 loads of clknet_2_3_0_clk_regs to a repeater at 77.911 133.38
    [INFO FLW-0086] clkbuf_5_0_0_clk_regs/A at 44.2 ps: 4 of 8 loads of clknet_2_0_0_clk_regs to a repeater at 55.172 42.795
    [INFO FLW-0091] round 1 inserted 2 clock repeaters; round 2 repairs timing from this round's routed database
    [INFO RSZ-0032] Inserted 7 hold buffers.

At the top the clock stage moved five leaf drivers (ten in release 1.6), four of them in the
west strip's branch, 5.7 to 15.8 um outside their registers' box. The repair stage needed one
round::

    [INFO RSZ-0038] Inserted 22 buffers in 21 nets.
    [INFO RSZ-0032] Inserted 62 hold buffers.
    [INFO FLW-0075] 97 cells new, resized or moved (94 added), 99 wires destroyed
    [INFO FLW-0085] 26 routed nets keep their wires without their non-default rule

===========================  ===========================  ==============================
Flow figure                  ``prb_channel``              ``prb_top``
===========================  ===========================  ==============================
repair stage, before         -0.7 ps hold, 3 clock pins   +9.5 / -9.2 ps, 29 data pins
                             over 44 ps (47.5 ps)         over 75 ps, 18 hold misses
repair stage, round 1        +18.9 / -2.5 ps, 2           --
                             repeaters, 0 over 44 ps
repair stage, after          +18.9 / +4.0 ps              +15.4 / +2.2 ps, 0 pins over
===========================  ===========================  ==============================

Sign-off
--------

The partition passed, 29 checks: setup +18.9 ps (``func_aged`` at SS,
``u_accumulate.add_select_low[0]`` into ``u_store.ram_wdata[506]``), hold +4.0 ps (``func_aged``
at FF, into ``u_store.u_sram_b1.u_ram/wd_in[47]``), 0 data pins over 75 ps (worst 72.9 ps),
clock pins at TT 20.1 ps, port register skew 28.9 ps against 48.8 ps, power 59.99 mW on the
workload, IR drop 0.26% on VDD and 0.31% on VSS, coverage 99.0% of lines and 98.1% of
branches, mutants 30 of 30 and 20 of 20.

The top passed, 30 checks:

=======================  ==========================================================================
Item                     Figure
=======================  ==========================================================================
setup, ``func_aged`` SS  +15.8 ps, ``res_ready`` to ``u_pack.u_port.out_data[113]``
setup, other modes       ``func`` SS +50.9 ps, ``shift_aged`` SS +531.9 ps; recovery +579.4 ps
hold                     +10.0 ps (``func_aged`` FF)
data transition          0 pins over 75 ps, worst 74.8 ps (``place30936/A``, SS aged)
clock pins at TT         35.5 ps against 45 ps, 0 of 3,533 over
port register skew       35.8 ps at SS aged against 48.8 ps, 863 port registers
power, IR drop           493.4 mW; 1.34% on VDD, 1.09% on VSS against 2%
routing, drc, lvs        pass, 0 router violations
crossings, gatesim       pass
coverage, mutants        99.7% of lines, 99.5% of branches; 30 of 30 and 20 of 20
record                   pass (cell area 4,174.1 um\ :sup:`2`, wire length 397,810 um)
=======================  ==========================================================================

Own checks
----------

==============================  ======  ==========================================================
Check                           Result  Figures
==============================  ======  ==========================================================
scan shift, partition           PASS    12 chains of 361 to 362 flops
scan shift, top                 PASS    104 chains of 86 to 490 flops, 260 s
four-state reset, partition     PASS    361 cycles
four-state reset, top           PASS    1,810 cycles, with the partition netlist
flat timing, partition          FAIL    setup +18.9 ps, hold +4.0 ps, clock pins at most 43.3 ps
                                        (``clkbuf_2_0_0_clk_regs/A``); skew 62.3 ps against 60
flat timing, top                FAIL    setup and hold pass in all eight runs (``func_aged`` SS
                                        +5.5 / +7.1 ps, FF hold +4.0 ps); clock pins at most
                                        43.3 ps; skew inside each partition 62.3 ps against 60
layout check, partition         FAIL    75.8 um of trunk off M5-M6 in 78 pieces, at most 6.89 um
                                        on M4 (``clknet_5_26_0_clk_regs``); SLVT 8.3%
layout check, top               FAIL    36.4 um of trunk off M6-M7 in 32 pieces, at most 3.78 um
                                        on M5 (``clknet_2_2_0_clkbranch1_tile_net``); SLVT 8.8%
bump sources                    PASS    equal to the committed file
==============================  ======  ==========================================================

Flat clock figures (``func_aged`` at SS): insertion 568.0 ps against 600 ps, skew 89.6 ps against
100 ps, 295.7 ps to the partition pins with 5.2 ps between them, insertion inside a partition
250.3 ps against 294 ps, and skew inside a partition 62.3 ps against the plan's 60 ps, from
``bin_data_q[11]`` (latest) to ``u_store.ram_wdata[450]`` (earliest). The latest register hangs
behind the repeater on ``clknet_2_0_0_clk_regs``, which the 44 ps threshold added for a pin at
44.2 ps, below the limit. The earliest hangs on ``clkbuf_5_28_0_clk_regs``, one of the six loads
that ``clknet_2_3_0_clk_regs`` kept after its two far loads went to their repeater, so its edge
arrives sooner.

Cells, counted by scripts/cell_census.py on this build: the partition 31,778 synthesized and
42,471 routed (2,694 taps besides), the top 15,306 synthesized and 34,579 routed (16,818 taps),
so the block holds 8 x 42,471 + 34,579 = 374,347 routed cells.

``make timing-reports`` ran from a clean clone at f7ef541 on the routed files of this build
(``TIMING_FROM``, 1,951 s, four threads, beside the top's sign-off run), cut to
runs/timing_release_1_7.rst.

Against release 1.6
-------------------

=================================  ===================  ===================
Figure                             release 1.6          release 1.7
=================================  ===================  ===================
partition clock pin, SS aged       47.5 ps, 2 over      43.3 ps, 0 over
top's own clock pin, SS aged       43.8 ps, 0 over      41.3 ps, 0 over
partition setup / hold, sign-off   +22.9 / +5.1 ps      +18.9 / +4.0 ps
partition skew inside, flat        52.4 ps              62.3 ps
flat skew / insertion              78.8 / 563.7 ps      89.6 / 568.0 ps
flat setup / hold, SS aged         +12.9 / +7.2 ps      +5.5 / +7.1 ps
partition trunk off M5-M6          79.9 um, 79 pieces   75.8 um, 78 pieces
top trunk off M6-M7                49.2 um, 44 pieces   36.4 um, 32 pieces
partition repair stage             444 s                1,469 s
=================================  ===================  ===================
