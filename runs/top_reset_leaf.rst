Top with the reset leaf fixed, the strap gap and the repair stage
==================================================================

Release 1.0's top failed ``crossings`` on its reset tree::

    rst_n to u_reset.core_rst_n: stage 1 of 2 (u_reset.core_rst_n) must feed one flip-flop
    of its own clock and nothing else, and feeds g_stream[0].bin_up, ... and 209 more

``rst_n`` clears every flop of the core reset tree, so that the partitions and the top's logic
are in reset from power-up on (review case C3). The root, branch and partition leaf flops each
take the flop above them, but the leaf that resets the top's own logic took the AND of the
synchronizer's output, the root and a branch flop. The crossing rules read a register that
the raw reset clears and whose input is logic as the first stage of a new synchronizer, which
may feed only its second stage. Once every tree flop is cleared by ``rst_n``, the AND equals
the branch flop, which is the last of the three to rise, so the leaf now takes that flop alone
(review case C5). On the netlist synthesized from the new RTL, ``signoff run --only crossings``
passed all 12 items, and ``prb_top_tb`` passed all 15 runs, among them ``power_up`` from all
ones and from a random start; mutants and coverage of the top passed as well.

The top was then rebuilt from synthesis on the views of the release partition, with the
1.2 um gap between the M7 straps at the partition clock pins (runs/top_strap_gap.rst), the
repair stage on and ``PARTITION_CLOCK_LATENCY`` at 229 ps, at eight threads. The first clock
stage stopped in legalization::

    [WARNING DPL-0005] Overlap check failed (1).
     input633 (BUFx5_ASAP7_75t_R) overlaps input632 (BUFx3_ASAP7_75t_L)
    [ERROR DPL-0033] detailed placement checks failed.

Port buffers are FIRM at their pins from placement on, and repair had made ``input633`` wider
than the gap beside its FIRM neighbour, which the legalizer may not move. The port buffers are
now released around each legalization after placement (clock stage, global route, repair
stage) and fixed again after it. The legalizer moves only cells that are not legal, so the
other port buffers stay at their pins.

==================================  ==================  ====================
Figure (flow, SS setup, FF hold)    release 1.0         this top
==================================  ==================  ====================
clock stage setup / hold            -3.7 / +9.4 ps      -2.6 / +9.4 ps
global route overflow               0                   0
global route setup / hold           +0.2 / +10.1 ps     +0.1 / +10.1 ps
clock pins over 45 ps at global     0                   0 (worst 44.2 ps)
detailed route violations           3 (M7 shorts)       0 (3,226 s)
repair stage, before                repair off          +25.1 / -0.6 ps, 22 data pins over 75 ps
repair stage, after                 repair off          +4.5 / +10.0 ps, 0 data pins over
repair stage cells and reroute      --                  56 cells added, 49 wires, 1 attempt, 3,434 s
final setup / hold                  +14.3 / -6.8 ps     +5.0 / +9.3 ps
==================================  ==================  ====================

The repair stage's reroute went from 436 violations to 5 in the router's own passes and to 0
in its stubborn-tile passes, with no second attempt.

The build kept the release partition's routed database, with ``make -o`` on its later stages
because the clock stage's script had changed. ``-o`` does not pass to the sub-make that
``make signoff`` starts, so that sub-make redid the partition's placement and clock stages
once the top had finished, and it was stopped at global route. The partition's routed database,
netlist, parasitics and views stayed those of release 1.0. Sign-off and the routed checks were
then run one by one, with ``make -o`` on the partition's stages from the clock tree on.

Sign-off
--------

``signoff run signoff/prb_top.toml -j 15`` started on this layout as soon as its GDS was
written, before the pending rows of the release top's routing, lvs, drc, slack, electrical
and crossings misses were removed, and it reads that list when it starts. The lines of the
checks that finished in its first twenty minutes were lost from its log, and its report had
not been written when this record was made. The lines that were read:

===============  ======  ==============================================================
Check            Status  Line
===============  ======  ==============================================================
placement        PASS    4 of 4 items
parasitics       PASS    3 of 3 items
electrical       FAIL    nothing fails under the pending row prb_top:electrical:*
slack            FAIL    nothing fails under the pending row prb_top:slack:*
corners          PASS    17 of 17 items
drc              FAIL    nothing fails under the pending row prb_top:drc:* (482 of 2,408
                         windows, 466,761 markers in 19 rules that stock blocks break)
power            PASS    each partition charged the 59.76 mW of its own run
lvs              FAIL    nothing fails under the pending row prb_top:lvs:*
crossings        PASS    8 of 8 items
grid             PASS    7 of 7 items
macros           PASS    7 of 7 items
exceptions       PASS    3 of 3 items
clocks           PASS    32 of 32 items
constrained      PASS    33 of 33 items
sdc              PASS    43 of 43 items
ir               PASS    2 of 2 items
===============  ======  ==============================================================

So electrical, slack, drc and lvs found no miss on this layout, and the crossing, clock and IR
checks pass. The routing check was still running three hours in. Its first pass over six strips of the
die had reported 29 markers that the flow's router did not report: 16 Lef58EolKeepOut,
6 Min Width, 3 Metal Spacing, 2 Lef58SpacingEndOfLine and 2 Corner Spacing, 24 of them on M3,
the first on M2 at (11.29, 182.95) um on net ``_05616_`` at
``g_stream[4].u_bin_channel.out_data[25]`` in the west strip. It had then started a second
tiling. Its verdict, and those of ``levels`` and ``record`` (both under pending rows), are not
known here.

The project's own checks on the same layouts: scan shift PASS (12 partition chains of 354 to
355 flops, 104 top chains of 85 to 483), four-state reset PASS at both levels, bump sources
PASS. ``scripts/flat_timing.tcl`` passes the partition in seven of eight runs (func_aged at SS
fails only on the release leaf's clock pin) and the top in six of eight: at SS in func_aged
setup -8.6 ps on three ``scan_in`` paths into partitions 1 and 7 and hold -3.8 ps on two
descriptor port inputs, in shift_aged hold -7.8 ps on six descriptor port inputs. Insertion
549.6 ps, skew 66.0 ps, trunk to the partition pins 302.6 ps against 306 ps. The layout check
passes every item but the clock trunk's layers: 228.4 um of the top's trunk lies off M6-M7 in
118 pieces, at most 14.4 um on M5.
