Release 1.8
===========

Release 1.8 is the layout of commit e185a5b, the flow of release 1.7 with the repair stage's
clock repeater threshold at the 45 ps limit itself (runs/partition_clock_repeaters.rst), on the
RTL of release 1.5. One ``make signoff THREADS=8`` ran at that commit in a clean clone with an
empty build folder, nothing built beforehand and nothing restarted, in 19,339 s. Its last
lines::

    SIGNOFF PASS prb_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    FAILED layout-check
    signoff: 1 failed

Both levels pass ``signoff``, with the record as committed at ba298f0. The flat timing check passes:
the skew inside each partition is 55.9 ps against the plan's 60 ps share, and every clock pin
meets 45 ps at SS at both levels. The layout check still fails on trunk pieces below the trunk
layers; the partition's are those of release 1.7, and the top's grew from 36.4 to 57.4 um.

Build
-----

Stage times at eight threads: partition global placement 209 s, clock stage 229 s, global route
311 s, detailed route 1,726 s, repair stage 1,489 s (two rounds), final 121 s; top global
placement 139 s, placement 247 s, clock stage 495 s, global route 890 s, detailed route
1,974 s, repair stage 2,341 s (one round, started again once), final 510 s.

The partition's stages up to detailed routing gave the same reports as release 1.7. Its repair
stage found the two clock pins of ``clknet_2_3_0_clk_regs`` over 45 ps at SS and inserted one
repeater in its first round, which only routed it, and repaired hold in its second::

    [INFO FLW-0086] clkbuf_5_31_0_clk_regs/A at 47.5 ps: 2 of 8 loads of clknet_2_3_0_clk_regs to a repeater at 77.911 133.38
    [INFO FLW-0087] 1 clock repeaters to insert
    [INFO FLW-0091] round 1 inserted 1 clock repeaters; round 2 repairs timing from this round's routed database
    [INFO RSZ-0032] Inserted 8 hold buffers.

The repair stage's reports are the same, line for line, as those of the same stage run on the
routed partition of release 1.7 at eight threads beforehand (runs/partition_clock_repeaters.rst).

The partition's timing views changed with it, and the top was laid out afresh from global
placement on. Its clock stage moved ten leaf drivers (five in release 1.7), 5.4 to 20.6 um
outside their registers' box. In the repair stage's first session the detailed route stopped on
``g_stream[4].u_point_channel.g_skid.skid_data[21]/SE`` without an access point (FLW-0081), and
the stage started again in a new session with that pin's net redrawn; the second session
routed with 0 violations::

    [INFO RSZ-0038] Inserted 14 buffers in 14 nets.
    [INFO RSZ-0032] Inserted 15 hold buffers.
    [INFO FLW-0075] 77 cells new, resized or moved (76 added), 79 wires destroyed
    [INFO FLW-0085] 26 routed nets keep their wires without their non-default rule

===========================  ===========================  ==============================
Flow figure                  ``prb_channel``              ``prb_top``
===========================  ===========================  ==============================
repair stage, before         +23.0 / -0.7 ps, 2 clock     +15.0 / -15.4 ps, 15 data pins
                             pins over 45 ps (47.5 ps)    over 75 ps, 10 hold misses
repair stage, round 1        +18.9 / -2.5 ps, 1           --
                             repeater, 0 over 45 ps
repair stage, after          +18.9 / +4.0 ps              +17.6 / +3.3 ps, 0 pins over
===========================  ===========================  ==============================

Sign-off
--------

The partition passed, 29 checks: setup +18.9 ps (``func_aged`` at SS,
``u_accumulate.add_select_low[0]`` into ``u_store.ram_wdata[506]``), hold +4.0 ps (``func_aged``
at FF, into ``u_store.u_sram_b1.u_ram/wd_in[47]``), 0 data pins over 75 ps (worst 72.9 ps),
clock pins at TT 20.1 ps, port register skew 25.5 ps at SS aged against 48.8 ps, power
59.98 mW on the workload, IR drop 0.26% on VDD and 0.31% on VSS, coverage 99.0% of lines and
98.1% of branches, mutants 30 of 30 and 20 of 20.

The top passed, 30 checks:

=======================  ==========================================================================
Item                     Figure
=======================  ==========================================================================
setup, ``func_aged`` SS  +18.4 ps, ``bin_valid[2]`` to ``g_stream[2].u_bin_port.out_data[24]``
setup, other modes       ``func`` SS +55.5 ps, ``shift_aged`` SS +475.5 ps; recovery +459.5 ps
hold                     +10.0 ps (``func_aged`` FF)
data transition          0 pins over 75 ps, worst 74.7 ps (``_17492_/A1``, SS aged)
clock pins at TT         39.7 ps against 45 ps (``u_reset.u_core_sync.q``), 0 of 3,533 over
port register skew       38.9 ps at SS aged against 48.8 ps, 863 port registers
power, IR drop           493.3 mW; 1.34% on VDD, 1.09% on VSS against 2%
routing, drc, lvs        pass, 0 router violations
crossings, gatesim       pass
coverage, mutants        99.7% of lines, 99.5% of branches; 30 of 30 and 20 of 20
record                   pass (cell area 4,151.4 um\ :sup:`2`, wire length 398,467 um)
=======================  ==========================================================================

