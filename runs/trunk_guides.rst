Trunk guides beside supply straps
=================================

The layout check of release 1.3 found 84.0 um of the partition's trunk below M5 (60 pieces) and
96.0 um of the top's below M6 (59 pieces). Every long piece lies under a global-route guide on
the trunk layer whose gcell is covered by supply straps on that layer:

==============================  ======================  ================================  =====================================
Net                             Piece                   Guide on the trunk layer          Straps on that layer
==============================  ======================  ================================  =====================================
``clknet_5_5_0_clk_regs``       7.34 um on M4, y 72.43  M6, row y 72.39 to 72.96          VSS 72.486 to 72.774, VDD 72.870 to
(partition)                                                                               73.158
``clknet_2_1_0_clkbranch1_``    10.30 um on M5,         M7, column x 14.25 to 14.82       VSS 14.308 to 14.852
``tile_net`` (top)              x 14.40
==============================  ======================  ================================  =====================================

With no free track in the guide, the detailed router takes the next layer below that runs the
same way. The guides on such gcells come from the global router and from the flow's own lift of
low runs onto the trunk layers, which does not look at the straps.

Attempts
--------

Rerouting the affected nets on the routed database (their wires destroyed, detailed route
again, on copies of the release 1.3 layouts at seven threads) kept the router on the same
layers. The top went from 96.0 to 90.3 um off M6-M7 after one round, and the run was stopped.

Widening every guide of a trunk net on the trunk layers by one gcell (0.57 um) on each side,
after the lift, gives the router the tracks beside the strap. Both levels were routed again from
the global routes of release 1.3 with the wider guides, at seven threads. The router converged
as before (0 violations, partition 8,497 violations after its first pass against 8,524, top
7,098 against 6,949):

=========================  ===================  ===================  ==================  ==================
Trunk off its layers       partition, 1.3       partition, widened   top, 1.3 (routed)   top, widened
                                                                                          (routed)
=========================  ===================  ===================  ==================  ==================
length                     84.0 um              28.5 um              79.2 um             49.8 um
pieces                     60                   36                   44                  49
longest piece              7.34 um (M4)         2.68 um (M4)         10.30 um (M5)       3.90 um (M5)
=========================  ===================  ===================  ==================  ==================

The top's figures are those of the routed database before the repair stage. The repair
stage's detailed route adds to them, because it rips up and redraws trunk nets near its new
cells without following their guides (79.2 to 96.0 um in release 1.3). In the build of
b55f694 the routed top read 49.8 um in 49 pieces, as above, and its final layout 80.8 um in
73 pieces, at most 3.90 um, with ``clknet_0_clkbranch8_tile_net`` (7.6 um) and
``clknet_0_clkbranch0_tile_net`` (7.5 um) new among the longest. Their guides are the same
before and after the repair stage.

What is left is of two kinds. Pins of one trunk net that lie within about 3 um of each other are
joined below the trunk layers (the driver of ``clknet_5_31_0_clk_regs`` and the leaf buffer
beside it, 2.68 um on M4). At the top some trunk runs pass through the 0.54 um gap between a VSS
and a VDD strap on M7 and drop to M5 where a via to M6 meets the gap
(``clknet_2_0_0_clkbranch1_tile_net``, 3.90 um at x 15.22).

Cost in the partition
---------------------

The widened partition was taken through the repair and final stages and timed by
``signoff run --only slack,clocks`` on a scratch configuration of those files. The new trunk
wires move the clocks by about a picosecond, and the partition's worst path, ``rst_n`` into
``u_result.skid_valid``, which had 0.9 ps of aged setup in release 1.3, missed::

    FAIL  slack        71 of 72 items passed, 166 s
        fail setup/func_aged/SS: -0.000416 ns (at least 0), rst_n to u_result.skid_valid$_SDFFE_PP0P_/D

The path runs through eight BUFx2 hold buffers, three from the clock stage and five from
global route, on the ``rst_n`` nets that it shares with ``u_cfg`` registers. On the routed
layout of release 1.3 the hold slack through them at FF is +83.7 ps in ``func_aged``, so they
are not needed there.

A setup margin in the repair stage was tried on the widened partition. With 6 ps, setup repair
swapped one cell's threshold voltage and took the flow's worst path from +2.0 to +10.6 ps, but
the incremental global route destroyed the wires of the cell's two nets, so the router ran over
the whole partition again (267 violations after its first pass, 260 after its second) and the
run was stopped. The same swap ahead of the incremental route crashed the tool::

    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
    4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin

