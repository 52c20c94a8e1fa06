Setup after the repair stage's transition repair
================================================

The build at b55f694 (runs/trunk_guides.rst) failed the top's aged setup on ``res_ready`` into
the packer by 4.0 ps. The repair stage's commands were replayed on that build's routed top with
its extracted parasitics and the flow's constraints, timed with placement estimates for the
changed nets as the stage does (a probe, six threads). The first ``repair_design`` alone took
the packer's paths from +28.3 to +2.5 ps::

    before:                        u_pack.u_port.out_data[61]$_DFFE_PP_/D   28.3 (MET)
    after first repair_design:     u_pack.u_port.out_data[27]$_DFFE_PP_/D    2.5 (MET)

It fixes transitions without looking at setup, and on this route it put the BUFx16f
``wire45826`` with 47 loads on the ready fanout. Hold repair keeps 15 ps of setup slack, but
only on what it lengthens itself.

Fix
---

A setup repair with sizing moves only (``repair_timing -setup -sequence
"sizeup,vt_swap,swap"``) after the stage's last transition repair adds no net, so it needs no
new global route for anything but the resized cells' own nets. On the probe, with a margin of
0 ps it repaired only the scan inputs that the flow times with 30 ps more input delay (8 cells,
worst +0.5 ps), and left the packer at +2.5 ps. With a margin of 15 ps it resized 45 cells
(29 up, 16 to a faster threshold voltage), took the flow's worst setup to +15.1 ps and the
packer's paths to +19.8 ps, and left hold at +10.0 ps.

The stage now runs that repair where ``ECO_SETUP_SIZING`` gives the margin, 15 ps at the top.
The stage with it was run on a copy of the b55f694 top's routed database at eight threads:

=================================  ============================  ============================
Figure (flow constraints)          b55f694 build                 with ``ECO_SETUP_SIZING=15``
=================================  ============================  ============================
round 1, cells new or resized      107 (107 added)               131 (107 added)
round 1, router violations         716, 115, 116, 0              901, 120, 116, 0
round 1, setup / hold after        -9.2 / +8.4 ps                +9.4 / +6.6 ps
round 1, data pins over 75 ps      0                             1 (``wire35789/A``, 77.0 ps)
round 2                            not run                       1 buffer, 9 resized, 0 left
final, setup / hold                -9.2 / +8.4 ps (round 1)      +12.9 / +6.3 ps
stage time                         1,609 s                       3,844 s (two rounds)
=================================  ============================  ============================

Both layouts went through the final stage and ``signoff run --only slack,electrical`` on a
scratch configuration of those files, with the partition of the b55f694 build. The database of
round 1 passed setup and hold in every mode and corner, and failed transitions only on the pin
that round 2 repairs::

    PASS  slack        72 of 72 items passed, 1435 s
    FAIL  electrical   21 of 25 items passed, 1434 s
            fail slew/func/SS: 1 pins over; worst wire35789/A 0.07704 ns (at most 0.075)

Aged setup at SS read +12.6 ps (``res_ready`` into ``u_pack.u_port.out_data[61]``, -4.0 ps in
the build), func +48.7 ps, and hold +9.6 ps at FF (+10.8 ps fresh), as in the build. The
database of round 2, the stage's own result, passed both::

    PASS  electrical   25 of 25 items passed, 1388 s
    PASS  slack        72 of 72 items passed, 1389 s

with aged setup at SS +13.5 ps (``res_ready`` into ``u_pack.u_port.out_data[53]``), func
+48.9 ps, shift_aged +516.2 ps, hold +10.0 ps, and no data pin over 75 ps (worst
``place28748/A``, 74.9 ps).

The change went into the flow with the trunk guides widened at the top (6607580). Not run on
these layouts: ``signoff`` in full, flat timing, the layout check after the stage. A
``make signoff`` from an empty folder at that commit is the next run. ``make ci`` passed on a
clean clone of 6607580 with an empty HOME (10 passed, 0 failed, about 15 minutes).
