Release 1.4
===========

Release 1.4 is commit c38f164. ``make signoff THREADS=8`` ran once at that commit in a clean
clone with an empty build folder, with nothing restarted, in 16,342 s (4 h 32 min). It rebuilt
both levels from the committed files, wrote the hand-off views, ran ``signoff`` at each level
and then the project's routed checks. Its last lines::

    SIGNOFF PASS prb_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    FAILED flat-timing-routed
    FAILED layout-check
    signoff: 2 failed

Both levels are signed off by ``signoff``. The two project checks that fail are the flat timing
check, on the partition's clock transitions alone, and the layout check, on trunk pieces below
the trunk layers. The top's own clock transition at SS, over 45 ps in releases 1.1 to 1.3,
passes at 43.1 ps.

Against release 1.3 the top's flow widens every guide of its trunk nets on M6-M7 by one gcell
(runs/trunk_guides.rst), and its repair stage ends with a setup repair by resizing only, to a
margin of 15 ps (``ECO_SETUP_SIZING``, runs/top_eco_sizing.rst). The partition is the partition
of releases 1.1 to 1.3, byte for byte (routed database and netlist).

Build
-----

Stage times at eight threads: partition synthesis 110 s, global placement 197 s, clock stage
220 s, global route 374 s, detailed route 1,671 s, repair stage 38 s (nothing to repair), final
164 s; top global placement 152 s, placement 268 s, clock stage 508 s, global route 997 s,
detailed route 2,113 s, repair stage 3,123 s (two rounds), final 335 s.

The top's routed database reads as that of the b55f694 build before its repair stage (same
repair-stage report before repair: setup -7.6 ps, hold -8.8 ps, 41 data pins over 75 ps). Its
repair stage then gave a database identical, byte for byte, to the copy repaired in
runs/top_eco_sizing.rst::

    [INFO RSZ-0038] Inserted 37 buffers in 25 nets.
    [INFO RSZ-0032] Inserted 52 hold buffers.
    [INFO RSZ-0051] Resized 45 instances: 29 up, 0 up match, 0 down, 16 VT
    [INFO FLW-0075] 131 cells new, resized or moved (107 added), 127 wires destroyed
    [WARNING FLW-0083] 1 data pins over the transition limit after round 1 (worst wire35789/A 77.0 ps); round 2 starts from this round's routed database
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    [INFO RSZ-0051] Resized 9 instances: 5 up, 0 up match, 0 down, 4 VT

===========================  ===========================  ==============================
Flow figure                  ``prb_channel``              ``prb_top``
===========================  ===========================  ==============================
clock stage setup / hold     -1.4 / +14.3 ps              -7.0 / +8.3 ps
global route, no overflow    +19.1 / +15.4 ps             -1.0 / +10.1 ps
detailed route violations    0                            0
repair stage                 nothing to repair            round 1: 41 data pins over and
                                                          19 hold misses, 131 cells; round
                                                          2: 1 pin, 10 cells
final, extracted             +2.8 / +6.0 ps               +12.9 / +6.3 ps
===========================  ===========================  ==============================

Sign-off
--------

The partition passed, 29 checks, with the figures of releases 1.1 to 1.3: setup +0.9 ps
(``func_aged`` at SS, ``rst_n`` into ``u_result``), hold +5.8 ps, power 59.77 mW on the
workload, IR drop 0.18% on VDD and 0.29% on VSS.

The top passed, 30 checks:

=======================  ==========================================================================
Item                     Figure
=======================  ==========================================================================
setup, ``func_aged`` SS  +13.5 ps, ``res_ready`` to ``u_pack.u_port.out_data[53]``
setup, other modes       ``func`` SS +48.9 ps, ``shift_aged`` SS +554.0 ps; recovery +516.2 ps
hold                     +10.0 ps (``func_aged`` FF), +30.4 ps at SS aged
data transition          0 pins over 75 ps, worst 74.9 ps (``place28748/A``, SS)
clock pins at TT         27.0 ps against 45 ps, 0 of 3,488 over
port register skew       22.2 ps at SS aged against 48.8 ps, 856 port registers
power, IR drop           491.4 mW; 1.33% on VDD, 1.09% on VSS against 2%
routing, drc, lvs        pass, 0 router violations
crossings, gatesim       pass
levels, record           pass
=======================  ==========================================================================

Own checks
----------

==============================  ======  ==========================================================
Check                           Result  Figures
==============================  ======  ==========================================================
scan shift, partition           PASS    12 chains of 354 to 355 flops, 14 s
scan shift, top                 PASS    104 chains of 85 to 483 flops, 149 s
four-state reset, partition     PASS    361 cycles
four-state reset, top           PASS    1,810 cycles, with the partition netlist
flat timing, partition          FAIL    setup +0.8 ps, hold +6.0 ps; clock transition 61.6 ps
flat timing, top                FAIL    setup and hold pass in all eight runs (``func_aged`` SS
                                        +18.6 / +9.4 ps, FF hold +5.9 ps); clock transitions
                                        61.6 ps in the partitions, 43.1 ps on the top's tree
layout check, partition         FAIL    84.0 um of trunk off M5-M6 in 60 pieces
layout check, top               FAIL    171.6 um of trunk off M6-M7 in 92 pieces, at most
                                        16.95 um on M4 (``clknet_0_clkbranch9_tile_net``)
bump sources                    PASS    equal to the committed file
==============================  ======  ==========================================================

The flat clock figures: insertion 552.7 ps and skew 69.3 ps aged at SS, 295.0 ps to the
partition pins with 1.9 ps between them.

The top's trunk below M6-M7 rose from 96.0 um in release 1.3 to 171.6 um, although its guides
are widened. Read from the databases of this build by a probe script that is not in the
repository, the routed top has 49.8 um in 49 pieces, as in runs/trunk_guides.rst, the first
round of the repair stage leaves 80.8 um in 73 pieces, and the second round, which destroyed
only 20 wires but whose detailed route left 217 violations after its first pass, 171.6 um. The
growth is on the level-0 nets of the tile trees in the spine (``clknet_0_clkbranch9_tile_net``
28.0 um, ``clknet_0_clkbranch5_tile_net`` 27.9 um, ``clknet_0_clkbranch11_tile_net`` 21.2 um),
which the router rips up and redraws around the repair's new cells without keeping to their
guides.

``make timing-reports`` ran afterwards on copies of the routed files of this build (1,104 s,
four threads, beside the sign-off runs with ``--release``), cut to
runs/timing_release_1_4.rst. It ends with two misses, the partition's clock transitions and the
flat check that counts them.

``signoff run --release`` then ran at each level on the same build, each in a folder of its
own, the partition at four jobs and the top at eleven (the top's checks ended at 3,356 s)::

    SIGNOFF PASS prb_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS prb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not run on this build: ``make cell-census``, and the layout check on the top's database before
its repair stage (its figures above come from the probe script).
