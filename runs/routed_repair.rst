Repair on the routed freeze layouts
===================================

The freeze layouts left transition and hold misses that no stage after detailed route could
repair: 121 pins over 75 ps at the top (``res_data[147]`` at 252 ps, ``scan_out[42]`` to
``scan_out[47]`` up to 240 ps), a hold miss of 1.7 ps on one scan path at the top, and 23 data
pins and 14 clock-tree pins over the limit in the partition. The new stage ``9_eco``
(flow/common/eco.tcl) runs between detailed route and fill. It extracts the routed database
in a session of its own, since extraction drops the router's patches from the database,
reads the SPEF for both corners and times the level with the flow's constraints. When a data
transition, setup or hold misses, it repairs them in one round (``repair_design``, setup repair
where setup misses, hold repair at ``HOLD_MARGIN``), legalizes the new and resized cells with
every other cell locked, destroys the wires of the nets whose pins changed or moved, and
routes them again. With nothing to repair, the routed database passes through unchanged.

The stage was run on copies of the top_freeze and partition_freeze databases at 4 threads,
beside other runs on the same machine: the partition's first round before 95023b6 (the same
stage with the flow's margins and no parasitics source for changed nets), the top's third
round at dfb2641. Its figures are the flow's own, with extracted parasitics and propagated
clocks (setup at SS, hold at FF, aged).

Top
---

The top has not come through the router. Three rounds were run, each from the freeze's
``9_route.odb``, whose final report read +23.7 ps setup and -1.7 ps hold. The stage's own
extraction finds the same 121 transition misses, all on data pins.

======  =====================================  =================================================
Round   Repair                                 End
======  =====================================  =================================================
1       flow margins: 248 buffers on 207       DRT-1231 in the router's first iteration, after
        nets and 14 resized took estimated     13 min, on ``u_desc_route.u_port.out_data\[4\]``
        setup to -12.4 ps, setup repair back   ``$_DFFE_PP_/SE``, a scan enable pin of an
        to +2.8 ps, 45 hold buffers, 306       untouched flop. The stage did not read the
        cells and 266 wires                    router's wording of the message.
2       no margins: 25 buffers on 28 nets,     the same DRT-1231, after 18 min. The instance is
        1 resized, setup +7.6 ps after         named with escaped brackets in the database, and
        setup repair removed 1 buffer, 44      the stage looked it up without them.
        hold buffers, 69 cells and 65 wires
3       as round 2                             DRT-1231 twice on the same pin, each time mended
                                               by destroying that scan enable net's wire. The
                                               router then went from 594 to 62, 71 and 37
                                               violations and stayed at 36 for 56 iterations,
                                               and the stage stopped with nets unrouted
                                               (FLW-0040) after 51 min.
======  =====================================  =================================================

The 36 violations of the third round are 18 shorts, 15 end-of-line keep-outs, 2 spacing
and 1 end-of-line spacing on M2 to M4. 29 lie in the spine beside column 0 (x = 35 to 68 um,
y = 193 to 220 um), 6 in the channel east of it (x = 144 um) and 1 in the west strip, and 30
are between a net that the round added and an old one::

    violation type: Short
        srcs: net:net36330 net:net47556
        bbox = (55.8510, 217.3860) - (55.8950, 217.4040) on Layer M2

The router did not clear them in 56 iterations. The stage now destroys the wires of every net
that the router's report names when it ends with violations, and routes once more, as it
does for DRT-1231. That path has not been run yet.

Partition
---------

The first round used the flow's margins (``-slew_margin 20 -cap_margin 10``) and ran to the
end in 53 minutes, 43 of them in the router (606, 276, 254 and then no violations). It fixed
15 of the 23 data pins, but at the 20% margin ``repair_design`` put 35 buffers on 30 nets and
resized 2 cells, and with 120 hold buffers at the 10 ps margin setup fell by 46 ps::

    worst setup slack (ps)                   14.8       -31.3
    setup endpoints failing                  0          10
    data pins over the transition limit      23         8
    worst transition                         clkbuf_sram_u_store_u_sram_b0_u_ram/A 92.5 ps  place7887/A 108.8 ps

