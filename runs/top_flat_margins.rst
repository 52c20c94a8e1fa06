Top with margins for the block timed flat
=========================================

The top of ``top_pass`` passed its own sign-off, but the block timed flat missed at SS in the
aged modes: setup by 6.4 ps on scan inputs into the partitions, hold by 9.8 ps (``func_aged``)
and 14.9 ps (``shift_aged``) on descriptor inputs. Both have one cause, that the top alone and
the block timed flat see a different block. The partition's plain timing view holds its
inside paths without derates, and the derates of ``func_aged`` add 27 to 39 ps to the setup
check of each partition scan input, behind its hold buffers. The flat input reference, the
register nearest the mean arrival of every flop, has its early arrival up to 21 ps before the
top's own reference.

At 586447d the top's flow (not sign-off, and not the hand-off constraints) times the 96 scan
inputs into the partitions with 30 ps more input delay, and the hold of the other ``clk``
inputs from an input delay of -30 ps. The top was built at eight threads on the partition of
``partition_pass`` (whose rebuild at 5ad58b1 gave the same netlist and views, byte for byte).

==================================  ======================  =================================
Figure (flow, SS setup, FF hold)    ``top_pass``            this top
==================================  ======================  =================================
clock stage setup / hold            -1.5 / +9.2 ps          -7.0 / +8.3 ps, 496 s
global route overflow, setup/hold   0, +0.9 / +10.1 ps      0, -1.6 / +10.1 ps, 941 s
detailed route violations           0                       0, 1,957 s
repair stage before                 +13.3 / +2.4 ps         -5.5 / -9.9 ps, 35 data pins over
repair stage after                  +10.8 / +5.7 ps         -2.6 / +8.0 ps, 0 over, 113 cells
final, extracted                    +10.7 / +5.8 ps         -2.6 / +7.7 ps, 401 s
==================================  ======================  =================================

The flow's slack now carries the margins. Its worst setup path, ``scan_in[9]`` into
``u_channel0``, is -2.6 ps with the 30 ps margin and so +27.4 ps without it. At global route
the worst was ``bin_valid[5]``, whose input now carries three hold buffers for the hold
margin, into the bin skid registers' enables.

Repair stage
------------

The first repair stage (the script of 586447d) repaired 29 transition misses with 41 buffers
and then stopped in setup repair::

    0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -9.463 |   -41620.6 |      -25.2 |      4 | u_channel1/scan_in[1]
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco.tcl, 204 GRT-0703

The four endpoints were scan inputs of partitions, which fail only by the flow's margin. From
5ad58b1 the top's repair stage repairs transitions and hold only (``ECO_SETUP=0``), and it then
routed its 113 new cells in one attempt (1,642 s). Why the global router finds no segment at
the partition pin was not found.

Flat timing
-----------

``scripts/flat_timing.tcl`` on this top and the partition, four threads:

================  ==============  ==============  =============  =============
Run               setup, before   setup, now      hold, before   hold, now
================  ==============  ==============  =============  =============
func SS           +41.7 ps        +53.5 ps        +9.1 ps        +18.0 ps
func_aged SS      -6.4 ps         +6.6 ps         -9.8 ps        +9.5 ps
shift SS          +495.0 ps       +531.7 ps       +4.2 ps        +33.0 ps
shift_aged SS     +469.9 ps       +508.8 ps       -14.9 ps       +17.6 ps
func FF           +211.0 ps       +195.1 ps       +10.8 ps       +10.9 ps
func_aged FF      +193.0 ps       +176.1 ps       +5.9 ps        +5.9 ps
shift FF          +699.7 ps       +721.2 ps       +10.9 ps       +11.1 ps
shift_aged FF     +686.7 ps       +709.4 ps       +10.0 ps       +9.5 ps
================  ==============  ==============  =============  =============

Setup and hold now pass in all eight runs. The worst setup path is ``scan_in[24]`` into
``u_channel2``; the worst holds at SS lie inside the partitions. Insertion is 550.4 ps (was
562.0 ps), skew 71.9 ps (was 79.9 ps) and 2.0 ps between the partition pins.

The check still fails on clock transitions at SS aged. Inside the partition it is 61.6 ps, as
before. The top's own tree now reads 54.5 ps at ``clkbuf_leaf_3_clkbranch5_tile_net/A``, where
the top of ``top_pass`` read 42.8 ps. The clock stage already showed it (53.0 ps with
placement wires): the new placement gave that tile's branch a longer net, and the top's clock
stage has no transition sizing, which the partition's has (``CLOCK_TRANSITION``).
