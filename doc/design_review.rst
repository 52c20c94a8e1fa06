Design review
=============

The plan was checked before design work by working concrete cases through it: area and pin
counts against the floorplan, timing budgets across the level boundary and the corners, the
clock and power plans, and the design's own hazards. Each row gives the failing case, its
severity, the fix now in the specification or the reason
for none, and the test or run that covers it. Rows R1 to R10 come from the first reading and
rows S1 to S5 from a second reading of the fixed plan. The case of S5 did not hold, and its row
gives the reason. Rows C1 to C4 come from the routed layouts at RTL freeze, where the flat
timing, the gate simulation and the IR drop analysis found faults of the plan. Rows D1 to D3
are faults of the RTL of release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Bins 0 and 1 of one word arrive a cycle apart. Bin 1 is read before bin 0 is written,
       and bin 0 has left the write stage by bin 1's add, so bin 0's value is lost. With a
       gap of two cycles, bin 1 reads the bank in the cycle of bin 0's write.
     - high
     - Forwarding from the write stage, a two-entry history of older writes and the bank
       write buffers, compared at read issue and registered. A same-word match skips the
       read.
     - ``prb_channel_tb`` run ``forwarding`` (every first mod 8, counts 1 to 8, gaps of 0 to
       4 cycles). The assertion in ``prb_accumulate`` that no bank is read and written in one
       cycle.
   * - R2
     - Span first 64, count 1,915, R = 2. The writes of bins 1,976 and 1,977 (bank 0,
       word 247) fall in the cycles in which bins 64 and 65 (bank 0, word 8) are read. Any
       count that is not a multiple of 8 collides for some first subcarrier.
     - high
     - A one-word write buffer for each bank, inside the forwarding compare. The bin stream
       never stalls.
     - ``prb_channel_tb`` run ``banks`` (all 64 combinations of first mod 8 and count mod 8
       at R = 2, and the case above), and ``prb_top_tb`` run ``features`` (first mod 8 of 0 to 7
       with count mod 8 of 2 to 4 on every channel, in both sets).
   * - R3
     - Eight modems, R = 1, symbols back to back. The second group's first point waits for
       the first group's 15,360 points, about 13,000 cycles, and the third group finds no
       free set.
     - high
     - The throughput and latency figures are stated for a group whose predecessor's points
       have left, as in the field, where a symbol lasts over 20,480 cycles. Back to back,
       only data and back-pressure are specified.
     - The ``workload`` runs of both benches against the goals ``bench_group_cycles``,
       ``bench_latency_cycles`` and ``bench_symbol_cycles``, and ``prb_top_tb`` run
       ``stress``.
   * - R4
     - A read of a channel register has its acknowledge in the ``reg_clk`` synchronizer
       when ``rst_n`` clears the held read data, so the port acknowledges with zero. An
       access made while ``rst_n`` is low never completes.
     - high
     - The core side of the handshake is reset only by ``reg_rst_n``. While the core is in
       reset, the register port answers core-domain accesses itself and sets RESET_ACCESS.
     - ``prb_top_tb`` runs ``core_reset`` (``rst_n`` at each phase of an access, accesses
       during core reset and right after it) and ``reg_reset`` (``reg_rst_n`` at each phase,
       an access in its first cycle).
   * - R5
     - A header for eight modems, three modem beats, then a core reset. The fourth modem
       beat is taken for a header and the link never realigns. A modem offset beyond the
       span has no comb points, and repeated offsets give one modem another's bins.
     - high
     - A kind field on every beat, and the router drops modem beats until a header after a
       core reset. The partition rejects a descriptor unless M is at most S and the offsets
       are distinct and below S and COUNT, and counts the rejected group.
     - ``prb_channel_tb`` runs ``descriptors`` (stray and incomplete descriptors, every
       rejected field combination) and ``reset``, ``prb_top_tb`` runs ``descriptors``,
       ``features`` (every rejected combination) and ``traffic_reset``.
   * - R6
     - R = 1 at full rate. A coefficient update of about 16 register writes straddles a
       group start, and a SPAN write changes a group in flight.
     - medium
     - SPAN and SEED are captured into the group's queue entry at its first bin. The shadow
       table is copied at interpolation start only with APPLY set, which then clears.
     - ``prb_channel_tb`` runs ``registers`` (SPAN, SEED and coefficients rewritten during a
       group) and ``random`` (``+seed=1`` and ``+seed=2``).
   * - R7
     - Registering every partition port on the top's side takes about 207 flops a
       partition, 1,656 in all, and the block's port registers 505 more. Three ``clk``
       chains of 500 cannot hold them, because the ``reg_clk`` flops need a chain of their
       own.
     - medium
     - Eight top chains (seven on ``clk``, one on ``reg_clk``) and 104 scan ports. The top
       has 3,399 flops on ``clk``, about 486 a chain, and 89 on ``reg_clk``, and a partition
       about 4,250 flops, about 355 in each of its 12 chains.
     - The chain check of scripts/check_floorplan.py and the scan shift simulation through
       every chain.
   * - R8
     - The kit's ``fakeram_256x64`` model ORs write data into the old word, starts unknown
       and drives its output unknown after a cycle without ``ce_in``. A first-repetition
       write leaves unknown bits, and a read-data register that loads every cycle loses its
       word in a stall.
     - medium
     - The project's simulations use a model of the macro with plain overwrite and the same
       pins. The read-data registers load only in the cycle after a read.
     - The four-state reset simulation and the scan shift simulation with that model
       (tb/models/fakeram_256x64.sv), and ``prb_channel_tb`` run ``stalls``.
   * - R9
     - 250 ps of top trunk and 300 ps in a partition are 599 ps with the aged late clock
       derate of 1.09, and an 85 ps skew split becomes 93 ps.
     - medium
     - Insertion and skew are read at SS with the aged clock derate on every arrival. The
       budgets are 230 ps at the top and 270 ps in a partition (545 ps aged against 600),
       and 55 ps of skew in a partition and 25 ps between partition pins (87 ps aged
       against 100).
     - An insertion and skew script of the project's own on the routed design, at both
       levels and flat. It has not run on the routed design yet. The sign-off run of the
       partition alone reads 232 ps mean arrival and 53 ps skew, aged.
   * - R10
     - The reset tree releases the top's bin slices a cycle or more before the partitions,
       so ``bin_ready`` rises while the logic behind it is still in reset.
     - medium
     - Each bin port slice is held in reset until its partition has raised ``bin_ready``,
       and the descriptor port until every partition has raised ``desc_ready``. The ready
       outputs are masked by their reset synchronizers from the moment ``rst_n`` falls.
     - ``prb_top_tb`` runs ``core_reset`` and ``traffic_reset``. Every run of that bench
       checks that ``bin_ready``, ``desc_ready`` and ``desc_space`` are low while ``rst_n``
       is low.
   * - S1
     - A write waits in a bank's buffer, and a later bin of the same word, forwarded from
       the buffer, writes the word directly. The buffer then retires its older copy over
       the newer word.
     - high
     - A direct write of the buffered word cancels the buffered copy, and a waiting write of
       the same word replaces it, so a buffer never retires stale data.
     - ``prb_channel_tb`` run ``banks`` (spans of 3, 11, 35 and 203 bins at R of 2 to 8, and
       the bank collisions of R1 and R2), and the accumulator schedule proof
       (model/accumulate_schedule.py).
   * - S2
     - Bins arrive with no descriptor queued, so it was not said what becomes of them. After
       a core reset, a new descriptor could start its group in the middle of the symbols of
       a group sent before the reset.
     - high
     - Bins with no group waiting are accepted and dropped, groups start only at
       ``bin_first``, the scheduler sends each descriptor before its group's first bin, and
       after a core reset it sends none until earlier groups' symbols have ended.
     - ``prb_channel_tb`` runs ``framing`` (bins without a descriptor and between symbols)
       and ``reset``.
   * - S3
     - A register-port reset made the router drop modem beats until a header, which left a
       partition with half a descriptor while the scheduler carried on.
     - high
     - Only the core reset makes the router drop beats. In the partition, a header before
       all M modem beats discards the incomplete descriptor, counts it and releases its
       queue entry.
     - ``prb_channel_tb`` run ``descriptors``, ``prb_top_tb`` runs ``descriptors`` and
       ``reg_reset``.
   * - S4
     - A header for a channel whose queue is full holds ``desc_ready`` low for up to a
       group's time, so the descriptors of the other channels wait and their bins are
       dropped.
     - medium
     - Each channel's queue space is shown on ``desc_space``, and the scheduler offers a
       header for a channel only while its bit is high.
     - ``prb_top_tb`` run ``descriptors`` (channel 5 full while the others go on), and the
       check in every run of that bench that ``desc_space`` follows the free entries.
   * - S5
     - The clock insertion delay (545 ps aged) taken from the result stream's output budget
       leaves 976.6 - 440 - 30 - 545 = -38 ps.
     - none, did not hold
     - No fix. The case does not hold, because the port budgets count from the mean clock
       arrival at the block's registers, so insertion delay is not charged to them. The
       chip balances its neighbours' clocks to that arrival.
     - The sign-off timing check of the port budgets on the design with its clock tree,
       and an insertion and skew script of the project's own. Neither has run yet, because
       no clock tree is built.
   * - C1
     - At freeze the top's register tree was built from the clock port beside the trunk. Its
       registers were clocked from 397 to 547 ps at SS aged and the partitions' flops from
       about 480 to 556 ps, so flat skew read 158.9 ps against 100 and flat setup missed by
       29.8 ps from ``res_ready`` into the packer.
     - high
     - One clock structure for the block: an H-shaped trunk of equal stages to the eight
       partition pins, and the top's registers on branches taken off the trunk beside each
       column tap, each branch delayed until its registers arrive at the partitions' mean
       flop arrival (Clock tree in the specification).
     - ``scripts/flat_timing.tcl`` on the routed netlists of both levels, all four modes at
       SS and FF (skew, insertion, setup and hold), and the sign-off clocks check at the top.
   * - C2
     - Each partition draws about 60 to 90 mW through the top's grid. Charged to the freeze
       layout, the top read 7.43% VDD and 6.01% VSS against its 2% share, worst at the
       partitions' centres.
     - high
     - The top's grid is sized from the partitions' current (Power in the specification).
     - The sign-off IR check of the top with each partition charged its workload power.
   * - C3
     - The core reset tree's flops in ``prb_reset`` had no reset. From a random or all-ones
       start the partitions and the top's logic left power-up out of reset for the three
       edges that ``rst_n`` takes to pass the tree, and the partitions' assertions fired
       (gate simulation of the top failed every run).
     - high
     - ``rst_n`` clears every flop of the core reset tree. The tree's inputs are still low
       when ``rst_n`` rises, so the release needs no recovery timing.
     - ``prb_top_tb`` runs ``power_up`` from all ones and from a random start (both fail on
       the old RTL), and the sign-off gate simulation of the top.
   * - C4
     - A span of 9 bins or fewer put the interpolator's first read on the word of the last
       bin, which waited for that bin's write. The first point then left 18 cycles after the
       last bin at the partition (23 at the block), against 17 (22).
     - medium
     - The interlock forwards the add stage's write data to that read instead of waiting for
       the SRAM write (Forwarding in the specification).
     - ``prb_channel_tb`` run ``latency`` (spans of 1 to 9 bins against 17 cycles, fails on
       the old RTL), ``prb_top_tb`` run ``features`` (every group of the short spans on every
       channel against 22 cycles, fails with the forward turned off) and the accumulator
       schedule proof with forwarded reads.

   * - C5
     - With ``rst_n`` clearing the tree flops (C3), the flop that resets the top's own logic
       took the AND of three tree stages. The raw reset then reached a register whose input
       is logic rather than a register of its own clock, which the crossing rules read as
       the first stage of a synchronizer with over 200 loads.
     - medium
     - That flop takes the branch flop of the top's own logic alone (the leaves of channels
       0 to 3 and 4 to 7 take the north-row and south-row branches). The AND added nothing
       once every tree flop is cleared by ``rst_n``, because the branch flop is the last of
       the three to rise.
     - The sign-off crossing check of the top (failed on the layout of release 1.0, passes
       on the netlist synthesized from the new RTL), and ``prb_top_tb`` runs ``power_up``,
       ``core_reset`` and ``traffic_reset``.

   * - D1
     - With COUNT 1, a group's first bin (both flags set) is accepted and waits in the input
       unit's skid buffer for its set, which stays busy while ``point_ready`` is low. SPAN
       is written with COUNT 31 one to six cycles after the transfer. The group took the new
       FIRST and COUNT and gave the first of 31 points, saturated, in place of one point. At
       the block the same held for a first bin waiting in the top's bin slices, and for
       SEED.
     - high
     - Each skid entry carries the SPAN and SEED values that stood when its bin left the
       port register, and the group uses those of its first bin. At the block the register
       port holds a channel's SPAN and SEED writes until the bins accepted ahead of them
       have entered the partition (Group start and Register port and its crossing in the
       specification).
     - ``prb_channel_tb`` run ``registers`` (SPAN and SEED written one to six cycles after a
       held first bin), and ``prb_top_tb`` run ``registers`` (the same at the block on two
       channels, with ``res_ready`` raised while the write waits).
   * - D2
     - ``rst_n`` falls so that it reaches the register port's decision at the ``reg_clk``
       edge that first sees a core-domain request. The synchronized core reset fed about 80
       flops of that decision directly, so some could take the core branch and others the
       local one. The port then either left its request standing, after which no later
       core-domain access was acknowledged, or waited for an acknowledge that never came,
       after which no access was. Only ``reg_rst_n`` freed it.
     - high
     - A ``reg_clk`` flop without a clear registers the synchronizer's output, and the
       decision and STATUS.CORE_RESET take the core reset from it alone (Register port and
       its crossing in the specification).
     - tests/reset_spread/run.py, in CI (the decision's flops given the outcomes of the old
       and the new reset value at one ``reg_clk`` edge, in ten splits).
   * - D3
     - Two groups of one bin (COUNT 1, M 1, S 1, R 1) on sets A and B in consecutive
       cycles, no third descriptor, then bins without flags every cycle. ``bin_ready`` was
       low at one edge after the second group, although no group waited for a set.
     - medium
     - After a group of one bin, ``bin_ready`` falls only when a second complete descriptor
       stands behind that group's, its group would be accepted and its set is busy
       (Estimate sets in the specification).
     - ``prb_channel_tb`` run ``framing`` (two groups of one-bin and of two-bin symbols
       with no group behind them).
