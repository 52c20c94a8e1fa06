Top global placement
====================

The first run of ``make top-global-place`` (79cc4c9) stopped after placement, in the stage's
own constraint check::

    [INFO FLW-0043] 8 chains, 85 to 485 flops
    [ERROR FLW-0005] check_setup found unconstrained or unclocked objects, see build/prb_top/reports/check_setup.rpt
    Warning: There are 3486 unconstrained endpoints.
      g_stream[0].bin_up$_SDFF_PN0_/SE

Every unconstrained endpoint was the SE pin of a scan flop. The top's flow constraints left
``scan_en`` free, as intended, but gave it no input delay, so the scan enable of every top flop
was untimed. The stage check is there to stop exactly this. The flow's constraints were
given a ``scan_en`` input delay.

With that input delay the top went through global placement and placement with repair (HEAD
428530f, the partition's slow, typical and fast abstracts from its placed database)::

    mode func_aged, corner slow, placement parasitics, ideal clocks
    worst setup slack 13.4 ps
    total negative setup slack 0.0 ps
    setup endpoints failing 0

Synthesis gave 15,042 of the top's own cells and placement with repair 26,437 (taps aside).
``scripts/check_floorplan.py`` passes on the placed top: partitions 0 to 3 in R0 in the north
row and 4 to 7 in MX in the south row, channels of at most 12 um, 880 pins on their edges,
104 chains of at most 485 flops, M7 as the top routing layer. The partition's timing inside the
abstract is left out of these figures: its views come from the placed, unrouted partition with
ideal clocks, so they are estimates.
