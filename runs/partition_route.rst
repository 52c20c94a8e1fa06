Partition route and sign-off run
================================

``make channel-final abstract`` rebuilt ``prb_channel`` from synthesis at 11b405b with the input
unit's ready fix, and the flow's ``scan_en`` bound, through clock tree, global route, detailed
route, fill and GDS. The flow's own reports::

    flow constraints, global route parasitics, propagated clocks
    overflow 0
    worst setup slack -1.0 ps
    worst hold slack 9.9 ps

    router violations 0

    flow constraints, extracted parasitics, propagated clocks
    worst setup slack 6.8 ps
    worst hold slack 1.9 ps

Detailed routing took 52 minutes at 8 threads (5,936 violations after the first pass, none after
the last). The final stage first stopped on ``[ERROR DPL-0050] No fillers found for RVTN``,
because only LVT fillers were offered; fillers of all three threshold voltages cured it. The
GDS stream first stopped on ``Cannot determine format from filename``, since the temporary
file had no ``.gds`` name.

``signoff run signoff/prb_channel.toml`` (every check) then gave 22 passed, with these figures:

=========================  ==========================================
Figure                     Value
=========================  ==========================================
setup slack, SS aged       +6.3 ps (``func_aged``), +33.5 ps fresh
hold slack, FF aged        +1.9 ps, +5.4 ps fresh
clock arrival, SS aged     232 ps mean, skew 53 ps
clock pin transition, TT   48.3 ps on 9 of 4,256 pins (limit 45 ps)
placed cells               38,649, 4,256 registers, 8 SRAMs
cell and macro area        5,006.7 and 5,617.9 um\ :sup:`2`
utilization                55.6% of a 109.728 x 175.500 um core
DRC, router, LVS           no violation
=========================  ==========================================

It failed ``gatesim`` (every bench run on the routed netlist loses writes to clock-gated
registers, while equivalence and the RTL proof pass on that netlist), ``power`` and ``ir``
(which need that workload), ``electrical`` (43 data pins over 75 ps at SS, worst 96.7 ps),
``clocks`` (the transition above), ``structure`` (a constant tag bit and 49 unread register
data bits, which need an allowance with reasons) and ``record``. Each stands in
``signoff/pending`` with its figure.

``scripts/check_floorplan.py --routed`` passes the SLVT share (7.3%), the supply and signal wire
layers, and fails the clock trunk rule (140.5 um of 3,567 um of trunk wire off M5 and M6) and the
utilization (55.6%). The 3,847 hold buffers, mostly on the SRAM inputs, account for the growth
over the 52% that the floorplan was sized for.