Giving global route's hold repair the stage's own setup margin (``-setup_margin 20``)
changed nothing: it inserted the same 287 hold buffers, by name, on the same chain. That repair
starts from -29.1 ps of hold on ``u_cfg.groups_left[2]``, an ``rst_n`` endpoint, with
global-route parasitics, where the routed layout keeps tens of picoseconds. None of the three
was kept.

The cause of that hold repair lies in the clock nets' parasitics at global route. On the
release 1.3 partition the clock of ``u_cfg.groups_left[2]`` at FF reads 181.4 ps with global-route
parasitics and 152.1 ps extracted, and the clock nets on it carry about 1.6 times the wire
capacitance that extraction gives, while signal nets agree (SS, flow constraints, the
release 1.3 partition's databases):

============================  ======================  ==========  =========  ==========
Net                           Kind                    Global      Extracted  Routed
                                                      route (fF)  (fF)       length (um)
============================  ======================  ==========  =========  ==========
``clknet_0_clk_regs``         clock, level 0          34.3        21.6       193.8
``clknet_2_0_0_clk_regs``     clock, level 2          18.4        10.9       102.8
``clknet_5_2_0_clk_regs``     clock, level 5          13.8        8.4        75.0
``clknet_leaf_319_clk_regs``  clock, leaf             2.7         1.7        12.7
``net12277``                  ``rst_n`` buffer tree   13.0        14.9       74.3
``net12246``                  ``rst_n`` buffer tree   6.7         5.9        36.7
============================  ======================  ==========  =========  ==========

The routed clock nets extract at about 0.11 fF per um, with or without the tree's double
spacing rule (only ``clknet_0_clk_regs`` has it), against 0.16 to 0.20 for the ``rst_n`` nets,
while the global router's estimate gives every net its layer's 0.15 to 0.19. Over the
partition's nets of 20 um or more with at least 80% of their length on one layer, clock nets on
M5 extract at 0.119 fF per um (22 nets) and signal nets on M5 at 0.170 (129 nets), against the
estimate's 0.172. Why the clock wires extract lower was not looked into. So at global route the main tree's registers read
their clock late against the input reference (a register on a short gated branch), and hold
repair buffers the ``rst_n`` tree for skew that the routed layout does not have. The same
estimate gives the partition's clock pins 90.8 ps at global route against 61.6 ps extracted.
It was not changed here.

The widening went into the top's flow only (b55f694), and the partition kept its release 1.3
route.

Build at b55f694
----------------

``make signoff THREADS=8`` ran at b55f694 in a clean clone with an empty build folder. The
partition came out byte for byte as in release 1.3 and passed ``signoff`` (29 checks). The
top's global route equalled release 1.3's (overflow 0, -1.0 / +10.1 ps), its detailed route
had 0 violations, and its repair stage one round (41 data pins over 75 ps and 19 hold
endpoints repaired, 107 cells added). ``signoff`` then failed the top on aged setup::

    FAIL  slack        71 of 72 items passed, 1872 s
        fail setup/func_aged/SS: -0.004042 ns (at least 0), res_ready to u_pack.u_port.out_data[61]$_DFFE_PP_/D; 9 of 7772 endpoints miss, by 0.01825 ns in all

The path is the packer's ready fanout. The repair stage's transition repair put a BUFx16f
(``wire45826``) with 47 loads on it, and the OR3x1 behind that buffer takes 73.0 ps. On the
release 1.3 top the same paths were routed differently, drew no such buffer, and read +31.8 ps
(both timed by a probe of the sign-off modes on the final layouts, which reads -3.5 ps on this
build). The trunk change moved the repair stage's work onto a path whose setup margin the
transition repair does not watch.

The rest of the build, in 14,152 s: the top passed every other ``signoff`` check (29 of 30;
hold +9.6 ps at FF, func +33.0 ps, shift_aged +515.8 ps, 491.4 mW, IR 1.33%, port register
skew 22.2 ps, clock pins 27.0 ps at TT, drc, lvs and routing clean). Scan shift, the four-state
reset runs and the bump sources passed. Flat timing failed on setup in ``func_aged`` at SS
(-0.3 ps, one endpoint) and on the partition's clock transition (61.6 ps), with hold passing in
all eight runs, insertion 553.2 ps and skew 69.6 ps. The top's own clock transition read
43.1 ps at ``clkbuf_leaf_55_clkbranch10_tile_net/A``, under the 45 ps limit, against 49.4 ps in
release 1.3: with its trunk nets on M6 and M7 the branch-10 nets are faster. The layout check
read 84.0 um in the partition and 80.8 um at the top (73 pieces, at most 3.90 um).

The widening was taken out again (5b39eba), and came back at the top (6607580) together with
a setup repair by resizing at the end of the repair stage (runs/top_eco_sizing.rst).
