Release 1.1
===========

Release 1.1 is commit 5ad58b1. ``make signoff THREADS=8`` ran once at that commit in a clean
clone with an empty build folder, with nothing restarted, in 12,142 s (3 h 22 min). It rebuilt
both levels from the committed files, wrote the hand-off views (26 files, the aged timing
views among them), ran ``signoff`` at each level and then the project's routed checks. Its
last lines::

    SIGNOFF PASS prb_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL prb_top (not signed off): 27 passed; failed: clocks, levels, record; not applicable: frozen, antenna, rebuilt, faults
    signoff: 3 failed

The three failures are the top's sign-off, the flat timing check and the layout check. Two
earlier starts were stopped in their first hour: the one at 586447d to add the aged timing
views to ``make handoff``, and the one at ed49c1b because the same top's repair stage had
stopped with GRT-0703 in the run of ``top_flat_margins``. The partition of 5ad58b1 is the partition of ``partition_pass``,
byte for byte (netlist and views), and the top equals the top of ``top_flat_margins`` (netlist,
DEF and SPEF apart from its date line).

Build
-----

Stage times at eight threads: partition synthesis 70 s, global placement 168 s, clock stage
175 s, global route 537 s, detailed route 1,292 s, repair stage 34 s (nothing to repair),
final 83 s; top clock stage 370 s, global route 679 s, detailed route 1,373 s, repair stage
1,366 s, final 338 s. The flow's own figures (flow constraints, so the top's slack carries its
margins for the block timed flat):

===========================  ===========================  ==============================
Figure                       ``prb_channel``              ``prb_top``
===========================  ===========================  ==============================
clock stage setup / hold     -1.4 / +14.3 ps              -7.0 / +8.3 ps
global route, no overflow    +19.1 / +15.4 ps             -1.6 / +10.1 ps
detailed route violations    0                            0
repair stage                 nothing to repair            35 data pins over, 113 cells
final, extracted             +2.8 / +6.0 ps               -2.6 / +7.7 ps
===========================  ===========================  ==============================

Sign-off
--------

The partition passed, 29 checks: setup +0.9 ps (``func_aged`` at SS), hold +5.8 ps, power
59.77 mW on the workload.

The top passed 27 checks and failed three:

=======================  ==========================================================================
Item                     Figure
=======================  ==========================================================================
setup, ``func_aged`` SS  +2.3 ps, ``res_ready`` to ``u_pack.u_port.out_data[124]``
hold, ``func_aged`` SS   +30.1 ps
hold, ``func_aged`` FF   +9.5 ps, a bin skid register into the bin channel's scan input
data transition          0 pins over 75 ps at SS, worst 74.0 ps
port register skew       25.5 ps at SS aged against 48.8 ps, 856 port registers
routing, drc, lvs        pass
crossings, gatesim       pass
clocks                   **fail**: 47.8 ps at TT on ``u_desc_route.channel_up[5]/CLK``, 1 of 3,488 pins
levels                   **fail**: no run of the partition had judged its GDS as it then stood
record                   **fail**: power 13.25 mW against the recorded 491.37 mW
=======================  ==========================================================================

The clock pin is a real miss. The tree builder hung that register on the branch net
``clknet_1_0__leaf_clkbranch5_tile_net``, which thereby counts as a leaf net and is routed on
M2 to M4 (``top_clock_sizing``). The same net gives the top's own tree its 54.5 ps at SS in
the flat timing check.

Levels and record failed because of the order of this ``make signoff``: it ran the partition's
sign-off beside the top's build, and the top's build streamed the partition's GDS again (with
a new date in its header) after the partition's run had judged it. The top's power then held
no power for the partitions (13.25 mW for the top alone), and its IR drop read 0.43% on VDD and
0.50% on VSS at that power. From the commit after the release, ``make signoff`` runs no build
beside or after a sign-off run. On the release build, the partition's sign-off was run again
(``SIGNOFF PASS prb_channel``, 29 checks, the same figures), and then the top's levels, power,
IR and record checks alone (``--only``)::

    PASS  power        4 of 4 items passed, 270 s
            note: each prb_channel counts with the 59.77 mW of its own run
    PASS  ir           2 of 2 items passed, 1368 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       2 of 2 items passed, 0 s
    figures: power_mw=491.4
    SIGNOFF PARTIAL prb_top (not signed off): 4 passed; not run: lock, design, bench, ...

Power is 491.4 mW on the workload at TT, and the static IR drop 1.33% on VDD (at
``u_channel5``) and 1.09% on VSS (at ``u_channel7``), against 2%. With those four checks
passing, the top's one open item is the clock pin.

Own checks
----------

==============================  ======  ==========================================================
Check                           Result  Figures
==============================  ======  ==========================================================
scan shift, partition           PASS    12 chains of 354 to 355 flops, 11 s
scan shift, top                 PASS    104 chains of 85 to 483 flops, 122 s
four-state reset, partition     PASS    361 cycles
four-state reset, top           PASS    1,810 cycles, with the partition netlist
flat timing, partition          FAIL    setup +0.8 ps, hold +6.0 ps; clock transition 61.6 ps
flat timing, top                FAIL    setup and hold pass in all eight runs (``func_aged`` SS
                                        +6.6 / +9.5 ps, FF hold +5.9 ps); clock transitions
                                        61.6 ps in the partitions and 54.5 ps on the top's tree
layout check, partition         FAIL    84.0 um of trunk off M5-M6 in 60 pieces
layout check, top               FAIL    148.0 um of trunk off M6-M7 in 73 pieces, at most
                                        13.54 um on M4 (``clknet_0_clkbranch5_tile_net``)
bump sources                    PASS    equal to the committed file
==============================  ======  ==========================================================

The flat timing check passed setup and hold for the first time: the top's flow margins of
586447d (``top_flat_margins``) cleared the misses of ``top_pass`` at their cause. The timing
reports of this layout are in ``timing_release``.

``signoff run --release`` was not run, since the top is not signed off.
