Partition clock tree after freeze
=================================

The frozen partition had 61 clock pins over the 45 ps clock limit at SS (worst 92.5 ps, the
inputs of upper tree buffers on long branch nets) and a spread of 66.1 ps across its flops
and SRAMs (flat, aged SS). The first rebuild with the interlock forward (RTL a55d355) used
repeaters every 60 um on the clock wires after the tree and a sizing pass on the drivers of
slow clock pins (runs/partition_clock_nets.rst). On that placement the tree came out much
slower and wider::

    clock tree after repair
    clock pins 6326, worst transition 52.7 ps, over 45 ps 5
    register clock arrival, 4266 pins: median 279.3 ps, 99% 327.6 ps, latest 345.1 ps, spread 118.9 ps

and at global route the spread reached 136.3 ps with the worst clock pin at 76.3 ps. That alone
would break the block's 100 ps skew, so the detailed route was stopped and the clock stage was
rerun on the same placement in three variants (SS, aged flow mode, placement wires, every clock
pin of flops and SRAMs):

===========================================  ==========  =======  =========  ============
Variant                                      Median      Spread   Pins over  Worst pin
                                             arrival     (ps)     45 ps      (ps)
===========================================  ==========  =======  =========  ============
repeaters every 60 um, sizing (first run)    279.3       118.9    5          52.7
tree builder alone (as at freeze)            271.1       65.9     69         85.8
sizing alone                                 269.9       53.4     9          85.8
buffers every 30 um, sizing                  301.6       88.0     2          85.8
===========================================  ==========  =======  =========  ============

The repeaters go on some branches and not on others, which the tree builder has already
balanced, so they cost spread. Sizing alone gave the smallest spread and left nine pins over
45 ps, the worst of them the root buffer's input, which the ``clk`` port drove across the
partition from the pin on the south edge. A BUFx24 at the ``clk`` pin was tried on the same
placement: its own input, loaded with the BUFx24's pin, still read 82.4 ps behind the port's
driver, and the sizing pass, which moved it, raised the spread to 66.3 ps and the median by
30 ps. The flow now sizes without repeaters or a pin buffer, and those options were removed.

Routed (runs/partition_forward.rst), the tree reads 269.8 ps from the pin to the latest flop and
53.8 ps of skew inside the partition at SS aged (flat timing script), against 261.0 and 66.1 ps
at freeze, and its worst clock pin 55.9 ps, the root buffer's input.
