Top supply at the spine's edge rows
===================================

The top's sign-off run on the layout of 82ba532 read a VSS drop of 5.29% against the top's
2% share, at one cell (``place31037`` at 435.6, 185.8 um), while VDD stayed low. That cell sits
in the first row above the south partitions, which end at 184.74 um.

The cause was found with the flow's own drop analysis on a placed top (the outline of the
frozen partition, views written from the partition's clock stage). Each partition was charged
45 mW, an estimate, and the sources were bumps on a 43 um grid (``-source_type BUMPS``), so the
figures show where the drop is and are not sign-off figures::

    VSS  Worstcase IR drop: 1.84e-01 V   Percentage drop : 29.15 %
    VDD  Worstcase IR drop: 1.27e-02 V   Percentage drop :  2.02 %

Every node over 14 mV lies in one of three rows: the first row above the south partitions
(y = 191.70 um), the last row below the north partitions (y = 219.78 um) and the top row of the
south strip (y = 5.94 um). The next row inward read 5.6 mV. The power grid stops its straps
1.08 um from a partition (the macro grid's halo), and the rows were cut at the same 1.08 um,
but rows stand on a 0.27 um grid, so the outermost row reached 0.06 um into that margin. Its
VSS rail then ran beside the straps' ends instead of under them, had no via to M5, and carried
its cells' current along M1 to the row's ends.

The top's floorplan now keeps rows 1.35 um from a partition (``tapcell -halo_width_y``), one
row less at each partition edge. The same analysis on the rebuilt placement:

==========================  ============  ============
Figure                      Before        After
==========================  ============  ============
VSS worst drop              184 mV        13.0 mV
VSS worst drop, % of 0.7 V  29.15%        2.06%
VDD worst drop              12.7 mV       12.7 mV
worst VSS node              edge row      partition u_channel4, middle
==========================  ============  ============

The remaining worst nodes are in the middle of the partitions, which the estimate feeds as a
block; the sign-off run measures the drop with the partitions' own power.
