Partition signed off
====================

The partition was built from an empty build folder at 8f836bd, at eight threads, with the
clock stage's leaf move (``LEAF_REACH`` 20, ``LEAF_MARGIN`` 5). It is the netlist, placement
and clock tree of ``partition_leaf_reach``, and the router gave the same result at eight
threads as at six there.

==================================  =========================
Stage                               Figure
==================================  =========================
synthesis                           30,922 cells, 82 s
clock stage, setup / hold           -1.4 / +14.3 ps, 250 s
global route                        overflow 0, +19.1 / +15.4 ps, 719 s
detailed route                      0 violations, 1,790 s
repair stage                        nothing to repair (+2.8 / +6.0 ps)
final, extracted                    +2.8 / +6.0 ps
==================================  =========================

``signoff run signoff/prb_channel.toml -j 6 --record`` (702 s) ended with::

    SIGNOFF PASS prb_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures that set the margins, from its report:

====================================  ===========  ==================================================
Item                                  Figure       Where
====================================  ===========  ==================================================
setup, ``func_aged`` at SS            +0.9 ps      ``rst_n`` to ``u_result.skid_valid``
hold, ``func_aged`` at FF             +6.0 ps      ``u_cfg.span_count[8]`` to an ``odd_tap`` scan input
hold, ``func_aged`` at SS             +7.3 ps      the same path
clock pin transition at TT            27.6 ps      against 45 ps, 0 of 4,258 pins over
port register skew at SS aged         25.5 ps      against 48.8 ps, 978 port registers
data transition at SS                 71.1 ps      against 75 ps, 0 pins over
static IR drop, VSS                   0.29%        against 1%, at 59.77 mW (workload, TT); VDD 0.18%
====================================  ===========  ==================================================

The setup margin of +0.9 ps is on the partition's ``rst_n`` input, which the top registers.
The project's own checks on this layout: ``scripts/check_floorplan.py --routed`` passes 10 of
11 items, and fails the clock layer item with 84.0 um of trunk off M5-M6 in 60 pieces (at most
7.34 um on M4, ``clknet_5_5_0_clk_regs``). The mean late register clock arrival at SS aged,
routed and extracted, is 234.8 ps (229 ps on the release partition), which the top's clock
stage now aims at.
