Partition clock capacitance at global route
===========================================

The clock nets above the leaves get a non-default rule of twice the spacing from the tree
builder (100 nets in the partition). The global-route estimate uses the layer's plain
capacitance for them, 0.172 fF/um on M5, while extraction of the routed partition of release
1.3 gives such clock nets 0.119 fF/um on M5 and signal nets 0.170. At global route the
partition's register clocks therefore read a median of 272.6 ps at SS against 232.8 ps routed,
and hold repair there inserts 287 buffers. Eight of them sit on the ``rst_n`` fan-out, whose
path into ``u_result`` has 0.9 ps of aged setup at sign-off.

This run scaled the capacitance of those 100 nets by 0.69 at global route: the estimate was
written as SPEF, the clock nets' capacitances multiplied, and the result read back before the
stage's repairs, and again for its report (an uncommitted change to the global-route stage).
It started from the clock stage of release 1.3 and ran at seven threads beside the release
build::

    [INFO FLW-0036] 100 clock nets with a non-default rule at 69.0% of their estimated capacitance
    [INFO RSZ-0038] Inserted 252 buffers in 144 nets.
    [INFO RSZ-0032] Inserted 238 hold buffers.

=====================================  ==============  ==============
Figure (flow constraints)              release 1.3     scaled
=====================================  ==============  ==============
global route: transition repair        366 buffers     252 buffers
global route: hold buffers             287             238
global route: setup / hold             +19.1 / +15.4   +20.8 / +13.5
global route: worst clock pin          90.8 ps         75.6 ps
global route: median register clock    272.6 ps        253.5 ps
routed: median register clock          232.8 ps        233.3 ps
routed: worst clock pin                61.6 ps         62.1 ps
routed: setup / hold                   +2.8 / +6.0     -7.9 / +6.3
=====================================  ==============  ==============

The scaling halved the gap between estimated and routed clock arrival and took 49 hold buffers
away, but the routed partition lost 10.7 ps of setup on the same ``rst_n`` fan-out
(``rst_n`` to ``u_store.store_select_1[0]``, -7.9 ps in the flow's timing). The port budgets
count from the register with the median clock arrival, so a common shift of the clock arrival
does not move an input path's slack, and the routed slack of that fan-out follows its own
buffering. The cause of the 114 fewer transition buffers was not looked into. The change is
not in the flow.

The repair stage then repaired the two setup misses by resizing (to +3.1 ps) and stopped in
its next transition repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place7508/Y' and net 'net7507'

Setup repair on the routed database leaves the global routes as the parasitics source, and no
partition before this one had needed it. The repair stage now sets placement estimates again
after its setup repair, as it already did after the top's resizing repair. That change alters
no database of the release builds, whose partition repair stage had nothing to repair and
whose top repair stage runs no such setup repair. With it the same stage got past its
transition and hold repairs (2 cells to a faster threshold voltage, no hold miss), and its
detailed route stopped with DRT-1231 on ``u_cfg.coef_active[168]/D``, after which the stage
started again with that pin's net redrawn (FLW-0081). That run was stopped there to free the
machine, so the repaired partition was not measured.

One more thing was seen in the probes of this run. Reading the constraints before the SPEF
picks the reference register of the port budgets from unextracted wires (a register clocked
at 208.3 ps in place of 234.7 ps), which gave the same routed partition +16.1 ps in place of
-7.9 ps. The flow's stages, its timing reports and ``scripts/flat_timing.tcl`` read the
parasitics first.
