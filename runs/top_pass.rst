Top on the signed-off partition
===============================

The top was built from synthesis at 29f50a9, at eight threads, on the views of the partition
of ``partition_pass``. The one change from ``top_reset_leaf`` is the clock stage's target for
the top's registers: the partition pins' arrival plus 235 ps, the mean late register clock
arrival of that partition (routed, extracted, SS with the aged clock derate), where the
release partition gave 229 ps.

===================================  ==================  ================================
Figure (flow, SS setup, FF hold)     ``top_reset_leaf``  this top
===================================  ==================  ================================
clock stage setup / hold             -2.6 / +9.4 ps      -1.5 / +9.2 ps, 470 s
partition pins, registers aimed at   --                  315.5 ps, 550.5 ps
global route overflow, setup / hold  0, +0.1 / +10.1     0, +0.9 / +10.1 ps, 982 s
detailed route violations            0                   0, 2,037 s
repair stage before                  +25.1 / -0.6 ps     +13.3 / +2.4 ps, 35 data pins over
repair stage after                   +4.5 / +10.0 ps     +10.8 / +5.7 ps, 0 over, 52 cells
final, extracted                     +5.0 / +9.3 ps      +10.7 / +5.8 ps
===================================  ==================  ================================

The repair stage routed its 52 cells in one attempt (1,876 s).

Routing check
-------------

``signoff``'s routing check on the rebuilt top of ``top_reset_leaf`` had reported 29 markers
in its first pass and was still running three hours in. Here it was run alone
(``--only routing``, four cores) on copies of this top's ``9_route.odb`` and ``9_eco.odb``
under a scratch configuration, before the full run. Both took under ten minutes and failed
only with::

    fail pending/*: nothing fails under the pending row prb_top:routing:*: remove the row

so the router's and the repair stage's wires hold the technology rules as the check reads
them, and the row was removed before the full run.

Sign-off
--------

``signoff run signoff/prb_top.toml -j 11 --record`` (5,351 s, most of it in drc) ended with::

    SIGNOFF PASS prb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================================  ===========  ==============================================
Item                                        Figure       Where
==========================================  ===========  ==============================================
setup, ``func_aged`` at SS                  +10.7 ps     ``scan_in[23]`` to ``u_channel1/scan_in[11]``
hold, ``func_aged`` at SS                   +6.0 ps      ``desc_data[60]`` to a descriptor skid register
hold, ``func_aged`` at FF                   +10.0 ps     a bin skid register's scan input
data transition at SS                       74.6 ps      0 pins over 75 ps
clock pin transition at TT                  26.2 ps      0 of 3,488 pins over 45 ps
port register skew at SS aged               18.1 ps      against 48.8 ps, 856 port registers
static IR drop, VDD                         1.33%        against 2%, at ``u_channel5``
static IR drop, VSS                         1.09%        against 2%, at ``u_channel7``
power on the workload, TT                   491.4 mW     each partition at its own run's 59.77 mW
levels                                      PASS         the partition's own run says PASS
bench workload                              15,385       cycles a group; latency 19 cycles
==========================================  ===========  ==============================================

Routing, drc and lvs found nothing, and the gate-level bench passed on the synthesized
netlist. With the partition's run of ``partition_pass``, both levels have ``SIGNOFF PASS``
from separate runs on one build folder. The design is not yet signed off as a whole: the
project's flat timing, clock transition and trunk layer checks below still miss, and this was
not one ``make signoff`` run from an empty folder.

Own checks
----------

The project's scripts on these layouts, each run directly on the built files:

==============================  ======  ==========================================================
Check                           Result  Figures
==============================  ======  ==========================================================
scan shift, partition           PASS    12 chains of 354 to 355 flops, 20 s
scan shift, top                 PASS    104 chains of 85 to 483 flops, 317 s
four-state reset, partition     PASS    361 cycles
four-state reset, top           PASS    1,810 cycles, with the partition netlist
bump sources                    PASS    130 VDD and 117 VSS bumps, equal to the committed file
layout check, partition         FAIL    10 of 11: 84.0 um of trunk off M5-M6 in 60 pieces
layout check, top               FAIL    7 of 8: 142.3 um of trunk off M6-M7 in 92 pieces
flat timing, partition          FAIL    7 of 8: clock transition 61.6 ps at SS aged
flat timing, top                FAIL    6 of 8: func_aged and shift_aged at SS
==============================  ======  ==========================================================

Flat timing of the top at SS, against the top alone (flow constraints read in each mode):

==================================================  ==============  ==============
Path                                                top alone       flat
==================================================  ==============  ==============
``scan_in[23]`` to ``u_channel1``, setup            +10.7 ps        -6.4 ps
``desc_data[60]`` to ``skid_data[19]``, hold        +6.0 ps         -9.8 ps
the same, ``shift_aged`` hold                       --              -14.9 ps
insertion from ``clk``, skew                        --              562.0, 79.9 ps
skew between partition pins                         --              4.0 ps
==================================================  ==============  ==============

Two causes are seen in the paths. The scan inputs reach the first scan flop of a chain inside
the partition through seven to ten BUFx2 hold buffers (about 300 ps at SS aged), which the
partition's hold repair put there because that flop (``cfg_sel_q`` on one chain) is clocked
about 60 ps after the register that the partition's input reference names at the clock stage
(``u_cfg.coef_active[94]``, on a gated branch). The partition's timing view holds those
buffers without the aged derates, which the top cannot apply to a check arc, so the top alone
reads 17 ps more slack than flat. On the descriptor inputs, the input reference of the flat
netlist is the register nearest the mean of every flop, partitions included, whose early
arrival at SS is 427.0 ps, against 447.9 ps for the top's own reference, so flat hold is
about 16 ps worse than the top alone, and the flow's hold margin of 10 ps does not cover it.
Neither was changed in this run.

Transitions at SS in ``func_aged`` (``make timing-reports``, runs/timing_rebuild.rst): the
partition has no data pin over 75 ps (worst 71.1 ps) and 9 clock pins over 45 ps (worst
61.6 ps at ``clkbuf_2_2_0_clk_regs/A``), the top none over either (74.6 ps and 42.8 ps).
Hold at FF passes in every mode at both levels and flat (worst +5.9 ps flat, ``func_aged``).

Noticed
-------

``make flat-timing-routed THREADS=4`` on this build folder, whose stages were stamped at
eight threads, started to rebuild the partition from its floorplan, since the thread count
is part of every stage's stamp. It was stopped in global route. The partition's floorplan to
clock stage databases in the build folder were overwritten; its routed database, netlist,
parasitics, views and GDS, which the top and its sign-off read, were not. The routed checks
were then run from the scripts directly, and the timing reports from a copy of the routed
files (``TIMING_FROM``).