Own checks
----------

==============================  ======  ==========================================================
Check                           Result  Figures
==============================  ======  ==========================================================
scan shift, partition           PASS    12 chains of 361 to 362 flops
scan shift, top                 PASS    104 chains of 86 to 490 flops, 283 s
four-state reset, partition     PASS    361 cycles
four-state reset, top           PASS    1,810 cycles, with the partition netlist
flat timing, partition          PASS    setup +18.9 ps, hold +4.0 ps; skew 56.2 ps against 60,
                                        insertion 260.2 ps; clock pins at most 44.2 ps
                                        (``clkbuf_5_0_0_clk_regs/A``)
flat timing, top                PASS    setup and hold pass in all eight runs (``func_aged`` SS
                                        +18.9 / +7.1 ps, FF hold +4.0 ps); skew inside each
                                        partition 55.9 ps against 60; clock pins at most 45.0 ps
                                        (44.99 ps, ``u_reset.u_core_sync.q/CLK``)
layout check, partition         FAIL    75.8 um of trunk off M5-M6 in 78 pieces, at most 6.89 um
                                        on M4 (``clknet_5_26_0_clk_regs``); SLVT 8.3%
layout check, top               FAIL    57.4 um of trunk off M6-M7 in 56 pieces, at most 3.56 um
                                        on M5 (``clknet_2_3__leaf_clkbranch5_tile_net``); SLVT 8.9%
bump sources                    PASS    equal to the committed file
==============================  ======  ==========================================================

Flat clock figures (``func_aged`` at SS): insertion 565.1 ps against 600 ps, skew 85.1 ps against
100 ps, 295.1 ps to the partition pins with 3.0 ps between them, insertion inside a partition
243.8 ps against 294 ps, and skew inside a partition 55.9 ps against the plan's 60 ps, from
``u_descq.g_entry[2].g_record[1].power[11]`` (latest) to ``u_store.ram_wdata[450]`` (earliest).
The block's latest register is the top's reset synchronizer ``u_reset.u_core_sync.q`` at
565.1 ps, whose clock pin reads 44.99 ps at SS on ``clknet_3_5_0_clkbranch7_tile_net``, 0.01 ps
inside the limit (41.3 ps was the top's worst in release 1.7). The top's repair stage gives no
clock repeaters.

Trunk pieces at the top, by net, read from the routed database with the layout check's own
functions: 24 nets in both releases. One net makes up most of the growth:
``clkbranch11_start_net``, the east-west M6 run of the east head's branch at y 207.4 um, now
leaves M6 for 28 pieces of 0.1 to 0.9 um on M5 and M4 every 4 um from x 461.6 to 509.6 um
(12.8 um in all; 0 in release 1.7). The rest are joins of 1 to 3.6 um on M3 to M5 near pins, as
in release 1.7 (44.6 um in 28 pieces against 36.4 um in 32).

``clkbranch11_start_net`` is a two-pin net of 56 um from ``clkbranch11_start`` to
``clkbranch11_wire_1``, whose receiver lies 0.27 um further north than in release 1.7. Its wire,
decoded from the routed database, runs on the M6 track at y 207.376 um, under the VDD strap on
M6 at y 207.870 to 208.158 um, and every 4 um it leaves that track for 0.4 to 0.9 um on M5 and
0.1 to 0.5 um on M4, or for a hop on M7, and comes back. What the router avoids on the M6 track
at those points was not found.

Cells, counted by scripts/cell_census.py on this build: the partition 31,778 synthesized and
42,471 routed (2,694 taps besides), the top 15,306 synthesized and 34,384 routed (16,818 taps),
so the block holds 8 x 42,471 + 34,384 = 374,152 routed cells.

``make timing-reports`` ran from a clean clone at e185a5b on the routed files of this build
(``TIMING_FROM``, 1,990 s, four threads, beside the sign-off runs), cut to
runs/timing_release_1_8.rst.

Against release 1.7
-------------------

=================================  ===================  ===================
Figure                             release 1.7          release 1.8
=================================  ===================  ===================
partition clock repeaters          2                    1
partition clock pin, SS aged       43.3 ps, 0 over      44.2 ps, 0 over
top's own clock pin, SS aged       41.3 ps, 0 over      44.99 ps, 0 over
partition setup / hold, sign-off   +18.9 / +4.0 ps      +18.9 / +4.0 ps
top setup / hold, sign-off         +15.8 / +10.0 ps     +18.4 / +10.0 ps
partition skew inside, flat        62.3 ps              55.9 ps
flat skew / insertion              89.6 / 568.0 ps      85.1 / 565.1 ps
flat setup / hold, SS aged         +5.5 / +7.1 ps       +18.9 / +7.1 ps
partition port register skew       28.9 ps              25.5 ps
top port register skew, SS aged    35.8 ps              38.9 ps
partition trunk off M5-M6          75.8 um, 78 pieces   75.8 um, 78 pieces
top trunk off M6-M7                36.4 um, 32 pieces   57.4 um, 56 pieces
top routed cells                   34,579               34,384
top repair stage                   1,629 s              2,341 s
=================================  ===================  ===================
