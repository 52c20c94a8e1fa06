Top supply at the partitions' pin middles
=========================================

The top's sign-off run at freeze read 7.43% on VDD and 6.01% on VSS with each partition charged
88.3 mW, against the top's 2% share, worst at the middle of ``u_channel4``. The same layout read
0.87% and 0.61% with the partitions at no power, so nearly all of the drop is the partitions'
current on its way from the bumps.

The cause was found with the flow's drop analysis (``analyze_power_grid``) on the frozen routed
top, with the sign-off resistances, the committed bumps as sources and the partitions charged as
instance power. It reproduced the sign-off figure (52.0 mV on VDD). Its current file shows that
the analysis takes a hardened block's current at the middle of each of its pin shapes: along each
M6 pin of ``u_channel4`` the current flows from the M7 vias towards one node at the pin's middle
(74.76 um, or 69.156 um for the two pins shortened by the monitor keep-out), and the instance
voltage is reported there. Every partition therefore fed the mesh along one column, and that
column lay between the top's M7 straps, which stood every 10.8 um without regard to the
partitions, 5.1 and 5.7 um of M6 from the nearest vias. Every one of the 34 pins of a rail had
10 or 11 V6 arrays of 28 cuts, so the vias themselves were not short. Setting one layer's
resistance to nearly zero at a time gave the share of each:

=============================  ===============
Layer set to nearly zero       VDD worst drop
=============================  ===============
none                           52.0 mV
M6 (the partitions' pins)      20.8 mV
M7                             44.1 mV
M8 and M9                      18.6 mV
V6, V7 and V8                  50.1 mV
=============================  ===============

The M6 pins and the mesh carry the drop, and the two add up, because the pins gather each
partition's current into one column that the mesh of 1.6 um straps every 21.6 um (5.4 ohm per
square) then carries about 21.6 um sideways to the nearest bump column.

The grid was sized again for that column (plan, section Power, Top grid sizing). Over each
partition the M7 straps now follow the partition, with a VSS and VDD pair 0.308 um either side
of the pins' middle and the other pairs every 10.8 um, and the mesh straps on M8 and M9 are
2 um wide every 6.48 um. The bumps stay on the 43.2 um grid of each rail, each moved onto the
nearest strap of its rail by ``scripts/bump_sources.py``. The placement and clock tree of the
rebuilt top equal those of the frozen top instance for instance, so the sign-off check was run
on the frozen routed top with its grid rebuilt by ``pdngen`` from the new script
(``pdngen -ripup``, then the grids of ``flow/prb_top/pdn.tcl``). Its power check read 13.6 mW for
the top's own cells, as at freeze, and the ir check (worst at the middles of ``u_channel5``
and ``u_channel7``)::

    VDD  Total power 7.20e-01 W  Worstcase IR drop 1.05e-02 V  Percentage drop 1.49 %
    VSS  Total power 7.20e-01 W  Worstcase IR drop 7.76e-03 V  Percentage drop 1.11 %

===============================  ====================  ====================
Figure                           Freeze                This run
===============================  ====================  ====================
M8 and M9 straps, each rail      1.6 um every 21.6 um  2 um every 6.48 um
M7 pair at the pins' middles     no                    yes
V6 arrays a rail and partition   338 to 372            372
VDD drop (sign-off)              7.43%, 52 mV          1.49%, 10.5 mV
VSS drop (sign-off)              6.01%, 42 mV          1.11%, 7.8 mV
VDD drop (flow)                  7.43%                 1.54%
VSS drop (flow)                  6.01%                 1.12%
===============================  ====================  ====================

The flow rows are the flow's analysis with the sign-off resistances and the top's 13.6 mW spread
evenly over its cells, on the frozen routed top and on the rebuilt placed top. Other grids were
tried in the same way on the floorplan with the partitions alone:

============================================  ======  ======
Grid                                          VDD     VSS
============================================  ======  ======
freeze                                        7.47%   6.01%
mesh 2 um every 6 um, freeze M7               2.75%   2.50%
freeze mesh, M7 pair at the pins' middles     6.50%   4.65%
mesh 2 um every 6 um, M7 pair only            1.70%   1.24%
mesh 2 um every 6 um, M7 pair and others      1.43%   1.08%
mesh 2 um every 10.8 um, M7 pair and others   2.50%   2.03%
mesh 2 um every 8.64 um, M7 pair and others   1.96%   1.41%
mesh 1.8 um every 6 um, M7 pair and others    1.53%   1.33%
mesh 2 um every 6.48 um, M7 pair and others   1.54%   1.12%
============================================  ======  ======

The last grid was chosen, because it keeps 1.24 um between the mesh straps where the kit asks
for 1 um, and the straps away from the pins' middles are kept, because the partition's cells
draw their current along the whole of each pin. Moving the whole bump grid in x by up to one grid changed the worse rail of the chosen grid
between 1.20% and 1.54%.

The partition's own share was estimated with the flow's analysis on the routed partition, with
the same resistances, its cells' power at TT with the timer's default activity and 3 mW for
each SRAM (89.1 mW in all). Fed over the whole of its M6 pins, as sign-off feeds a block, it
read 0.28% on VDD and 0.40% on VSS. Fed only where the top's M7 straps now cross the pins (372
points a rail), it read 0.45% and 0.50%. Both are within the partition's 1%, so the partition's
grid is unchanged.

The rebuilt top's global route shows the signal routing keeps its resources. The pairs over the
partitions leave more of M7 free than the old straps did:

=========================  ==========  ==========
Global route               Freeze      This run
=========================  ==========  ==========
M7 resource                1,076,170   1,091,529
M7 usage                   0.43%       0.39%
overflow                   0           0
setup slack, SS            +0.6 ps     +1.2 ps
hold slack, FF             +10.2 ps    +10.1 ps
=========================  ==========  ==========

The kit's DRC deck, run on the grid alone (the floorplan with the partitions as empty cells),
finds no width or spacing marker on M7 to M9. It marks the cuts of the V7 and V6 arrays inside
their via cells (490 and 28 markers), as it marks those of the frozen grid (147 and 40), which
passed the sign-off drc check.

The sign-off figures are from a layout whose signal wires were routed under the old grid and
were not checked against the new M7 straps, so the routing, drc and lvs checks on a top routed
with the new grid are still to come.
