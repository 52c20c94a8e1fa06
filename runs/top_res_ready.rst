Top without the hold margin on res_ready
========================================

Release 1.2's top missed setup by 4.1 ps from ``res_ready`` into the packer, through a 36 ps
hold buffer (``hold45902``) that the repair stage had put on ``res_ready`` itself. The flow
timed the hold of ``res_ready`` from an input delay of -30 ps, where its paths read +2.7 ps
against the repair's margin of 10 ps. Timed in ``func`` at FF without that margin, on the same
routed database before repair, they read +43.0 ps. Commit ec788e3 leaves ``res_ready`` out of
the margin.

Run
---

The top of release 1.2 was built again from its placed database (``6_place``) with that SDC,
outside make: clock stage and global route at four threads, detailed route, repair stage and
final at eight. The partition is that of release 1.2.

================================  ============================  ============================
Figure                            release 1.2                   ``res_ready`` without margin
================================  ============================  ============================
clock stage hold buffers          1,366 at 662 endpoints        1,363 at 660 endpoints
global route setup / hold (flow)  -1.0 / +10.1 ps               -1.0 / +10.1 ps, TNS -4.6 ps
repair stage, hold buffers        78 (round one)                79
repair stage rounds               restart, then two rounds      one round, 1,846 s
final setup / hold (flow)         -5.7 / +6.7 ps                -9.8 / +9.5 ps
================================  ============================  ============================

The final database was timed with the sign-off modes' constraints, extracted parasitics, all
corners in one session (a script of the session's own, not ``signoff``). On release 1.2's top
the same script reads -3.9 ps where ``signoff`` read -4.1 ps.

============================  ==================  ==================
Mode                          setup, worst        hold, worst
============================  ==================  ==================
``func_aged``                 +0.1 ps             +9.5 ps
``func``                      +37.4 ps            +10.5 ps
``shift_aged``                +517.3 ps           +9.5 ps
============================  ==================  ==================

Result
------

The buffer left ``res_ready``'s own net, but the repair stage put one on the net after its
first gate instead, which still feeds the worst setup path::

     20.0  984.7 ^ input683/Y (BUFx3_ASAP7_75t_SL)
     29.0 1013.7 ^ place35208/Y (BUFx24_ASAP7_75t_L)
     25.1 1038.8 v _19855_/Y (NOR2x2_ASAP7_75t_SL)
     45.6 1084.4 v hold45919/Y (BUFx2_ASAP7_75t_R)
     ...
      0.1   slack (MET)

The worst setup path moved to ``u_pack.u_port.out_data[140]`` and passes by 0.1 ps, which is
within the 0.2 ps between this script and ``signoff``. The change is therefore not enough by
itself. The hold endpoint behind ``_19855_`` needs the 10 ps margin of the repair stage, and
the repair takes the slack of the setup path for it because setup on ``res_ready`` has no
margin in the flow while the new buffer's wire is estimated from placement. A setup margin on
``res_ready`` in the flow, so that hold repair keeps the buffer off the shared net, is the next
step; it has not been run. ``signoff``, flat timing and the transition checks were not run on
this top.
