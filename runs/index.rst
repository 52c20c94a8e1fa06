Runs
====

Each row is a run of the flow that decided something. Slack is at the SS corner in the
``func_aged`` mode (OCV and aged derates, 30 ps setup uncertainty) with placement parasitics
and ideal clocks, as the flow's own report ``reports/6_place_func_aged_slow.rpt`` gives it.
From the clock tree on, slack is the flow's own at SS (setup) and FF (hold) with propagated
clocks, and in the routed rows with extracted parasitics. DRC is the detailed router's count.
The timing reports' row gives the worst of both levels, and the data pins over 75 ps at SS.

=========================  ===========  =====  ================  ========  ========  =========  ========  ===  ========================
Run                        RTL          Level  Stage reached     WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Size
=========================  ===========  =====  ================  ========  ========  =========  ========  ===  ========================
`trial_placement`_         uncommitted  part.  placement         -134.5    -9,108.5  --         --        --   24,939 cells
`taps`_                    d70d180      part.  synthesis         --        --        --         --        --   35,309 cells
`taps`_                    88bce40      part.  synthesis         --        --        --         --        --   30,524 cells
`partition_place`_         d70d180      part.  placement         +3.2      0.0       --         --        --   56.0% utilization
`partition_place`_         88bce40      part.  placement         -0.9      -1.2      --         --        --   53.3% utilization
`top_global_place`_        79cc4c9      top    global placement  --        --        --         --        --   15,042 cells
`top_global_place`_        428530f      top    placement         +13.4     0.0       --         --        --   26,437 cells
`partition_cts`_           8af207e      part.  global route      -2.1      -3.0      +10.0      0         --   38,492 cells, 56%
`partition_route`_         11b405b      part.  sign-off run      +6.3      0.0       +1.9       0         0    38,649 cells, 55.6%
`top_route`_               82ba532      top    GDS               -10.0     -10.0     -1.6       0         0    top and 8 partitions
`top_supply_rows`_         11b405b      top    placement         +8.5      0.0       --         --        --   VSS estimate 2.1%
`top_scan_ports`_          11b405b      top    placement         +8.5      0.0       --         --        --   147 slew misses
`top_clock_trunk`_         11b405b      top    global route      +0.5      0.0       +2.2       0         --   pins 320-335 ps
`partition_freeze`_        11b405b      part.  sign-off run      +14.8     0.0       +1.5       0         0    39,672 cells, 52.3%
`top_freeze`_              11b405b      top    sign-off run      +22.9     0.0       -1.7       0         0    34,879 cells
`partition_gatesim`_       11b405b      part.  gatesim, power    --        --        --         --        --   59.6 mW, 0.24% drop
`timing_freeze`_           11b405b      both   timing reports    +14.8     0.0       -1.7       --        --   144 data slews
`top_pin_middles`_         11b405b      top    global route      +1.2      0.0       +10.1      0         --   VDD drop 1.49%
`partition_clock_nets`_    11b405b      part.  global route      +3.2      0.0       +15.9      0         --   clock pins 55.2 ps
`partition_clock_nets`_    11b405b      part.  global route      +4.2      0.0       +16.0      0         --   clock pins 68.7 ps
`routed_repair`_           11b405b      top    placement         +15.2     0.0       --         --        --   0 ports over 75 ps
`routed_repair`_           11b405b      part.  routed repair     -31.3     -115.2    +10.0      --        0    155 cells added
`routed_repair`_           11b405b      top    routed repair     --        --        --         --        36   router stopped
`partition_clock_tree`_    a55d355      part.  clock tree        -1.4      -5.0      +14.7      --        --   spread 53.4 ps
`top_clock_balance`_       0b7f5c8      top    GDS (scratch)     +14.8     0.0       -0.8       0         0    flat skew 92.8 ps
`partition_forward`_       0b7f5c8      part.  sign-off run      -18.9     -61.4     +5.4       0         0    30,922 cells, 53.1%
`routed_repair`_           0b7f5c8      top    routed repair     +6.7      0.0       +9.9       --        0    62 cells added
`routed_repair`_           0b7f5c8      part.  routed repair     --        --        --         --        --   router stopped, DRT-1231
`partition_repair_order`_  0b7f5c8      part.  global route      -27.1     -377.6    +10.4      0         --   4 transition misses
`partition_repair_order`_  0b7f5c8      part.  clock tree        -1.4      -4.9      +14.3      --        --   roots halfway, 53.0 ps
`partition_repair_order`_  0b7f5c8      part.  sign-off run      +11.0     0.0       +2.4       0         0    30,922 cells, 0 slews
`release_1_0`_             0b7f5c8      top    detailed route    +0.2      0.0       +10.1      0         3    3 shorts on M7
`release_1_0`_             83bef53      both   sign-off run      +11.0     0.0       -6.9       0         3    top FAIL, part. OPEN
`partition_clock_eco`_     2cd0bc4      part.  repair stage      -6.2      -10.0     -3.5       --        0    13 clock pins over 40 ps
`top_strap_gap`_           2cd0bc4      top    detailed route    -1.3      -1.3      +10.0      0         0    M7 shorts cleared
`partition_leaf_reach`_    2b6fcdb      part.  sign-off checks   +0.9      0.0       +5.8       0         0    clocks pass, 61.6 ps SS
`partition_leaf_reach`_    uncommitted  part.  detailed route    --        --        --         0         459  wide trunk, stopped
`top_reset_leaf`_          2b6fcdb      top    sign-off run      +5.0      0.0       +9.3       0         0    0 slews, crossings pass
`partition_pass`_          8f836bd      part.  sign-off run      +0.9      0.0       +6.0       0         0    SIGNOFF PASS
`partition_leaf_reach`_    uncommitted  part.  detailed route    --        --        --         0         49   11 nets wide, Rect Only
`top_pass`_                29f50a9      top    sign-off run      +10.7     0.0       +6.0       0         0    SIGNOFF PASS
`timing_rebuild`_          29f50a9      both   timing reports    +0.9      0.0       +6.0       --        --   0 data slews, flat -6.4
`partition_cts_hold`_      uncommitted  part.  global route      +16.1     0.0       +13.9      0         --   5,596 hold buffers
`top_flat_margins`_        586447d      top    repair stage      -5.5      -5.5      -9.9       0         0    GRT-0703, stopped
`top_flat_margins`_        5ad58b1      top    GDS               -2.6      -5.1      +7.7       0         0    flat setup, hold pass
`top_clock_sizing`_        uncommitted  top    global route      -3.5      -10.4     +0.5       0         --   clock pin 71.7 ps
`top_clock_sizing`_        uncommitted  top    global route      -1.0      -4.0      +10.1      0         --   register moved, 45.9 ps
`top_clock_sizing`_        a376e15      top    detailed route    -5.2      -5.2      -10.7      0         0    branch 10 at 45.9 ps
`release_1_1`_             5ad58b1      both   sign-off run      +0.9      0.0       +5.8       0         0    part. PASS, top FAIL
`timing_release`_          5ad58b1      both   timing reports    +0.9      0.0       +5.9       --        --   0 data slews, flat pass
`top_clock_transition`_    uncommitted  top    final             -16.3     -23.1     +8.6       0         0    sizing, clock 44.0 ps
`top_eco_access`_          fa6f3ab      both   repair stage      --        --        --         0         421  stopped, top not routed
`top_eco_access`_          uncommitted  top    final             -5.6      -20.6     +6.4       0         0    restart, flat +2.0 ps
`top_eco_rounds`_          eade57f      top    repair stage      -5.6      -18.2     +6.6       0         0    round 2, 0 data slews
`release_1_2`_             eade57f      both   sign-off run      -4.1      -18.2     +5.8       0         0    part. PASS, top FAIL
`top_res_ready`_           ec788e3      top    final             +0.1      0.0       +9.5       0         0    sign-off modes, probe
`top_hold_setup_margin`_   ec788e3      top    repair stage      -7.1      --        +10.0      --        --   61 hold buffers, est.
`release_1_3`_             e0cde50      both   sign-off run      +0.9      0.0       +5.8       0         0    both levels PASS
`timing_release_1_3`_      e0cde50      both   timing reports    +0.9      0.0       +5.9       --        --   0 data slews, flat pass
`trunk_guides`_            uncommitted  part.  sign-off checks   +2.0      0.0       +6.5       0         0    trunk 28.5 um, -0.4 ps
`trunk_guides`_            uncommitted  top    detailed route    --        --        --         0         0    trunk 49.8 um off
`trunk_guides`_            b55f694      both   sign-off run      -4.0      -18.3     +5.8       0         0    top FAIL, clock 43.1 ps
`top_eco_sizing`_          6607580      top    sign-off checks   +12.6     0.0       +9.6       0         0    round 1, 1 slew over
`top_eco_sizing`_          6607580      top    sign-off checks   +13.5     0.0       +10.0      0         0    round 2, 0 slews
`partition_clock_twins`_   uncommitted  part.  clock stage       +0.5      0.0       +14.9      --        --   clock 70.0 ps, B
`partition_ndr_cap`_       uncommitted  part.  detailed route    -7.9      -13.8     +6.3       0         0    238 hold buffers
`release_1_4`_             c38f164      both   sign-off run      +0.9      0.0       +5.8       0         0    both levels PASS
`timing_release_1_4`_      c38f164      both   timing reports    +0.9      0.0       +5.9       --        --   0 data slews, flat pass
`rtl_faults`_              2087500      part.  repair stage      +22.9     0.0       +5.1       --        0    1 hold buffer, rerouted
`release_1_5`_             919722e      both   sign-off run      +13.8     0.0       +5.1       0         0    top PASS after --record
`timing_release_1_5`_      919722e      both   timing reports    +13.8     0.0       +6.9       --        --   0 data slews, 7 clock
`leaf_drivers_trunk`_      uncommitted  top    clock stage       +1.1      0.0       +9.3       --        --   clock pin 41.5 ps est.
`leaf_drivers_trunk`_      uncommitted  part.  sign-off run      +20.5     0.0       +1.9       0         0    widened, clock 54.3 ps
`leaf_drivers_trunk`_      uncommitted  top    repair stage      +13.8     0.0       +7.6       --        0    trunk 35.3 um off
`leaf_drivers_trunk`_      uncommitted  part.  repair stage      +22.9     0.0       +5.1       --        0    trunk 79.9 um off
`release_1_6`_             ba298f0      both   sign-off run      +13.7     0.0       +5.1       0         0    both levels PASS
`timing_release_1_6`_      ba298f0      both   timing reports    +12.9     0.0       +7.1       --        --   0 data slews, 2 clock
`clock_repeaters`_         06f60d4      part.  repair stage      +18.9     0.0       +4.0       --        0    2 repeaters, clock 43.3
`clock_repeaters`_         uncommitted  part.  repair stage      +18.9     0.0       +4.0       --        0    1 repeater, skew 56.2 ps
`release_1_7`_             06f60d4      both   sign-off run      +15.8     0.0       +4.0       0         0    both levels PASS
`timing_release_1_7`_      06f60d4      both   timing reports    +5.5      0.0       +4.0       --        --   0 data slews, 0 clock
`clock_repeaters`_         e185a5b      part.  repair stage      +18.9     0.0       +4.0       --        0    eight threads, as trial
`release_1_8`_             e185a5b      both   sign-off run      +18.4     0.0       +4.0       0         0    both levels PASS
`timing_release_1_8`_      e185a5b      both   timing reports    +18.4     0.0       +4.0       --        --   0 data slews, 0 clock
=========================  ===========  =====  ================  ========  ========  =========  ========  ===  ========================

