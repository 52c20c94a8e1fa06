Top repair stage after a pin without access point
=================================================

``make signoff THREADS=8`` was started from an empty build folder in a clean clone of
fa6f3ab, to give the top with registers moved off branch nets its full build and sign-off.
The partition came out identical to that of release 1.1 (netlist and timing views compared
byte for byte; final +2.8 / +6.0 ps), and the top's routed database was identical to that of
``top_clock_sizing`` (a376e15). The top's repair stage then did not converge, and the run was
stopped there after 2 h 50 min, with nothing signed off.

What the router did
-------------------

The repair stage inserted 35 buffers for 24 transition misses and 78 hold buffers, and the
first detailed route stopped during its first pass::

    Completing 60% with 421 violations.
    [ERROR DRT-1231] Pin g_stream\[3\].u_bin_channel.g_skid.skid_data\[0\]$_DFFE_PP_/SE does not have access point
    [WARNING FLW-0077] detailed route left DRT-1231, destroying 1 more wires

The stage destroyed that pin's net and ran the router again in the same session. Every later
attempt came back to exactly 421 violations and held there for 64 passes (shorts, spacing and
end-of-line rules on M2 and M3, spread over the die)::

    [INFO DRT-0199]   Number of violations = 421.
    [WARNING FLW-0077] detailed route left 421 violations, destroying 147 more wires

The count is the one reached when the first pass stopped. The wires drawn up to that point
stayed in the database, and the router's later runs did not take them up again, so
destroying the nets named in its report did not change the count.

Fix
---

When the router stops on a pin without an access point in its first attempt, the repair stage
now starts again from the routed database in a new session (``ECO_NO_ACCESS``), with the nets
of those pins redrawn together with the repair's own. Run on a copy of the same routed
database, at eight threads, outside make:

=====================================  ============================  ============================
Figure                                 same session                  new session
=====================================  ============================  ============================
router violations, by pass             7,496, 1,156, 843, 426, 421   804, 107, 99, 2, 2, 0
router violations at the end           421 (stopped)                 0
repair stage time                      over 30 min per attempt       1,595 s
setup / hold, flow constraints         --                            -5.2 / -10.7 -> -4.9 / +6.1 ps
data pins over 75 ps                   --                            30 -> 1 (``wire36127/A`` 76.0 ps)
=====================================  ============================  ============================

The worst setup path after repair is ``scan_in[13]`` into channel 1, where the flow's input
delay carries the 30 ps margin for the derates inside the partition. One data pin remains
0.9 ps over the transition limit; the stage's transition repair does not go round again.

The final stage then read -5.6 / +6.4 ps with flow constraints. The block timed flat with
``scripts/flat_timing.tcl`` in ``func_aged`` on this top and the release's partition: setup
+2.0 ps and hold +9.5 ps at SS, hold +5.9 ps at FF, and clock transitions of 61.6 ps inside
the partition and 45.9 ps on the top's own tree (``clkbuf_leaf_55_clkbranch10_tile_net/A``),
as on the routed database before repair. The other modes, ``signoff``, the GDS and the
hand-off views were not run on this top.

The first version of the restart passed the pin names to the new session without their
escapes and stopped there (``FLW-0071 no pin ... in the design``); the names now pass as the
router prints them. The figures above come from the new session started by hand with the
same pin list. The stage of c257008 was then run on a second copy of the routed database: it
stopped on the same pin, started again by itself (``FLW-0081``) and wrote a repaired database
identical byte for byte to the one above, in 2,077 s in all.
