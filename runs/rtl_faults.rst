Faults of the release 1.4 RTL
=============================

Three faults of the RTL of release 1.4 were found at the ports after its layout, and mended in
one change of the RTL (6e07564, def68fb and 04aa4ee). Each fault has a test that fails on the
release 1.4 RTL and passes on the mended one. The tests were run on the present testbenches with
the RTL files of e17a0df (the RTL of release 1.4) in place of the mended ones.

SPAN and SEED of a held first bin
---------------------------------

The interface specification (Channel registers) captures SPAN and SEED into a group when its
first bin is accepted. A first bin whose estimate set is busy was accepted at the partition's
port and then waited in the input unit's skid buffer, and the input unit took SPAN, SEED and
the COUNT checks from the channel registers only when it took the bin out. The descriptor queue
captured FIRST and COUNT at the same moment. At the block the bin could also wait in the top's
bin slices. A write made after the bin was accepted therefore applied to the held group. With
COUNT 1 rewritten to 31, the held one-bin group gave the first of 31 points, saturated, instead
of one point.

Mend. Each skid entry carries the 40 bits of SPAN and SEED values (FIRST, COUNT - 1, the two
COUNT checks, the offset limit and SEED) that stood when its bin left the port register, and the
group's start, checks, positions, pattern and the queue's capture use those of its first bin.
At the block the register port holds a write of a channel's SPAN or SEED at its step 0 until the
bins that the top held for that channel at that step have entered the partition. The top counts
them in ``in_top`` (three bits a channel) from registered pulses of the bin port and of the
partition port. Step 0 ends four ``clk`` edges after the request's ``reg_clk`` edge at the
earliest, and the count lags the bin port by two edges, so every bin accepted before ``reg_req``
rose is counted. The acknowledge of such a write can therefore wait while the result stream is
held; other accesses are not held.

bin_ready after a group of one bin
----------------------------------

A group of one bin starts and ends in one cycle, and ``bin_ready`` fell for one cycle after it
whenever the other set was busy, also when no descriptor stood behind it. Two one-bin groups on
sets A and B with no third descriptor gave ``bin_ready`` low at one edge. Mend: the drop also
requires a second complete descriptor in the queue whose group would be accepted with the
present SPAN (``next_accept`` in ``prb_input``).

The register port's decision on the asynchronous core reset
-----------------------------------------------------------

The synchronizer of ``rst_n`` into ``reg_clk`` is cleared by ``rst_n``, and its output fed the
register port's decision in its idle state directly, about 80 flops with separate next-state
logic. A fall of ``rst_n`` close to the ``reg_clk`` edge that first sees a core-domain request
could reach some of them before the edge and others after it. With ``request`` from the core
branch and the rest from the local one, no later core-domain access was acknowledged. With
``port_state`` from the core branch, no later access was. Mend: a ``reg_clk`` flop with no
clear registers the synchronizer's output, and the decision and STATUS.CORE_RESET read that flop
alone.

Tests
-----

=========================================  ==============================================
Test                                       On the release 1.4 RTL
=========================================  ==============================================
``prb_channel_tb`` run ``registers``       ``BENCH FAIL (41 errors)``
``prb_channel_tb`` run ``framing``         ``BENCH FAIL (1 errors)``
``prb_top_tb`` run ``registers``           ``BENCH FAIL: 50 errors in registers``
tests/reset_spread/run.py                  5 of 10 splits hang the port, exit 1
=========================================  ==============================================

The first error of each::

    ERROR cycle 4801: group 9 point 1442: expected 2d6098ea (mask ffffffff), seen 2d6098ca
    ERROR cycle 6814: bin_ready low at 1 of 25 edges after two groups of 1-bin symbols with no group behind them, first at edge 3 after the first group's first bin
    ERROR lane 2 group 7 point 23: expected 1fd14f82 (i 509 q 335 first 0 last 0 slot 0 tag 1 sat 0), seen 1dc066a2 (i 476 q 102 first 0 last 1 slot 0 tag 1 sat 0)
    RESET SPREAD FAIL: 5 of 10 cases hang or misanswer the register port, first request from the core branch, the rest from the local one: SCRATCH write after the core reset: no reg_ack within 64 reg_clk cycles

The partition bench stops at its first failing case, so the other held-bin cases (SPAN and SEED
written one to six cycles after the transfer) were each run alone on the release 1.4 RTL with a
temporary selector, and each failed. On the mended RTL every run of both benches passes, and
tests/reset_spread/run.py passes its ten splits.

The spread test simulates two copies of the reset and register-port RTL in Icarus, one with
``rst_n`` falling just before the edge and one just after, and copies chosen decision flops from
one into the other right after the edge. On the mended RTL both copies hold the same decision
flops after that edge, because the decision reads the registered state, so every split passes.

Mutants. On the mended RTL the top's mutant check left one survivor, a constant bit inverted in
``queued >= 2`` of ``next_accept`` (so ``queued >= 3``) in ``u_channel4``. The partition bench
caught it, the block bench did not, because its one-bin case ran on channel 3 only. The block
bench's ``features`` run now holds the bins accepted after a one-bin group, while the next group
waits for its set, to six on channel 3 and five on channel 4 (interface specification, Groups).
With the mutant applied by hand to every channel it fails::

    ERROR one-bin group: channel 3 accepted 7 bins after the previous group's last bin while the next group waits for its set, over 6
    ERROR one-bin group: channel 4 accepted 6 bins after the previous group's last bin while the next group waits for its set, over 5

and on the RTL as it is, the top's mutant check with the new check catches 30 of 30 and 20 of 20
in control logic.

Repair stage
------------

The first build of the mended partition stopped in the repair stage, which had one hold miss
to repair (-0.7 ps on a scan input, ``u_descq.g_entry[1].g_record[3].slot[2]``)::

    [INFO RSZ-0032] Inserted 1 hold buffers.
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place7641/Y' and net 'net7640' at grid (76095, 127965): found route to 1 pins, expected 5

Hold repair leaves the global routes as the parasitics source, as setup repair does, and no
partition before had needed it. The stage now sets placement estimates again after its hold
repair (2087500). The rebuilt stage inserted the one buffer, rerouted the partition (266
violations after the first pass, 0 after the sixth) and finished.
