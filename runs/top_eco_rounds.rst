Second round of the top's repair stage
======================================

The top repaired in ``top_eco_access`` kept one data pin over the transition limit after its
repair stage::

    wire36127/A                            75.00   75.95   -0.95 (VIOLATED)

The net into that pin was drawn by the repair itself, and the repair had judged it on a wire
estimated from placement. Its routed wire came out longer than the estimate. The stage read the
miss from the extracted parasitics after routing but did not repair it.

Fix
---

From eade57f the repair stage goes round again while data pins stay over the limit and the
router has left no violations. The next round starts in a new session from the database that
the round before it routed (kept as ``9_eco_1.odb``), reads that database's own extracted
parasitics, and repairs and routes again, up to three rounds. Only the first round uses the hold
margin, so a later round adds no hold buffers where hold already passes. Each round's reports
are kept with the round's number in their names.

Round two was run by hand at four threads on a copy of the repaired top of ``top_eco_access``
(``ECO_ROUND=2``, outside make)::

    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    [INFO RSZ-0033] No hold violations found.
    [INFO FLW-0075] 1 cells new, resized or moved (1 added), 1 wires destroyed

The router took six passes over the die for that one net (127, 57, 57, 4, 4, 0 violations), in
2,386 s for the whole round.

=====================================  ============================  ============================
Figure, flow constraints               after round one               after round two
=====================================  ============================  ============================
worst setup slack                      -5.6 ps, 17 endpoints         -5.6 ps, 16 endpoints
worst hold slack                       +6.4 ps                       +6.6 ps
data pins over 75 ps                   1 (``wire36127/A`` 76.0 ps)   0
router violations                      0                             0
=====================================  ============================  ============================

The worst setup paths are ``scan_in[13]`` into channel 1, timed in the flow 30 ps later than in
the modes that sign-off reads, and ``res_ready`` into the packer (-3.1 ps with the flow's
constraints). The final stage, ``signoff`` and the flat timing check were not run on this copy.
The full build of the stage is in ``release_1_2``.