.. _trial_placement: trial_placement.rst
.. _taps: taps.rst
.. _partition_place: partition_place.rst
.. _top_global_place: top_global_place.rst
.. _partition_cts: partition_cts.rst
.. _partition_route: partition_route.rst
.. _top_route: top_route.rst
.. _top_supply_rows: top_supply_rows.rst
.. _top_scan_ports: top_scan_ports.rst
.. _top_clock_trunk: top_clock_trunk.rst
.. _partition_freeze: partition_freeze.rst
.. _top_freeze: top_freeze.rst
.. _partition_gatesim: partition_gatesim.rst
.. _timing_freeze: timing_freeze.rst
.. _top_pin_middles: top_pin_middles.rst
.. _partition_clock_nets: partition_clock_nets.rst
.. _routed_repair: routed_repair.rst
.. _partition_clock_tree: partition_clock_tree.rst
.. _top_clock_balance: top_clock_balance.rst
.. _partition_forward: partition_forward.rst
.. _partition_repair_order: partition_repair_order.rst
.. _release_1_0: release_1_0.rst
.. _partition_clock_eco: partition_clock_eco.rst
.. _top_strap_gap: top_strap_gap.rst
.. _partition_leaf_reach: partition_leaf_reach.rst
.. _top_reset_leaf: top_reset_leaf.rst
.. _partition_pass: partition_pass.rst
.. _top_pass: top_pass.rst
.. _timing_rebuild: timing_rebuild.rst
.. _partition_cts_hold: partition_clock_stage_hold.rst
.. _top_flat_margins: top_flat_margins.rst
.. _top_clock_sizing: top_clock_sizing.rst
.. _release_1_1: release_1_1.rst
.. _timing_release: timing_release.rst
.. _top_clock_transition: top_clock_transition.rst
.. _top_eco_access: top_eco_access.rst
.. _top_eco_rounds: top_eco_rounds.rst
.. _release_1_2: release_1_2.rst
.. _top_res_ready: top_res_ready.rst
.. _top_hold_setup_margin: top_hold_setup_margin.rst
.. _release_1_3: release_1_3.rst
.. _timing_release_1_3: timing_release_1_3.rst
.. _trunk_guides: trunk_guides.rst
.. _top_eco_sizing: top_eco_sizing.rst
.. _partition_clock_twins: partition_clock_twins.rst
.. _partition_ndr_cap: partition_ndr_cap.rst
.. _release_1_4: release_1_4.rst
.. _timing_release_1_4: timing_release_1_4.rst

.. _rtl_faults: rtl_faults.rst
.. _release_1_5: release_1_5.rst
.. _timing_release_1_5: timing_release_1_5.rst
.. _leaf_drivers_trunk: leaf_drivers_trunk.rst
.. _release_1_6: release_1_6.rst
.. _timing_release_1_6: timing_release_1_6.rst
.. _clock_repeaters: partition_clock_repeaters.rst
.. _release_1_7: release_1_7.rst
.. _timing_release_1_7: timing_release_1_7.rst
.. _release_1_8: release_1_8.rst
.. _timing_release_1_8: timing_release_1_8.rst
