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
