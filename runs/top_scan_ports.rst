Top scan ports
==============

The top's sign-off run on the layout of 82ba532 found 569 pins over the 75 ps transition limit
at SS, the worst on ``scan_out[14]`` at 1.02 ns. The placed top of the same floorplan shows
the cause. Its electrical report lists 479 pins over the limit, nearly all on the inputs of
repeaters that the repair had placed 120 to 175 um apart::

    wire35963/A   75.00  230.02  -155.02 (VIOLATED)
    wire35963 at 270.0 73.44 net net35963, driver wire35964 BUFx6f at 388.314 129.87

Both repeaters stand in channels (x = 259.8 to 271.8 um and 387.1 to 399.1 um), and the wire
between them crosses partition ``u_channel6``. The floorplan had put each partition's 24 scan
ports on the south edge below the middle of its column. A scan wire from a partition's port
edge at the spine to such a port has to cross the south partition, where the top routes only
on M7 and no repeater can stand.

The ports now leave the die below the corridors that hold the top's cells: column 0's under the
west strip, columns 1 and 2 below the channels to their west, column 3 below the east head,
and the top's own chains below the remaining channel and the strips, as before. A corridor's
ports alternate between M5 and M3 at 0.192 um, so that up to 53 ports fit across a 12 um
channel. M7 carries supply straps there. The same run also moved the rows back from the
partitions (top_supply_rows).

===============================================  ==========  =========
Placed top, SS, ``func_aged``                    Before      After
===============================================  ==========  =========
pins over the 75 ps transition limit             479         147
worst transition                                 230 ps      263 ps
worst setup slack (ideal clocks)                 +1.4 ps     +8.5 ps
===============================================  ==========  =========

The two placements read different partition views (before, the placed partition with ideal
clocks; after, the partition's clock stage with propagated clocks), so the setup figures are not
a like-for-like comparison. The 147 pins left include output ports whose port buffer stands away
from the port (``res_data[147]`` at 263 ps, ``scan_out[43]`` to ``scan_out[47]`` at 231 to 254 ps
in the east head); they are for the routed-database repair that is not written yet.
