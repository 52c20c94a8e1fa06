Partition clock repeaters in the repair stage
=============================================

The routed partition of release 1.6 had two clock pins over the 45 ps clock limit at SS, read
from the extracted wires in ``func_aged`` (``flow/common/timing_report.tcl``, the same figures as
``scripts/flat_timing.tcl``)::

    47.5  clkbuf_5_31_0_clk_regs/A
    45.6  clkbuf_5_30_0_clk_regs/A
    44.2  clkbuf_5_0_0_clk_regs/A
    43.5  clkbuf_5_1_0_clk_regs/A
    43.5  clkload29/A
    43.3  clkbuf_2_0_0_clk_regs/A

Both are level-5 BUFx24 inputs on ``clknet_2_3_0_clk_regs``, whose BUFx24 driver sits at
(76.4, 104.1) among six of its eight loads. The clock stage had moved the two level-5 buffers
to the median of their own loads at (78.7, 162.7) and (80.0, 149.2), because their leaves lay
60 um north of where the tree builder had put them, so the distance moved to the level-2 net.
That net is routed over 107 um, 70 um of it on M5, and its edge slows from 28.2 ps at the
driver to 47.5 ps at the far buffer. The partition was rebuilt from b20d6b5 at eight threads and reproduced release 1.6 to the
figure, and the attempts below ran on its routed database.

Attempts
--------

An SLVT driver. The same outline and pins, so no wire changes. ``clkbuf_2_3_0_clk_regs`` as
BUFx24 SLVT took its output edge from 28.2 to 25.4 ps and the far pin from 47.5 to 46.0 ps;
the level-0 driver and the root as SLVT as well gave 45.9 ps. The wire, not the driver, sets
the edge, and this was not kept.

The loads moved toward the driver. Each clock buffer whose input read over 44 ps moved to the
point of its own loads' box nearest its driver (11.6, 14.1 and 17.2 um), with the tree
builder's dummy loads on its net. After routing, the level-2 inputs were no faster and the
moved buffers' own leaves were slower::

    49.0  clkbuf_leaf_360_clk_regs/A
    48.6  clkbuf_leaf_361_clk_regs/A
    48.2  clkbuf_5_31_0_clk_regs/A
    47.9  clkbuf_leaf_359_clk_regs/A

This was not kept.

Repeaters. For each clock pin over ``CLOCK_ECO_TRANSITION`` (44 ps, a ps inside the limit),
the loads of its net that lie nearer that pin than the driver get a BUFx24 repeater halfway
between the driver and their median, so that each of the two nets covers half the distance.
On this layout that is two of the eight loads of ``clknet_2_3_0_clk_regs`` and four of the
eight of ``clknet_2_0_0_clk_regs`` (for ``clkbuf_5_0_0_clk_regs/A`` at 44.2 ps)::

    [INFO FLW-0086] clkbuf_5_31_0_clk_regs/A at 47.5 ps: 2 of 8 loads of clknet_2_3_0_clk_regs to a repeater at 77.911 133.38
    [INFO FLW-0086] clkbuf_5_0_0_clk_regs/A at 44.2 ps: 4 of 8 loads of clknet_2_0_0_clk_regs to a repeater at 55.172 42.795

With the timing repair in the same round, hold repair found no miss on the placement
estimates of the split nets, and the extracted result missed hold by 2.5 ps on three
address inputs of ``u_store.u_sram_b0.u_ram``, whose clock now passes the repeater. The round
that inserts repeaters therefore only routes them, and the next round repairs timing from its
own extraction with the first round's hold margin (4 ps).

=================================  ==================  ==================  ==================
Repair stage (flow, extracted)     routed, before       round 1,            round 2,
                                                        repeaters routed    timing repaired
=================================  ==================  ==================  ==================
worst setup slack                  +23.0 ps            +18.9 ps            +18.9 ps
worst hold slack                   -0.7 ps             -2.5 ps             +4.0 ps
hold buffers added                 --                  0                   7
router violations                  0                   0                   0
clock pins over 44 ps at SS        3                   0                   0
worst clock pin at SS              47.5 ps             --                  43.3 ps
=================================  ==================  ==================  ==================

The worst clock pins after round 2, SS, ``func_aged``, extracted::

    43.3  clkbuf_2_0_0_clk_regs/A
    42.8  clkload29/A
    42.0  clkbuf_2_1_0_clk_regs/A
    41.0  clkbuf_sram_u_store_u_sram_a1_u_ram/Y

The repeaters were kept at 06f60d4, and release 1.7 (runs/release_1_7.rst) reproduced these
figures. The pins left at 42 to 43.3 ps are the level-2 inputs on the level-0 net and the
dummy load ``clkload29``, which were not changed.

Threshold
---------

Release 1.7 then failed the flat timing check on the skew inside each partition, 62.3 ps
against the plan's 60 ps share (``func_aged`` at SS). The latest register, ``bin_data_q[11]``,
hangs behind the second repeater, the one that the 44 ps threshold put on
``clknet_2_0_0_clk_regs`` for ``clkbuf_5_0_0_clk_regs/A`` at 44.2 ps, a pin that met the limit.
The earliest, ``u_store.ram_wdata[450]``, hangs on one of the six loads that
``clknet_2_3_0_clk_regs`` kept, whose edge arrives sooner once the two far loads have left the
net.

The repair stage was run again on the same routed partition with the threshold at 45 ps, at
four threads, and ``scripts/flat_timing.tcl`` timed the result alone (netlist and SPEF of the
repair stage's database):

=================================  ==================  ==================
Partition alone, ``func_aged`` SS  threshold 44 ps     threshold 45 ps
                                   (release 1.7)       (trial)
=================================  ==================  ==================
clock repeaters                    2                   1
hold buffers in round 2            7                   8
skew inside the partition          62.3 ps             56.2 ps
insertion inside the partition     266.3 ps            260.2 ps
worst clock pin                    43.3 ps             44.2 ps
                                   (``clkbuf_2_0_0``)  (``clkbuf_5_0_0``)
setup, SS aged                     +18.9 ps            +18.9 ps
hold, FF aged                      +4.0 ps             +4.0 ps
flat timing check, partition       FAIL (skew)         PASS
=================================  ==================  ==================

The repair stage was then run a third time on the same routed partition at eight threads, the
flow's count, with the threshold at 45 ps. Its reports (one repeater, 8 hold buffers, setup
+18.9 ps, hold +4.0 ps, 0 clock pins over 45 ps) and the partition's flat figures above came out
the same to the tenth of a ps as in the four-thread trial. The partition's layout check on its
database read 75.8 um of trunk off M5-M6 in 78 pieces, as in release 1.7. The threshold is the
limit, 45 ps, at e185a5b, and release 1.8 (runs/release_1_8.rst) is its ``make signoff`` run.
