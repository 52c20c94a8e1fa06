Release 1.6
===========

Release 1.6 is the layout of commit ba298f0, the flow of runs/leaf_drivers_trunk.rst on the RTL
of release 1.5. One ``make signoff THREADS=8`` ran at that commit in a clean clone with an empty
build folder, nothing built beforehand and nothing restarted, in 15,179 s. Its last lines::

    SIGNOFF PASS prb_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    FAILED flat-timing-routed
    FAILED layout-check
    signoff: 2 failed

Both levels pass ``signoff``, with the record as committed (the partition's figures renewed at
ba298f0 from the trial build of runs/leaf_drivers_trunk.rst, which this build reproduces, and the
top's as before). The flat timing check fails on the partition's clock transitions alone, and
the layout check on trunk pieces below the trunk layers.

Build
-----

Stage times at eight threads: partition global placement 175 s, clock stage 172 s, global route
284 s, detailed route 1,439 s, repair stage 444 s, final 102 s; top global placement 131 s,
placement 246 s, clock stage 423 s, global route 890 s, detailed route 1,465 s, repair stage
1,294 s (one round), final 565 s.

The partition's stages up to detailed routing gave the same reports as release 1.5; no leaf
driver moved. Its repair stage added the one hold buffer of release 1.5 and routed it without
redrawing the ruled nets::

    [INFO FLW-0075] 1 cells new, resized or moved (1 added), 0 wires destroyed
    [INFO FLW-0085] 100 routed nets keep their wires without their non-default rule
    [INFO DRT-0199]   Number of violations = 0.

At the top the clock stage moved ten leaf drivers, all in the west strip's branch, from 7.0 to
20.1 um outside their registers' box. The repair stage needed one round::

    [INFO RSZ-0038] Inserted 10 buffers in 10 nets.
    [INFO RSZ-0032] Inserted 62 hold buffers.
    [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
    [INFO FLW-0075] 88 cells new, resized or moved (85 added), 91 wires destroyed
    [INFO FLW-0085] 26 routed nets keep their wires without their non-default rule

===========================  ===========================  ==============================
Flow figure                  ``prb_channel``              ``prb_top``
===========================  ===========================  ==============================
clock stage setup / hold     -0.8 / +14.3 ps              -3.6 / +9.1 ps
clock stage, worst clock     --                           40.2 ps (43.3 ps in 1.5)
pin, placement wires
global route, no overflow    +17.7 / +16.0 ps             +0.3 / +10.0 ps
detailed route violations    0                            0
repair stage, before         one hold miss (-0.7 ps)      +7.4 / -8.6 ps, 11 data pins
                                                          over 75 ps, 9 hold misses
repair stage, after          +22.9 / +5.1 ps              +13.9 / +9.9 ps, 0 pins over
final, extracted             +22.9 / +5.1 ps              +13.7 / +9.8 ps
===========================  ===========================  ==============================

Sign-off
--------

The partition passed, 29 checks, with the figures of release 1.5: setup +22.9 ps
(``func_aged`` at SS, ``u_accumulate.add_select_low[0]`` into ``u_store.ram_wdata[442]``), hold
+5.1 ps, 0 data pins over 75 ps (worst 72.9 ps), clock pins at TT 20.1 ps, port register skew
25.5 ps, power 59.97 mW on the workload, IR drop 0.29% on VDD and 0.32% on VSS, coverage 99.0%
of lines and 98.1% of branches, mutants 30 of 30 and 20 of 20.

The top passed, 30 checks:

=======================  ==========================================================================
Item                     Figure
=======================  ==========================================================================
setup, ``func_aged`` SS  +13.7 ps, ``bin_valid[0]`` to ``g_stream[0].u_bin_port.out_data[5]``
setup, other modes       ``func`` SS +52.9 ps, ``shift_aged`` SS +548.8 ps; recovery +555.0 ps
hold                     +10.0 ps (``func_aged`` FF)
data transition          0 pins over 75 ps, worst 74.5 ps (``wire34768/A``, SS aged)
clock pins at TT         36.6 ps against 45 ps, 0 of 3,533 over
port register skew       35.5 ps at SS aged against 48.8 ps, 864 port registers
power, IR drop           493.2 mW; 1.34% on VDD, 1.09% on VSS against 2%
routing, drc, lvs        pass, 0 router violations
crossings, gatesim       pass
coverage, mutants        99.7% of lines, 99.5% of branches; 30 of 30 and 20 of 20
record                   pass, 20 of 20 (cell area 4,172.3 um\ :sup:`2`, wire length 399,470 um)
=======================  ==========================================================================

Own checks
----------

==============================  ======  ==========================================================
Check                           Result  Figures
==============================  ======  ==========================================================
scan shift, partition           PASS    12 chains of 361 to 362 flops
scan shift, top                 PASS    104 chains of 86 to 490 flops, 261 s
four-state reset, partition     PASS    361 cycles
four-state reset, top           PASS    1,810 cycles, with the partition netlist
flat timing, partition          FAIL    setup +22.9 ps, hold +5.1 ps; clock transition 47.5 ps
                                        (``clkbuf_5_31_0_clk_regs/A``)
flat timing, top                FAIL    setup and hold pass in all eight runs (``func_aged`` SS
                                        +12.9 / +7.2 ps, FF hold +7.1 ps); clock transitions
                                        47.5 ps in the partitions; the top's own tree 43.8 ps
                                        (``clkbuf_leaf_24_clkbranch4_tile_net/A``)
layout check, partition         FAIL    79.9 of 3,534.7 um of trunk off M5-M6 in 79 pieces, at
                                        most 6.89 um on M4 (``clknet_5_26_0_clk_regs``)
layout check, top               FAIL    49.2 of 3,955.3 um of trunk off M6-M7 in 44 pieces, at
                                        most 2.92 um on M4
                                        (``clknet_2_1__leaf_clkbranch9_tile_net``)
bump sources                    PASS    equal to the committed file
==============================  ======  ==========================================================

The flat clock figures: insertion 563.7 ps and skew 78.8 ps aged at SS, 300.2 ps to the
partition pins with 6.7 ps between them.

Cells, counted by scripts/cell_census.py on this build: the partition 31,778 synthesized and
42,463 routed (2,694 taps besides), the top 15,306 synthesized and 34,659 routed (16,818 taps),
so the block holds 8 x 42,463 + 34,659 = 374,363 routed cells.

``make timing-reports`` ran from a clean clone at ba298f0 on the routed files of this build
(``TIMING_FROM``, 1,753 s, four threads, beside the top's sign-off run), cut to
runs/timing_release_1_6.rst. Its misses are the partition's two clock pins over 45 ps and the
flat check that counts them.

Against release 1.5
-------------------

=================================  ===================  ===================
Figure                             release 1.5          release 1.6
=================================  ===================  ===================
top's own clock pin, SS aged       46.0 ps, 5 over      43.8 ps, 0 over
partition clock pin, SS aged       47.5 ps, 2 over      47.5 ps, 2 over
partition trunk off M5-M6          113.2 um, 93 pieces  79.9 um, 79 pieces
top trunk off M6-M7                71.2 um, 59 pieces   49.2 um, 44 pieces
partition repair stage             1,361 s              444 s
top repair stage                   1,901 s              1,294 s
top setup / hold, sign-off         +13.8 / +10.0 ps     +13.7 / +10.0 ps
flat setup / hold, SS aged         +22.9 / +7.2 ps      +12.9 / +7.2 ps
make signoff, top                  FAIL (record)        PASS
=================================  ===================  ===================
