Release 1.3
===========

Release 1.3 is commit e0cde50. ``make signoff THREADS=8`` ran once at that commit in a clean
clone with an empty build folder, with nothing restarted, in 17,063 s (4 h 44 min). It rebuilt both levels
from the committed files, wrote the hand-off views, ran ``signoff`` at each level and then the
project's routed checks. Its last lines::

    SIGNOFF PASS prb_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    FAILED flat-timing-routed
    FAILED layout-check
    signoff: 2 failed

Both levels are signed off by ``signoff``. The two project checks that fail are the flat timing
check, on clock transitions alone, and the layout check, on trunk pieces below the trunk layers.

Against release 1.2, the top's flow leaves ``res_ready`` out of its -30 ps hold margin
(ec788e3, runs/top_res_ready.rst), and the repair stage's hold repair keeps 15 ps of setup
slack (e0cde50, runs/top_hold_setup_margin.rst). The partition is the partition of releases
1.1 and 1.2, byte for byte (routed database and netlist).

Build
-----

Stage times at eight threads: partition synthesis 71 s, global placement 144 s, clock stage
184 s, global route 611 s, detailed route 1,892 s, repair stage 66 s (nothing to repair), final
146 s; top global placement 185 s, placement 258 s, clock stage 503 s, global route 814 s,
detailed route 2,036 s, repair stage 2,116 s, final 464 s. The machine ran the same stages
about 1.5 times slower than for release 1.2 (the partition's results are identical).

The top's database up to detailed routing equals that of runs/top_res_ready.rst (same
reports). Its repair stage ran one round and one router attempt, and its repair equals run C of
runs/top_hold_setup_margin.rst::

    [INFO RSZ-0038] Inserted 40 buffers in 27 nets.
    [INFO RSZ-0046] Found 82 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 61 hold buffers.
    [INFO FLW-0075] 119 cells new, resized or moved (119 added), 105 wires destroyed
    [INFO DRT-0199]   Number of violations = 0.

The flow's own figures (flow constraints, so the top's slack carries its margins for the block
timed flat):

===========================  ===========================  ==============================
Figure                       ``prb_channel``              ``prb_top``
===========================  ===========================  ==============================
clock stage setup / hold     -1.4 / +14.3 ps              -7.0 / +8.3 ps
global route, no overflow    +19.1 / +15.4 ps             -1.0 / +10.1 ps
detailed route violations    0                            0
repair stage                 nothing to repair            one round: 33 data pins over
                                                          and 21 hold misses, 119 cells
final, extracted             +2.8 / +6.0 ps               -9.5 / +6.9 ps
===========================  ===========================  ==============================

The top's worst flow setup, -10.9 ps after repair, is on ``scan_in[9]`` into ``u_channel0``, a
path that the flow times with 30 ps more input delay than sign-off.

Sign-off
--------

The partition passed, 29 checks, with the figures of releases 1.1 and 1.2: setup +0.9 ps
(``func_aged`` at SS), hold +5.8 ps, power 59.77 mW on the workload, IR drop 0.18% on VDD and
0.29% on VSS.

The top passed, 30 checks:

=======================  ==========================================================================
Item                     Figure
=======================  ==========================================================================
setup, ``func_aged`` SS  +10.4 ps, ``bin_valid[5]`` to ``g_stream[5].u_bin_port.g_skid.skid_data[1]``
setup, other modes       ``func`` SS +49.6 ps, ``shift_aged`` SS +557.4 ps; recovery +515.4 ps
hold                     +9.5 ps (``func_aged`` FF), +30.0 ps at SS aged (``res_ready``)
data transition          0 pins over 75 ps, worst 74.5 ps (``place28748/A``, SS)
clock pins at TT         27.0 ps against 45 ps, 0 of 3,488 over
port register skew       25.2 ps at SS aged against 48.8 ps, 856 port registers
power, IR drop           491.4 mW; 1.33% on VDD, 1.09% on VSS against 2%
routing, drc, lvs        pass, 0 router violations
crossings, gatesim       pass
levels, record           pass
=======================  ==========================================================================

The ``res_ready`` paths into the packer no longer lead the setup list; the worst path now is a
bin input into its port register.

Own checks
----------

==============================  ======  ==========================================================
Check                           Result  Figures
==============================  ======  ==========================================================
scan shift, partition           PASS    12 chains of 354 to 355 flops, 18 s
scan shift, top                 PASS    104 chains of 85 to 483 flops, 223 s
four-state reset, partition     PASS    361 cycles
four-state reset, top           PASS    1,810 cycles, with the partition netlist
flat timing, partition          FAIL    setup +0.8 ps, hold +6.0 ps; clock transition 61.6 ps
flat timing, top                FAIL    setup and hold pass in all eight runs (``func_aged`` SS
                                        +1.4 / +9.5 ps, FF hold +5.9 ps); clock transitions
                                        61.6 ps in the partitions and 49.4 ps on the top's tree
layout check, partition         FAIL    84.0 um of trunk off M5-M6 in 60 pieces
layout check, top               FAIL    96.0 um of trunk off M6-M7 in 59 pieces, at most
                                        10.30 um on M5 (``clknet_2_1_0_clkbranch1_tile_net``)
bump sources                    PASS    equal to the committed file
==============================  ======  ==========================================================

The flat clock figures: insertion 550.0 ps and skew 71.7 ps aged at SS, 289.8 ps to the
partition pins with 1.9 ps between them. The top's own clock transition at SS aged reads
49.4 ps at ``clkbuf_leaf_55_clkbranch10_tile_net/A``, against 45.9 ps on the same pin in
release 1.2; the cause of the difference was not looked into. The top's trunk below M6-M7 fell
from 171.9 um (92 pieces) to 96.0 um (59 pieces). Most of these pieces end within 0.2 um of a
cell pin of their net (32 of the partition's 40 longest, 30 of the top's, read from the routed
databases by a script of the session's own): the detailed router joins pins of one trunk net
that lie close together below the trunk layers, although the global route guides of those nets
lie on the trunk layers.

``make timing-reports`` ran afterwards on copies of the routed files of this build (1,527 s,
beside the sign-off runs with ``--release``), cut to runs/timing_release_1_3.rst. It ends with
the same three misses, the clock transitions of both levels and the flat check that counts them.

``signoff run --release`` then ran at each level on the same build, each in a folder of its
own, the partition at four jobs beside the top at twelve (the top's checks ended at 4,626 s)::

    SIGNOFF PASS prb_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
