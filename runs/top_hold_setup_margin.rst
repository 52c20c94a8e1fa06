Setup margin in the repair stage's hold repair
==============================================

On the top rebuilt without the hold margin on ``res_ready`` (runs/top_res_ready.rst), the repair
stage still put a hold buffer on the worst setup path into the packer, now behind
``res_ready``'s first gate (``_19855_``), and the paths passed by only 0.1 ps. The hold endpoint
behind that gate is ``u_pack.u_port.g_skid.skid_valid``, which reads +8.4 ps of hold at FF on
the routed database before repair, under the stage's margin of 10 ps.

Run
---

The repair commands of the stage (``repair_design``, then ``repair_timing -hold`` with a margin
of 10 ps, then ``repair_design``) were run on that top's routed database with its extracted
parasitics, with the flow's constraints, and timed with placement estimates for the changed
nets, as the stage does before legalization and routing. Three variants, each at four threads:

=====  =============================================  ============  ==============================
Run    Change                                         hold buffers  ``res_ready`` setup after (ps)
=====  =============================================  ============  ==============================
A      none (the stage as in ec788e3)                 79            -5.8
B      ``res_ready`` input delay 455 ps in the flow   79            +16.2 (+31.2 without the 15)
C      ``repair_timing -hold -setup_margin 15``       61            +31.2
=====  =============================================  ============  ==============================

Setup on those paths read +31.2 ps before repair in every run. After repair the worst hold was
+10.0 ps and the worst setup of the top -7.1 ps, on other paths, in every run. Run A put the same buffer as the routed run (``hold45919``, 48.0 ps at SS
aged) and left the paths at -5.8 ps in the flow's own timing, so hold repair does not hold setup
at zero without a margin. In run C the hold endpoints were repaired further down their paths::

    [INFO RSZ-0046] Found 82 endpoints with hold violations.
        final |       2 |      61 |            0 |    +0.0% |  10.007 |   0.000 | u_desc_route...
    [INFO RSZ-0032] Inserted 61 hold buffers.

Fix
---

Run C was taken (e0cde50), because it covers every path that hold repair can reach and not only
``res_ready``. The clock stage and global route keep their hold repair as it was. The partition's
repair stage had nothing to repair in the last builds, so the partition is not expected to
change. The routed result of the change is that of the next ``make signoff``; nothing after the
repair commands was run here.
