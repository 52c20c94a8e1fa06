Partition clock drivers twinned in the clock stage
==================================================

The partition's worst clock pin at SS is ``clkbuf_2_2_0_clk_regs/A`` at 61.6 ps on the routed
layout of release 1.3, one of the four BUFx24 loads of the level-0 net ``clknet_0_clk_regs``.
The next eight are level-5 buffer inputs on the four level-2 nets at 46.6 to 51.1 ps. Every
driver of these nets is a BUFx24 after the clock stage's sizing passes, so sizing can't go
further, and the stage's log ends with them left as they are::

    [INFO FLW-0024] clock buffer sizing pass 6: 8 drivers of slow clock pins, 1 sized or moved
    [INFO FLW-0025] left as they are: ..., clkbuf_0_clk_regs (BUFx24_ASAP7_75t_L),
                    clkbuf_2_0_0_clk_regs (BUFx24_ASAP7_75t_L), clkbuf_2_1_0_clk_regs (BUFx24_ASAP7_75t_L)

The repair-stage attempt of runs/partition_clock_eco.rst ended with the proposal to split such
drivers in the clock stage, where timing repair still follows. This run did that on the
placement of release 1.3, at six threads, with two variants of an uncommitted change to the
sizing passes:

A. A BUFx24 that is still slow after its move to the median of its loads gets a twin on the
   same input net. The loads beyond the median, along the longer side of their box, move to the
   twin, and each buffer goes to the median of its own loads.
B. As A, but a BUFx24 whose loads are all BUFx24 gets a new stage of two BUFx24 behind it
   instead of a twin, each with the loads on its side of the median.

Figures of the clock stage (placement parasitics, SS, flow constraints):

==============================  ==================  ====================  ====================
Figure                          release 1.3         A, twins              B, twins and a stage
==============================  ==================  ====================  ====================
worst clock pin                 53.0 ps (level 5)   168.6 ps (root)       70.0 ps (level 2)
clock pins over 45 ps           9                   7                     4
register arrival, median        253.9 ps            295.8 ps              269.3 ps
register arrival, spread        53.3 ps             68.9 ps               76.4 ps
setup / hold after repair       -1.4 / +14.3 ps     +2.7 / +15.1 ps       +0.5 / +14.9 ps
==============================  ==================  ====================  ====================

In A the twins climbed the tree. The level-2 twins gave the level-0 net eight BUFx24 loads,
its driver was twinned in turn, the ``clk_regs`` driver grew to BUFx24 and was twinned, and the
``clk`` port then drove two BUFx24 inputs and read 168.6 ps at the root's input. In B the
stage held the port's load, but each of its two buffers drove three or four BUFx24 spread over
half the partition from the median of their loads, so the level-2 inputs rose to 63.0 to
70.0 ps, and the stage and the twins spread the register arrivals from 53.3 to 76.4 ps against
the partition's 60 ps skew share.

Neither variant was routed and neither is in the flow. Twins placed at the median of their
loads lengthen the nets above them, so the upper levels would need buffers at fixed tap points
of the outline, as the top's own trunk has (``flow/prb_top/clock_trunk.tcl``), with the gated
branches balanced by hand. That is not started.
