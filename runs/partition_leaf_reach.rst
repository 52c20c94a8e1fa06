Partition registers far from their leaf
=======================================

The one clock pin that keeps the release partition's ``signoff`` run OPEN is
``u_store.ram_wdata[206]$_DFFE_PP_/CLK`` (52.2 ps at TT, 59.4 ps at SS). Its leaf
``clknet_leaf_81_clk_regs`` is a BUFx8 with seven registers and a dummy load within 6 um of
it, and this one register 28.8 um away. The routed wire to it runs 26.5 um on M3 and 8.4 um
on M2 (3,050 ohm in all, one segment of 831 ohm), so the far end is slow while the leaf's
other pins are fast. Over the whole tree, 3,570 of 4,305 leaf sinks sit within 5 um of their
driver, 26 between 15 and 20 um, 11 between 20 and 25 um (all on gated leaves of the
descriptor queue) and only this register beyond 25 um.

The clock stage now moves a register that is more than ``LEAF_REACH`` (20 um) from its leaf
driver to the nearest leaf of the same tree, if that one is at least ``LEAF_MARGIN`` (5 um)
nearer. On the release placement it moved 11 registers: this one to a leaf 4.3 um away, and ten
of the descriptor queue's power registers to the other leaf of their own gate, 0.4 to 5.9 um
away. It runs after the sizing passes and before timing repair, so repair sees the final tree.

A first try also set the tree builder's buffer distance from 50 to 30 um, for the level-2 nets
whose inputs reach 46 to 52 ps. At the clock stage that raised the median register latency
from 253.9 to 286.4 ps and the spread from 53.0 to 92.1 ps, and it was stopped there.

The partition was then rebuilt from the clock stage with the move alone, in a folder of its
own at six threads, and judged by ``signoff run --only clocks,slack,electrical,parasitics,corners``:

==================================  ==================  ==================
Figure                              release 1.0         registers moved
==================================  ==================  ==================
clock stage, worst setup / hold     -1.4 / +14.3 ps     -1.4 / +14.3 ps
global route overflow               0                   0
detailed route violations           0                   0
routed setup / hold (flow)          +13.0 / +2.8 ps     +2.8 / +6.0 ps
signoff clocks                      OPEN (52.2 ps, TT)  PASS (20 of 20)
signoff slack, aged SS setup        +11.0 ps            +0.9 ps
signoff slack, worst hold           +2.4 ps             +5.8 ps
signoff electrical                  PASS                PASS
clock pins over 40 ps at SS         10                  11
worst clock pin at SS               59.4 ps (leaf)      61.6 ps (level 0)
==================================  ==================  ==================

The leaf is cleared. The worst pin at SS is now ``clkbuf_2_2_0_clk_regs/A`` on the level-0
net ``clknet_0_clk_regs``, which the router took 106 um round to that input (55 um west on M6,
40 um north on M5), against about 60 um on the release layout. It stays under 45 ps at TT, so
``signoff`` passes it, but it is over the specification's 45 ps at SS, as are the level-2
inputs that were already there. Setup margin fell to +0.9 ps from a different route of the
same netlist, so the figure is close to the limit.

The move is kept in the flow (``LEAF_REACH`` 20 and ``LEAF_MARGIN`` 5 for the partition). The
SS transitions of the trunk nets are the next cause.

Wide trunk rule
---------------

The same clock stage was routed again with every trunk net (142 nets with no register, SRAM or
gate clock pin) on a non-default rule of twice the width and spacing on M5 and M6, set by
``create_ndr`` in a copy of the global route stage ahead of global routing, which halves the
trunk's wire resistance. At global route the worst clock pin fell from 90.8 to 54.5 ps and the
pins over 45 ps from 23 to 11, with no overflow and setup +16.4 ps. Detailed routing did not
converge: its passes left 11,645, 3,968, 3,683, 1,360, 802 and 459 violations over more than
two hours at five threads, where the partition without the rule is at one violation after its
fourth pass. The run was stopped there. The rule's double spacing takes tracks from the M5-M6
signal routes around the trunk, and a rule on the level-0 and level-2 nets alone, or wider
wires without the extra spacing, is the next attempt. The rule is not in the flow.

A second try put twice the width, with the default spacing, on the trunk nets alone whose
far loads were over 40 ps at global route (11 nets: ``clknet_0_clk_regs`` at 90.8 ps, the four
level-2 nets, the ``clk`` input net and five level-5 nets), set between two global routes of
the stage (``TRUNK_WIDE_TRANSITION``, in a scratch copy of the stage), from the clock stage of
the partition of ``partition_pass`` at six threads:

==================================  ==================  ==================
Figure at global route              no rule             11 nets wide
==================================  ==================  ==================
overflow                            0                   0
setup / hold                        +19.1 / +15.4 ps    +13.3 / +16.0 ps
worst clock pin at SS               90.8 ps             77.1 ps
clock pins over 45 ps               23                  11
register clock spread               67.5 ps             57.9 ps
==================================  ==================  ==================

Detailed routing fell from 9,262 to 49 violations and then stayed at 49 for three iterations.
All 49 are ``Rect Only`` markers on M5, a few tens of nanometres across, where the wide wires
of those 11 nets meet their vias and jogs (15 on ``clknet_2_3_0_clk_regs``, 9 each on
``clknet_2_2_0_clk_regs`` and ``clknet_0_clk_regs``, 7 on ``clk``). The layer takes only
rectangles, so a wide wire cannot turn or step onto a via there without a marker. The run was
stopped, and wide trunk wires on M5 are not pursued further.
