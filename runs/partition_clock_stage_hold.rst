Partition hold repair at the clock stage
========================================

The scan inputs of the partition reach the first flop of each chain through up to ten BUFx2
hold buffers, about 300 ps at SS aged, which cost the top's flat setup on those ports
(runs/top_pass.rst). On the routed partition the path to ``cfg_sel_q`` keeps 73.2 ps of hold
slack at FF with ten buffers (about 115 ps), so about five would do. With placement wires at
the clock stage the path read the first flop 60 ps after the input reference register
(``u_cfg.coef_active[94]``, on a gated branch), against 28 ps routed, so the clock stage's
hold repair was the first suspect.

The partition was taken from its placement through global route twice, at six threads in
scratch folders: as the flow stands, and with the clock stage's hold repair left out (a scratch
``CTS_HOLD`` switch in the clock stage), so that global route repairs hold alone.

=====================================  ==================  ==================
Figure                                 as the flow stands  no hold repair at
                                                           the clock stage
=====================================  ==================  ==================
clock stage, worst hold                +14.3 ps            -65.1 ps
global route, overflow                 0                   0
global route, setup / hold             +19.1 / +15.4 ps    +16.1 / +13.9 ps
hold buffers after global route        6,229               5,596
hold buffers on ``cfg_sel_q/SI``       10                  9
that path's hold slack at FF           +36.0 ps            +31.5 ps
stage time, global route               618 s               1,583 s
=====================================  ==================  ==================

The baseline repeats the figures of ``partition_pass`` exactly. Without the clock stage's
repair, global route adds 3,523 hold buffers itself and still puts nine on the scan input,
because its own wires also read that flop late against the reference. So the cause is not the
clock stage alone, but the reference register and the estimate at both stages. The change
was not taken into the flow, and neither run was routed further.
