Top M7 straps at the partition clk pins
=======================================

The three M7 shorts of release 1.0 lie where the column taps of the clock trunk reach the
partitions' ``clk`` pins. Each pin is 0.192 um wide on M6 at 57.6 um from the partition's west
edge, and the top's partition grid placed a VSS and VDD pair of M7 straps 0.072 um apart about
57.672 um, so the pin lay under both straps and a tap could reach it on M7 only through them.
The pair now leaves 1.2 um between its straps (``-spacing 1.2 -offset 2.8`` in the top's
partition grid), with the pin in the gap and the pair's middle where it was, so the drop
analysis still draws each partition's current at the middle of its M6 pins.

The top was rebuilt with that grid on the release partition's views, with the repair stage on
and ``PARTITION_CLOCK_LATENCY`` at the measured 229 ps, in a second build folder at eight
threads beside the release build:

================================  ============  ===========================
Figure                            release 1.0   straps 1.2 um apart
================================  ============  ===========================
global route overflow             0             0
global route setup / hold         +0.2 / +10.1  -1.3 / +10.0 ps
detailed route violations         3 (M7 shorts) 0
detailed route time               3,426 s       2,793 s
================================  ============  ===========================

The repair stage, fill, extraction and sign-off of this top had not run when the session ended,
so its hold, transition and sign-off figures are not known.
