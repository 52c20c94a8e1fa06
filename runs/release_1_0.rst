Release 1.0
===========

Release 1.0 is commit 83bef53. It was built by ``make signoff THREADS=8`` in a clean clone with
an empty build folder, which rebuilds both levels from the committed files, writes the
hand-off views, runs ``signoff`` at each level and then the project's routed checks.

How the build ran
-----------------

The build was started five times, and each restart was a fix that the running build had shown:

==========  ===============================  ==========================================
Commit      Stopped at                       Cause and fix
==========  ===============================  ==========================================
07c0d13     partition detailed route         setup -20.5 ps at the clock stage and -27.1 ps
                                             at global route: the new transition repair after
                                             hold repair needed a setup round after it
                                             (c501db0)
c501db0     partition clock stage            the clock roots' move was added (9c57f60)
9c57f60     top repair stage                 detailed route left three shorts on M7 that the
                                             repair stage did not reroute (7b06a02)
7b06a02     top repair stage, third attempt  the repair round did not route (below); the
                                             top's repair stage is off (83bef53)
83bef53     --                               --
==========  ===============================  ==========================================

The run at 9c57f60 began with an empty build folder. At 7b06a02 and at 83bef53 ``make signoff``
was started again on that build folder. Its stamps hash every input of a stage, so it reran
only the partition's repair stage (which passed the routed database on, as before) and the top
from its repair stage; the flow's scripts and settings of every earlier stage are the same at
all three commits, and 83bef53 differs from 7b06a02 only in the top's repair setting.

Partition
---------

Flow, 8 threads: synthesis 75 s, global placement 213 s, clock tree 218 s, global route 385 s,
detailed route 1,739 s, repair stage 60 s (nothing to repair), final 130 s. The ``signoff``
run with ``--record`` on this layout::

    FAIL  clocks       16 of 20 items passed, 651 s
            fail slew/func/TT: 52.246 ps (at most 45), u_store.ram_wdata[206]$_DFFE_PP_/CLK; 1 of 4258 pins over
    figures: bench_group_cycles=15380 bench_latency_cycles=14 bench_symbol_cycles=1920 synth_cells=30922
    die_area_um2=21177 core_area_um2=20614 cell_area_um2=5259.2 wire_length_um=1.888e+05 power_mw=59.755
    period_ns=0.97656 setup_slack_ns=0.011027 hold_slack_ns=0.002351 timed_endpoints=36936 exceptions=1
    excepted_endpoints=0
    SIGNOFF FAIL prb_channel (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

Slack and electrical failed there only because their pending rows, written for the earlier
layout, had nothing left under them; the rows were removed at 5a3bb56. Clocks is the one real
miss, and it has its row now. The sign-off step of ``make signoff`` at 83bef53 then gave::

    OPEN  clocks       16 of 20 items passed, 383 s
    SIGNOFF OPEN prb_channel (not signed off): 28 passed; open: clocks; not applicable: frozen,
    antenna, rebuilt, levels, faults

Top
---

Global route: no overflow, setup +0.2 ps, hold +10.1 ps. Detailed route (2,510 s) ended with
three shorts, each between a column tap of the clock trunk and a VSS strap on M7 beside a
partition pin::

    violation type: Short
        srcs: net:VSS net:clktrunk_column1_1_net
        bbox = (202.0480, 190.5490) - (202.0680, 190.6200) on Layer M7

The trunk guides that global route had left below M6 were lifted onto M7 there
(``CLOCK_TRUNK_GUIDES``), over the M7 strap pairs that the grid places at the partition pins'
middles. The repair stage found 20 nets with transition misses and 48 hold endpoints under its
10 ps margin, added 70 cells and redrew 68 wires, the three taps among them with new global
routes. Its router came down to 3 violations on M7 and then stopped on a scan enable pin
without an access point::

    [ERROR DRT-1231] Pin g_stream\[5\].u_bin_port.g_skid.skid_data\[0\]$_DFFE_PP_/SE does not have access point

Its second attempt, with that net rerouted, began from 6,970 violations and came down to 6 on
M7 (4 spacing, 2 shorts), where it stayed through the router's iterations. The third, with the
three taps given new global routes once more, began from 11 and was stopped. The lifted trunk
guides meet the M7 strap pairs at the partition pins, and new global routes keep the taps on
M7 there, so no number of attempts clears them. At 83bef53 the top's repair stage is off
(``ECO_REPAIR=0``), and the routed database goes on as it is. The stage's own timing of it,
with extracted parasitics::

    worst setup slack (ps)                   14.3
    worst hold slack (ps)                    -6.8
    hold endpoints failing                   4
    data pins over the transition limit      42
    worst transition                         wire36284/A 107.1 ps
    router violations                        3

One run from an empty build folder
----------------------------------

``make signoff THREADS=8`` was then run once more at 83bef53, in a clean clone with an empty
build folder, with nothing restarted. Both levels came out as before: the partition's flow
figures, its repair stage (nothing to repair) and its sign-off run equal those above, and the
top again left the same three M7 shorts after detailed route. Stage times on this machine,
which ran a second build beside it: partition synthesis 121 s, global route 547 s, detailed
route 2,593 s; top clock stage 678 s, global route 2,013 s, detailed route 3,426 s, final
788 s. The sign-off runs ended::

    SIGNOFF OPEN prb_channel (not signed off): 28 passed; open: clocks; not applicable: frozen,
    antenna, rebuilt, levels, faults
    SIGNOFF FAIL prb_top (not signed off): 20 passed; failed: crossings, ir, drc, lvs, clocks;
    open: routing, slack, electrical, levels, record; not applicable: frozen, antenna,
    rebuilt, faults

The top's verdict, check by check:

============  =========================================================================
Check         Result
============  =========================================================================
clocks, ir    pass on the layout; they fail only because their pending rows
              (``prb_top:clocks:*``, ``prb_top:ir``) had nothing under them, and the
              rows are removed
lvs, drc      the three M7 shorts: ``VSS to clktrunk_column0_1_net to
              clktrunk_column1_1_net to clktrunk_column2_1_net``, and four
              ``M7.AUX.3`` (M7 may not bend) markers at the same taps, (74.69, 190.62)
              and (329.41, 190.55) among them
crossings     ``reset/rst_n``: the first stage of the core reset synchronizer
              (``u_reset.core_rst_n``) feeds more than the second stage,
              ``g_stream[0].bin_up`` and the point spine's ``out_valid`` among others;
              not yet diagnosed
routing       the same three shorts
slack         hold -6.9 ps at SS aged (``desc_data[61]`` to
              ``u_desc_route.u_port.g_skid.skid_data[20]``), 4 of 7,770 endpoints;
              -0.3 ps at FF aged on 1 endpoint; setup passes
electrical    42 data pins over 75 ps at SS, worst ``wire36284/A`` 107.1 ps
levels        the partition is OPEN
record        no top row in runs/signoff.csv
============  =========================================================================

Power reads 491 mW for the block, with each partition at the 59.76 mW of its own run. The
project's routed checks that finished before the session ended: scan shift PASS at both levels
(12 chains of 354 to 355 flops, 104 chains of 85 to 483 flops), four-state reset PASS at both
levels (361 and 1,810 cycles). ``scripts/flat_timing.tcl`` failed the partition alone in
``func_aged`` at SS (the clock transition) and the top flat in ``func``, ``func_aged`` and
``shift`` at SS (hold on the descriptor port's inputs, as above); its last runs and the layout
check and bump sources were not read.
