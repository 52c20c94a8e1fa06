Partition: repair order, clock roots and the release build
============================================================

The partition of the current RTL (``partition_forward``) missed aged setup by 18.9 ps on the
``rst_n`` fan-out into the store's read-select registers and left 43 data pins over 75 ps,
worst 133.3 ps at ``_49736_/A1``. Both were visible before detailed route. At global route the
flow's ``repair_design`` had fixed every transition, but setup repair then removed 26 buffers
and 240 hold buffers loaded the nets that they split, so the stage ended with transition misses
(``_49736_/A1`` at 125.9 ps on a BUFx24 net of five loads) and +5.1 ps of setup. Detailed route
then took 23 ps from the reset fan-out path. The repair stage on the routed database, which
would have fixed both, stopped in the router (``routed_repair``).

Changes
-------

The clock and global-route stages now run ``repair_design`` again after hold repair. Alone,
that cost 19 ps of setup at the clock stage and 22 ps at global route (-20.5 and -27.1 ps,
release attempt at 07c0d13, stopped), because the new buffers sit on critical nets; a second
setup round after it takes that back. Global route repairs the partition to a 20 ps setup
margin, the loss measured from global to detailed route on the reset path.

The clock stage also moves the buffers that the ``clk`` port drives. The tree builder had put
the two roots among their sinks, 89 and 37 um from the pin, so the port drove 130 um of wire
and the first root's input read 55.9 ps at SS routed. At the pin the root's own output then
drove 115 um to the next level, which read 70.4 ps at placement; halfway between pin and loads
neither wire is the worst.

========================================  ============  ================  ==================
Clock stage, placement parasitics, SS     before        roots at the pin  roots halfway
========================================  ============  ================  ==================
worst clock pin                           85.9 ps root  70.4 ps level 1   53.0 ps level 5
register arrival, median                  269.9 ps      253.6 ps          253.9 ps
register arrival, spread                  53.4 ps       64.0 ps           53.0 ps
========================================  ============  ================  ==================

The "before" column is the clock stage of ``partition_forward``; the other two ran from the same
placement at 4 threads.

Release build
-------------

The partition of 9c57f60, built from an empty build folder at 8 threads:

=============================  ====================  ====================
Flow figure (aged)             ``partition_forward``  9c57f60
=============================  ====================  ====================
clock stage setup / hold       -1.4 / +14.7 ps       -1.4 / +14.3 ps
global route setup / hold      -5.3 / +16.0 ps       +15.0 / +15.8 ps
data pins over 75 ps, GRT      33                    0 (2 clock pins at 76 ps estimated)
routed setup / hold            -17.7 / +6.3 ps       +13.0 / +2.8 ps
routed data pins over 75 ps    43                    0
router violations              0                     0
repair stage                   off                   nothing to repair
=============================  ====================  ====================

``scripts/flat_timing.tcl`` on the routed partition alone passes setup and hold in all eight
runs (worst setup +11.0 ps in ``func_aged`` at SS, worst hold +2.8 ps in ``func_aged`` at FF),
insertion 260.4 ps against 294 and skew 52.7 ps against 60, and fails the clock transition:
6 pins over 45 ps at SS aged, worst 59.4 ps at ``u_store.ram_wdata[206]$_DFFE_PP_/CLK``. That
pin is the far load of a BUFx8 leaf net whose eight sinks span 33 um; the others are level-5
buffer inputs on a BUFx24 net 72 um tall (``clknet_2_3_0_clk_regs``, 52.4 ps). The clock stage
sizes drivers against 40 ps with placement wires on M5, which do not count the via stacks of
the routed leaves.

Clock transitions after routing
-------------------------------

Two changes were tried from the release build's databases at 4 threads, and neither is in the
flow.

Sizing the tree's drivers again at global route, against 45 ps with global-route parasitics
and without moving them, took ``clkbuf_leaf_81_clk_regs`` from BUFx8 to BUFx24 and still left
its far load over the limit, because the leaf's wire, not its driver, sets that transition.
The stage then stopped on the resized cells::

    [ERROR EST-0104] inconsistent parasitics state

A sink cluster diameter of 20 um (``-sink_clustering_max_diameter 20``) built a tree of 5,078
clock pins in place of 6,316 with a spread of 42.5 ps in place of 53.0 ps, but at global route
219 clock pins read over 45 ps against 23, worst 66.9 ps at a level-2 input. Neither was routed.
