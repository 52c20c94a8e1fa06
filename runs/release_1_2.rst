Release 1.2
===========

Release 1.2 is commit eade57f. ``make signoff THREADS=8`` ran once at that commit in a clean
clone with an empty build folder, with nothing restarted, in 17,025 s (4 h 44 min). It rebuilt both levels
from the committed files, wrote the hand-off views, ran ``signoff`` at each level and then the
project's routed checks. Its last lines::

    SIGNOFF PASS prb_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL prb_top (not signed off): 29 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults
    FAILED flat-timing-routed
    FAILED layout-check
    signoff: 3 failed

The three failures are the top's sign-off, the flat timing check and the layout check.

Against release 1.1, the top's clock stage moves registers off branch nets, and the top's
repair stage starts again in a new session when the router stops on a pin without an access
point (``top_eco_access``) and goes round again while data pins stay over the transition limit
(``top_eco_rounds``). The partition is the partition of release 1.1, byte for byte (routed
database and netlist).

Build
-----

Stage times at eight threads: partition synthesis 56 s, global placement 96 s, clock stage
126 s, global route 328 s, detailed route 1,252 s, repair stage 33 s (nothing to repair),
final 80 s; top global placement 109 s, placement 182 s, clock stage 329 s, global route
522 s, detailed route 1,445 s, repair stage 3,642 s, final 534 s.

The top's repair stage ran three sessions. The first stopped on a pin without an access point,
as in ``top_eco_access``::

    [WARNING FLW-0081] detailed route stopped on g_stream\[3\].u_bin_channel.g_skid.skid_data\[0\]$_DFFE_PP_/SE without an access point; the stage starts again with their nets redrawn

The second repaired 30 data pins over 75 ps and 22 hold misses with 113 cells and routed clean,
leaving one pin at 76.0 ps, and the third (round two) repaired that pin with one buffer::

    [WARNING FLW-0083] 1 data pins over the transition limit after round 1 (worst wire36127/A 76.0 ps); round 2 starts from this round's routed database

The flow's own figures (flow constraints, so the top's slack carries its margins for the block
timed flat):

===========================  ===========================  ==============================
Figure                       ``prb_channel``              ``prb_top``
===========================  ===========================  ==============================
clock stage setup / hold     -1.4 / +14.3 ps              -7.0 / +8.3 ps
global route, no overflow    +19.1 / +15.4 ps             -1.0 / +10.1 ps
detailed route violations    0                            0
repair stage                 nothing to repair            round one: 30 data pins over,
                                                          113 cells; round two: 1, 1 cell
final, extracted             +2.8 / +6.0 ps               -5.7 / +6.7 ps
===========================  ===========================  ==============================

Sign-off
--------

The partition passed, 29 checks, with the figures of release 1.1: setup +0.9 ps
(``func_aged`` at SS), hold +5.8 ps, power 59.77 mW on the workload. ``signoff run
signoff/prb_channel.toml --release`` on the same build, in a folder of its own, gave
``SIGNOFF PASS prb_channel`` as well.

The top passed 29 checks and failed one:

=======================  ==========================================================================
Item                     Figure
=======================  ==========================================================================
setup, ``func_aged`` SS  **fail**: -4.1 ps, ``res_ready`` to ``u_pack.u_port.out_data[61]``;
                         15 of 7,772 endpoints, -18.2 ps in all
setup, other modes       ``func`` SS +33.1 ps, ``shift_aged`` SS +517.2 ps
hold                     +9.5 ps (``func_aged`` FF), +29.6 ps at SS aged
data transition          0 pins over 75 ps, worst 74.4 ps (``u_channel1/bin_data[9]``, SS)
clock pins at TT         25.6 ps against 45 ps, 0 of 3,488 over (47.8 ps in release 1.1)
port register skew       25.2 ps at SS against 48.8 ps, 856 port registers
power, IR drop           491.4 mW; 1.33% on VDD, 1.09% on VSS against 2%
routing, drc, lvs        pass
crossings, gatesim       pass
levels, record           pass
=======================  ==========================================================================

The setup miss is on the result stream's ready input. Its path runs through a 36 ps hold
buffer (``hold45902``, ``BUFx2``) that the repair stage put in front of it::

     0.4400    0.9641 v input external delay
     0.0183    0.9836 v input683/Y (BUFx3_ASAP7_75t_SL)
     0.0359    1.0195 v hold45902/Y (BUFx2_ASAP7_75t_R)
     0.0351    1.0546 v place35208/Y (BUFx24_ASAP7_75t_L)
     ...
    -0.0041   slack (VIOLATED)

The flow times the hold of ``res_ready`` from an input delay of -30 ps (a margin for the block
timed flat), where its paths read +2.7 ps, under the repair's 10 ps margin. Without that
margin, on the same routed database before repair, they read +43.0 ps of hold at FF in
``func``. The buffer was therefore put in for the flow's margin alone. The input reference of
the port budget is a register on branch 3 at 524.1 ps (late, SS aged), the packer's register
on branch 10 at 439.8 ps (early), so the path has 396 ps inside the top, and the hold buffer
took the rest.

Own checks
----------

==============================  ======  ==========================================================
Check                           Result  Figures
==============================  ======  ==========================================================
scan shift, partition           PASS    12 chains of 354 to 355 flops, 19 s
scan shift, top                 PASS    104 chains of 85 to 483 flops, 192 s
four-state reset, partition     PASS    361 cycles
four-state reset, top           PASS    1,810 cycles, with the partition netlist
flat timing, partition          FAIL    setup +0.8 ps, hold +6.0 ps; clock transition 61.6 ps
flat timing, top                FAIL    setup and hold pass in all eight runs (``func_aged`` SS
                                        +1.4 / +9.5 ps, FF hold +5.9 ps); clock transitions
                                        61.6 ps in the partitions and 45.9 ps on the top's tree
layout check, partition         FAIL    84.0 um of trunk off M5-M6 in 60 pieces
layout check, top               FAIL    171.9 um of trunk off M6-M7 in 92 pieces, at most
                                        13.54 um on M4 (``clknet_0_clkbranch5_tile_net``)
bump sources                    PASS    equal to the committed file
==============================  ======  ==========================================================

Timed flat, the ``res_ready`` paths pass (``func_aged`` SS +1.4 ps is the worst setup of the
block), because the flat input reference is the register nearest the mean arrival of every
flop, partitions included, and not the top's own. The flat clock figures: insertion 550.5 ps
and skew 72.3 ps aged at SS, 289.3 ps to the partition pins with 1.5 ps between them. The
top's own clock transition at SS is that of the routed top of ``top_clock_sizing`` (45.9 ps,
six leaf drivers of branch 10); its clock pins read 25.6 ps at TT in ``signoff``, where
release 1.1 read 47.8 ps. The top's trunk has 171.9 um off M6-M7 against 148.0 um in release
1.1; which nets gained the difference was not looked into.

``make timing-reports`` was not run on this build.

``signoff run --release`` was run at the partition only, since the top is not signed off.