That round timed the changed nets with wire load models (EST-0027), because the resizer has
no source of parasitics once a SPEF is read. It now estimates them from placement. The 23
data pins sit on 2 nets, and ``repair_design`` without margins clears them with 2 buffers and
leaves the estimated setup at +14.8 ps, against +1.1 ps at the 20% margin, so the stage now
repairs the extracted misses without margins. The second round (2 buffers, 119 hold buffers,
121 wires destroyed) was stopped by the machine's memory limit in the router's first
iteration, at 14.5 GB. The router needed 15.8 GB in the first round.

==================================  ==============  ==================
Partition                           freeze          first round
==================================  ==============  ==================
worst setup slack                   +14.8 ps        -31.3 ps (10 ends)
worst hold slack                    +1.5 ps         +10.0 ps
data pins over 75 ps                23              8
clock pins over 75 ps               14              14
router violations                   0               0
cells added                         --              155
stage time, 4 threads               --              53 min
==================================  ==============  ==================

New cells kept apart, and a pass-through for a pin without access
------------------------------------------------------------------

Legalization now keeps one site clear on each side of every new or resized cell
(``set_placement_padding -instances``), and the stage runs ``repair_design`` once more after
hold repair. Both rounds below ran at 07c0d13 from copies of routed databases, at 4 threads
beside other runs.

The top, from the balanced scratch layout (``top_clock_balance``, frozen partition views):
19 buffers on 18 transition misses and 43 hold buffers, 61 wires redrawn, and the router
reached 0 violations in one attempt (419, 98, 2, 2, 0), in 44 minutes::

                                             before                         after
    worst setup slack (ps)                   24.1                           6.7
    worst hold slack (ps)                    -13.5                          9.9
    hold endpoints failing                   10                             0
    data pins over the transition limit      20                             0
    worst transition                         wire43678/A 119.1 ps
    router violations                        0                              0

The partition of the current RTL (``partition_forward``): 15 buffers on 11 transition misses,
setup repair back to +0.4 ps estimated, no hold buffer, 14 wires destroyed. The router went
from 469 to 252 violations and then stopped in its third iteration on the same pin as before::

    [ERROR DRT-1231] Pin u_cfg.coef_active\[36\]$_SDFF_PN0_/D does not have access point

The pin's own wire was destroyed and the router's second attempt began again from 721
violations; it was stopped there. The pin is on an untouched scan flop among old cells, so the
padding does not reach its cause. When a pin stays without access after its net has been
rerouted, the stage now passes the routed database on unrepaired, says so in its report
(``repair not routed``) and leaves the misses to sign-off, where they are listed.

Port buffers at placement
-------------------------

At the freeze the top's output ports ``res_data[147]`` and ``scan_out[42]`` were driven by
buffers that the placer's timing repair had inserted on the port wire (``place29408``, which
stood 158 um from its pin once placed, and ``place30673``, 127 um north of its pin), and
``scan_out[44]`` to ``scan_out[47]`` by port buffers that global placement had left about
150 um from their pins. The flow now marks the wire between each port and its buffer
dont_touch from ``buffer_ports`` on, so that no repair inserts a buffer there or removes the
port buffer. After global placement each port buffer is moved to its pin, and once legal it is
fixed (FIRM). Marking the buffers themselves dont_touch is not possible, because the resizer
stops on a net that loads a dont_touch cell (RSZ-3006).

The top was placed again at 26af1a4 from the freeze's scan stage, and both placements were
timed with the same partition views:

=====================================  ==========  ==========
Placed top, SS, ``func_aged``          freeze      port buffers at their pins
=====================================  ==========  ==========
ports over 75 ps                       8           0
pins over 75 ps                        130         132
worst setup slack (ideal clocks)       -10.3 ps    +15.2 ps
=====================================  ==========  ==========

The worst port was ``res_data[147]`` at 264 ps. The pins left over the limit are inside the
core (the worst ``wire40247/A`` at 175 ps). The clock stage and the routing of this placement
have not been run.

Not checked
-----------

No sign-off run has read a repaired layout, and fill, extraction and the hand-off views have
not been run on one. The pass-through without repair has not been exercised on a real level,
because neither freeze layout is free of misses. The 14 clock-tree pins of the partition are
left to the clock stage.
