Guastalla-PRB specification
===========================

Guastalla-PRB separates the OFDMA probe symbols of up to eight cable modems on an upstream
channel and estimates each modem's channel on every active subcarrier of that channel. The
modems of a probe group transmit together, each on its own staggered subcarrier comb and at
its own power. The block removes the probe's BPSK pattern, assigns every FFT bin to its modem,
scales it by the modem's power setting, accumulates the repetitions of the group, and
interpolates each modem's comb to the full span with a short real kernel. The estimates leave
as tagged 12+12-bit points for the pre-equalization engine.

The block serves eight channels at a core clock of 1.024 GHz (976.5625 ps), ten times the
102.4 MHz sample rate, in the ASAP7 PDK, and closes with aged timing for a fifteen-year
service life. It has two levels:

* ``prb_channel`` serves one channel. It is hardened once and placed eight times, and it
  contains eight ``fakeram_256x64`` SRAMs, which hold the two estimate sets.
* ``prb_top`` holds the register port, the descriptor router with its queue-space counts, the
  result packer, the spine pipelines between the partitions and the block's edges, and the
  reset tree.

The ports, formats, arithmetic, registers and resets are specified in the interface
specification, and this document does not repeat them. It gives the
structure behind them, the timing and the physical plan.

The RTL was frozen at commit 11b405b, with ``TAPS`` = 3, and so was the partition's outline
(a core of 113.616 x 181.440 um, a die of 115.344 x 183.600 um, derived under Floorplan). Two
faults that the benches found after the freeze changed the RTL at 0b7f5c8: the core reset
tree had no reset of its own, and a short span missed the partition's latency (design review,
cases C3 and C4). A later change to the RTL is made as an ECO: a patch that the build applies to
a copy, with a sign-off configuration of its own.

Release 1.8 is commit e185a5b, built by ``make signoff`` from an empty build folder. Both levels
pass ``signoff``, and the project's flat timing check passes. The design is not yet signed off,
because the project's layout check fails on pieces of clock trunk below the trunk layers; the
verdicts and the misses left open stand in the README and in the run record Release 1.8. Release
1.7 (commit 06f60d4) passed ``signoff`` at both levels and failed the flat timing check on the
skew inside a partition. Releases 1.3 (commit e0cde50), 1.4 (commit c38f164) and 1.6 (commit
ba298f0) passed ``signoff`` at both levels too. Release 1.5 (commit 919722e) failed the record
check at the top and passed once the record was renewed, and releases 1.0 (commit 83bef53), 1.1
(commit 5ad58b1) and 1.2 (commit eade57f) did not pass it at the top.

Partition prb_channel
---------------------

Units
~~~~~

Bins flow from the bin port through the input unit and the accumulator into the store, and
from the store through the interpolator and the result unit to the point port. The descriptor
queue and the channel registers feed the units.

====================  ======================================================================
Module                Function
====================  ======================================================================
``prb_input``         Framing, position count, pattern LFSR, modem assignment by position
                      mod S, and scaling by the modem's power setting in two product stages.
``prb_accumulate``    Read-modify-write of the store at one bin per cycle with forwarding
                      and a one-word write buffer for each bank. It never stalls.
``prb_store``         The eight SRAMs as set A and set B of four banks each, their input
                      registers, the read-data selects and the interpolator's read port with
                      its interlock.
``prb_interpolate``   Read sequencer, comb point queue, tap window and the multiply-add
                      pipeline. One point per cycle for each modem of the group in slot order.
``prb_result``        Shift, saturation and tag, and the two-entry output buffer of the point
                      port.
``prb_descq``         Beat framing, descriptor checks, the queue of three descriptors, the
                      state of the two estimate sets and the ``desc_free`` pulses.
``prb_cfg``           Channel registers, shadow and active coefficient tables, counters.
``prb_sram``          Wrapper of ``fakeram_256x64``.
``prb_clock_gate``    Wrapper of the kit's ICG cell ``ICGx1_ASAP7_75t_L``.
====================  ======================================================================

``TAPS`` is a parameter of ``prb_channel`` (3 by default, 3 to 5 accepted) and is passed to
``prb_interpolate`` and ``prb_cfg``. At TAPS 4 and 5 a group whose first modem has offset 0
leaves one cycle later, up to 18 cycles after its last bin at the partition's ports, so the
block's 22 cycles hold at TAPS 3. Every partition output comes straight from a flop, and
every input is captured in a flop before any logic, except ``point_ready``, which drives the
load enable of the output buffer, and ``rst_n``, which the top registers. The partition's
reset is synchronous, and no flop in the partition has an asynchronous reset, because the
kit's scan flops have none.

Pipeline
~~~~~~~~

The table gives the registers that a bin passes, counted in clock edges from its transfer at
the bin port (edge 0), with the work done in the cycle before each edge.

=====  ===========================  ===========================================================
Edge   Register                     Work in the cycle before
=====  ===========================  ===========================================================
0      bin port registers           transfer at the pins
1      input stage 1                bin taken from the port register or the two-entry skid
                                    buffer, group start and end, position, subcarrier index,
                                    comb residue and pattern state
2      input stage 2                modem match of the residue against the descriptor's
                                    offsets, power setting selected, pattern sign applied
3      input stage 3                three partial products of the 15-bit value by 4-bit slices
                                    of the power setting
4      accumulator port (``acc_``)  partial products summed and shifted right by 10
5      accumulator read stage,      read issue: compare with the three bins ahead, bank
       SRAM input registers         command
6      accumulator data stage       the SRAM samples the read
7      read-data register           SRAM output selected by bank
8      write-data register, SRAM    source selected, half replaced or added with saturation,
       write-data register          other half carried
9      (SRAM)                       the SRAM samples the write
=====  ===========================  ===========================================================

A bin's read is sampled at edge 6 and its write at edge 9, three edges apart, because every
SRAM input comes from a register and every SRAM output is registered before use. The read-data
register loads only in the cycle after a read, since the macro's output is undefined after a
cycle without ``ce_in``.

Store
~~~~~

A store point is 16+16 bits, I in the upper half, and one 64-bit word holds two points.
Subcarrier *k* (11 bits) is held in bank *k*\ [2:1] (``u_sram_a0`` to ``u_sram_a3`` for set A,
``u_sram_b0`` to ``u_sram_b3`` for set B), at word *k*\ [10:3], in half *k*\ [0] (bits 31:0 for
half 0, bits 63:32 for half 1). One set therefore holds a whole 2K FFT, and two consecutive
subcarriers share a word. The macro has no write mask, so every write carries the current
value of the word's other half.
Words that a group never writes keep whatever they held, which is harmless, because the
interpolator reads only comb points and every well-formed symbol of the group writes them.

Forwarding
~~~~~~~~~~

Between a bin's read at edge 6 and its add, the bins in the three stages ahead of it write
their words at edges 6, 7 and 8, which its read cannot see. At read issue the bin's set and
word are compared with the read, data and add stages, and the match is registered, so the add
cycle only selects. The sources, youngest first, are:

1. the write-data register, which holds the new word of the bin one stage ahead,
2. the first history register, the word of the bin two stages ahead,
3. the second history register, the word of the bin three stages ahead,
4. otherwise the read-data register.

The path from the read-data register through the select and the 16-bit add to the write-data
register is one cycle. A bin that matches a forwarding source issues no SRAM read, which also
keeps it from reading a bank in the cycle in which an older bin writes the same word.

Bank write buffers
~~~~~~~~~~~~~~~~~~

A bank is single-ported and the accumulator's read has priority. A write meets a read of
another word of the same bank at the wrap from the end of the span to its start when R is 2
or more (span first 64, count 1,915, R = 2 is one case), and after gaps in the bin stream. The
write then waits in the bank's one-word buffer. Its data stays in the bank's SRAM write-data
register, which the read does not use, while ``buf_valid`` and ``buf_word`` record the word. The
buffered write retires in the bank's next cycle with neither a read nor a write. The bin stream
is never stalled.

These rules keep a buffer from ever retiring stale data:

* A direct write to the bank ends the buffer entry, because it overwrites the SRAM write-data
  register that holds the buffered data. It can only be a write of the buffered word, which
  took its data from the forwarding path and so already contains the buffered update. An
  assertion checks the word.
* A write of the same word that must also wait replaces the buffered copy, for the same reason.
* While a write waits, no bin reads its word, and no other word of that bank is written,
  directly or through the buffer.

The buffer is therefore no forwarding source. A bin issued while its word waits in a buffer
would break the third rule.

The third rule is a property of the order in which bins visit the banks. Assertions in
``prb_accumulate`` flag any breach of it, and the accumulator schedule proof explores the
schedule exhaustively (`Verification`_).

Interpolator read port and interlock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interpolator reads one comb point per request on the store's read port. A request comes
from a register and is held until it is granted. The accumulator marks a bank busy
(``store_busy``) while the bank's buffer holds a write, while the add stage writes it, and
while the bin at the accumulator port maps to it, whether or not that bin will read. The busy
bits come from registers alone, so the grant does not wait for the issue compare. A request is
granted when its bank is not busy and no bin in the read or data stage writes the same word
(``pend_``), so the accumulator has priority on every SRAM, the retirement of a buffered write
included. The bins in the issue and add stages and the buffered writes need no word
compare, because each keeps its bank busy. The interpolator itself holds its request while the
word matches a bin in input stages 1 to 3. Data returns in order on ``rd_point``, with
``rd_valid`` exactly three cycles after the grant. The interlock lets the interpolator start on
a finished set while the set's last writes are still in flight.

A read may also meet the last write of its own word. When the add stage writes the requested
word and nothing else keeps the bank busy (``store_forward``), the request is granted in that
cycle and the SRAM is left to the write. The read data is then taken from the first forwarding
history register, which holds the written word two cycles after the grant, in the cycle in
which SRAM read data would be selected. No later write of the word can be in flight, because
the read and data stages are compared, a bin at the accumulator port keeps the bank busy and
the interpolator holds its request for the input stages. An assertion in ``prb_store`` checks
that every forwarded read meets the write of its word.

Interpolator
~~~~~~~~~~~~

The read sequencer takes the group's modems in ascending slot order. For each modem it places
the first comb point at FIRST plus the offset and then steps by S, one read per cycle,
until the last comb point. It runs up to five comb points ahead of the output, which is the
depth of the comb point queue, and issues a read only when a place in the queue is reserved
for its data. Read data that returns while the output holds the interpolator waits in the
queue. The sequencer starts on a set while the set is still filling, so its first request is
ready in the cycle after the set's last bin is taken.

The output sequencer holds the tap window, a shift register of TAPS comb points. At the
start of each modem it fills the window with the first comb point. From the next cycle it
emits one point per cycle, and whenever the phase is 0 it shifts in the next comb point in the
same step, which the point's products then use. Position 0 therefore leaves in the cycle after
the fill, and with an offset of 0 it takes the second comb point. With TAPS of 4 or 5 the fill
is followed by TAPS - 2 - floor((TAPS - 1) / 2) priming shifts (one), the last of which also
emits position 0 unless the offset is 0. Past the last comb point the window repeats it, and
before the first comb point it holds copies of the first, which gives the clamp of the
interface specification (section Estimate arithmetic).

The multiply-add pipeline has four stages: the coefficient row selected by phase, the partial
products of each 16-bit comb value by the 4-bit slices of its 12-bit coefficient, the 2 x TAPS
products, and the sum over the taps with the rounding half (2\ :sup:`13`) added. A point
emitted in one cycle reaches the sum register four edges later.

Result unit
~~~~~~~~~~~

The result unit shifts the sum right by 14, saturates each component to 12 bits, builds the
point format of the interface specification and loads the point into the point port register.
Its two-entry output buffer absorbs the cycle in which a fall of ``point_ready`` reaches the
interpolator through the registered ``advance`` signal, which holds every stage of the
interpolator. The result unit also signals the transfer of a group's last point to the
descriptor queue and the counters.

Group sequencing
----------------

The rules seen at the ports are given in the interface specification (sections Descriptors,
Descriptor queue space and Groups). This section gives their reasons and the structure that
implements them.

Descriptors
~~~~~~~~~~~

``prb_descq`` takes descriptor beats through a two-entry skid buffer and builds each
descriptor in one of three entries. A header opens a descriptor, and the field checks are made
beat by beat as the modem beats arrive. The beat counter takes M as written, so a header with M
above 8 still consumes its M modem beats and its group is rejected, and the link stays aligned.
A header that arrives before all M modem beats discards the incomplete descriptor, counts it in
ERRORS, releases its entry with a ``desc_free`` pulse and opens the new descriptor in the same
entry. A modem beat with no open descriptor is dropped and counted. The partition therefore
realigns on the next header, whatever happened upstream. Beats of kind 00 or 11 never reach a
partition from the router, so the partition takes them and does nothing with them, and it
leaves the header's channel field, which the router has used, unchecked. A complete descriptor
joins the queue in order. The check of the offsets against COUNT is made when the group starts,
with the COUNT captured for the group (`Group start`_).

A header waits in the skid buffer only when all three entries are in use and none is open to
be reused. ``desc_ready`` is a flop and falls one cycle later, so the skid buffer also takes the
beat behind the header. A scheduler that keeps the ``desc_space`` rule never sends such a
header, so ``desc_ready`` stays high and every beat is taken in the cycle after its transfer.

The queue holds three groups: the one being interpolated, the one accumulating and the next.
The top counts each channel's free entries and shows them on ``desc_space``, so the partition
has room for every descriptor that the scheduler may send. An entry is released, with one
``desc_free`` pulse, when its group's last point is transferred, when a rejected group's last
bin is taken, or when an incomplete descriptor is discarded. The pulse is registered, and a
count of pending pulses sends on those that fall in one cycle in the following cycles, one a
cycle. An assertion checks that no more than three pulses are ever due at once, so a pulse
comes at most two cycles late.

Group start
~~~~~~~~~~~

The group at the head of the queue starts at the first ``bin_first`` taken after its
descriptor is complete and the previous group has finished accumulating. Groups start only at
``bin_first``, so a group never begins in the middle of a symbol. Bins that arrive while no
group is waiting are accepted and dropped, so a late descriptor costs its group and never
stalls the demodulator. The scheduler must therefore complete each descriptor before its
group's first bin, with the margin that the interface specification sets (16 cycles at the
block's ports, 8 at the partition's), which is more than the design needs (derived):

* At the partition's ports one cycle suffices. The last beat completes the descriptor in the
  cycle after its transfer, and a first bin transferred at the next edge is judged in the cycle
  after that, when the head of the queue already holds the descriptor.
* At the block's ports two cycles suffice. A descriptor beat is transferred at the partition's
  port three cycles after the block's (port slice, distribution register, slice beside the
  partition), and a bin two cycles after (columns 0 and 1) or three (columns 2 and 3). The
  bin gains at most one cycle on the beat, which leaves the partition its one cycle.

After a core reset the scheduler sends no descriptor until the symbols of every group sent
before the reset have ended, or a new descriptor would start its group on the remaining symbols
of a group whose descriptor the reset discarded.

A group takes SPAN and SEED as they stood when its first bin was accepted. Each entry of the
input unit's two-entry skid buffer carries the values (FIRST, COUNT - 1, the COUNT checks and
SEED) that stood when its bin left the port register, and a bin taken straight from the port
register takes the present values. The group's start, its descriptor checks, the position and
pattern of its bins and the descriptor queue's capture of FIRST and COUNT all use the values
carried with its first bin. A write presented on the ``cfg_`` bus in cycle *c* therefore
applies to a first bin transferred at the bin port from cycle *c* + 1 on, however long the bin
then waits for its set. At the block a first bin can also wait in the top's bin slices, where
it carries no values, so the register port holds back a channel's SPAN and SEED writes until
the bins accepted ahead of them have entered the partition (`Register port and its crossing`_).

At the start the partition checks the descriptor with the captured values. A rejected group
takes no set, its R symbols are accepted and dropped, and it is counted. The input unit counts
positions only in the symbols of a started group, accepted or rejected, and against the COUNT
captured for it, so framing is judged there alone.

Estimate sets
~~~~~~~~~~~~~

Each set is in one of four states:

==========  ==============================================================================
State       Entered when
==========  ==============================================================================
free        after reset, or when the interpolator has received the last read of its group
filling     an accepted group's first bin is taken
ready       the group's last bin (of its R-th symbol) is taken
reading     the interpolator issues the group's first read
==========  ==============================================================================

The input unit holds the set for the next accepted group, which a core reset sets to A and each
accepted start toggles, so accepted groups take set A and set B in turn. STATE shows a set as
busy in every state but free. While no group is accumulating and the group at the head of the
queue is accepted but its set is still busy, ``bin_ready`` is held low between groups, and a
first bin that has already entered waits in the input unit's skid buffer, with at most one more
bin behind it. A group of one bin starts and ends in one cycle, before the next descriptor
reaches the head of the queue. After such a group ``bin_ready`` falls only when a second
complete descriptor stands in the queue behind that group's, its group would be accepted (its
descriptor checks and the COUNT checks against the present SPAN), and the set that it would
take is busy. The set is free again well before its group's last point leaves, because the comb
points are read ahead of the output.

Coefficients
~~~~~~~~~~~~

The shadow table is copied to the active table when the output sequencer fills the window for
a group's first modem with APPLY set, so a coefficient update never changes a group part way
through. A write of 1 to APPLY takes precedence over the clear by a copy in the same cycle,
so the request is never lost and the next group copies the table again.

Top prb_top
-----------

Units
~~~~~

====================  ======================================================================
Module                Function
====================  ======================================================================
``prb_regs``          The register port on ``reg_clk``, its crossing into ``clk``, the global
                      registers and the ``cfg_`` bus to the partitions.
``prb_desc_route``    Routes each descriptor to the partition that its header names, and
                      keeps the queue-space count of each channel.
``prb_pipe``          Full-throughput valid/ready register slice, with a skid register so that
                      its ``ready`` comes from a flop, or plain where the next ``ready`` is
                      already a register.
``prb_pack``          Merges the eight point streams into the 256-bit result word.
``prb_reset``         Reset synchronizers and the registered reset tree.
``prb_sync``          Wrapper of the two-flop synchronizer.
====================  ======================================================================

Register port and its crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The host side of ``prb_regs`` runs on ``reg_clk``. It answers ID and STATUS itself. For a
core-domain address it holds the access in ``reg_clk`` registers and raises a request, which
a two-flop synchronizer brings into ``clk``. The core side samples the held access two edges
later, makes it in six steps and raises an acknowledge, which a second synchronizer brings back
to raise ``reg_ack`` with the held read data. The held access and the held read data are stable
while the handshake is in flight and are qualified by it, so they cross without synchronizers.
They, the request and acknowledge, and the two resets are the only crossings in the block, and
each is bounded to one ``clk`` period in the top's constraints.

=====  =========================================================================
Step   Core side of an access
=====  =========================================================================
0      held access sampled, and a SPAN or SEED write held here for earlier bins
1      first register stage of the ``cfg_`` bus
2      second register stage, the access is presented at the partitions
4      ``cfg_rdata`` returns from the addressed partition
5      read data registered beside the partition, then held, acknowledge raised
=====  =========================================================================

The ``cfg_`` bus has two register stages, a shared one in the middle of the spine and a set
beside each partition, because a partition can be 400 um from the register port. The register
that drives a partition's ``cfg_wdata`` also takes its ``cfg_rdata``, as each bus is zero
outside its own cycle of the access, and the eight are ORed into the held read data. SCRATCH
and DROPPED are held on the core side.

The partition reads the register in step 3, about six ``clk`` cycles after the request has
risen on ``reg_clk``, and a write takes effect at the end of that step. A read therefore returns
the value that the register holds well inside the handshake.

A write of a channel's SPAN or SEED is held on the core side until the bins of that channel
that the block's bin port accepted before the write reached the core side have entered the
partition, where they carry the register values (`Group start`_). The top counts each channel's
bins in its bin slices between the bin port and the partition, and the held write goes out once
that many bins have been transferred into the partition. The count is taken in step 0, at
least four ``clk`` edges after the request's ``reg_clk`` edge, and lags the bin port by two
edges, so it includes every bin accepted before ``reg_req`` rose. ``reg_ack`` then rises as for any
other write. The acknowledge can therefore wait for as long as the channel's earlier bins are
held in the top, for example while the result stream is held and the next group waits for its
set. No other access and no read is held, but the port takes one access at a time, so an access
raised after such a write waits behind it.

The core side of the handshake is reset only by ``reg_rst_n``, synchronized into ``clk``, so a
core reset never clears read data in the middle of an access. After that reset the core side
takes a request only once it has seen the synchronized request low. A ``reg_rst_n`` pulse
shorter than a ``reg_clk`` cycle can leave the old request standing after the core side has
left reset, and it would otherwise be carried out a second time. ``rst_n`` is synchronized into
``reg_clk``, and while the core is in reset the host side answers core-domain accesses itself,
as the interface specification states (section Resets). The synchronizer is cleared
asynchronously by ``rst_n``, so a ``reg_clk`` flop without a clear registers its output once
more. The port's decision in its idle state and STATUS.CORE_RESET take the core reset from that
flop alone, so every flop of the decision sees one value and the port never hangs. The flop
shows a fall of ``rst_n`` from the first or second ``reg_clk`` edge after it and a rise from
the third or fourth. The decision is made at the first edge that sees ``reg_req``, which gives
the two and four cycles of the interface specification (section Resets).

Descriptor router and queue space
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router takes beats through the descriptor port's slice and sends each header, and the
modem beats after it, to the partition named in the header, in order. A distribution register
in the middle of the spine, with one valid bit for each partition and shared data, feeds a skid
slice beside each partition, which drives the partition's ``desc_`` inputs.
Only a core reset makes the router drop modem beats until the next header. A register-port
reset does not touch the router, because dropping beats then would leave a partition with half
a descriptor while the scheduler carries on. Beats of kind 00 or 11 are dropped and counted in
DROPPED.

Each channel has a count of free queue entries. It is 3 after a core reset, falls by one for
each header for that channel accepted at the descriptor port, and rises by one for each
``desc_free`` pulse, which is registered twice on its way from the partition. ``desc_space[i]``
is registered and high while the count, including a header accepted at the previous edge, is
above zero, so a pulse shows on ``desc_space[i]`` three cycles after it is high at the
partition. The scheduler offers a header for channel *i* only while ``desc_space[i]`` is high.
Without that rule, one header for a full channel would hold the shared link until that
channel's current group had left, up to 16,000 cycles, and the groups of the other seven
channels would lose their bins meanwhile. A header offered against the rule takes the count
below zero, and the space returns only after the extra entry has been released as well.

Spine pipelines
~~~~~~~~~~~~~~~

Each channel's bins enter through a skid slice at the west edge, which is the block's bin port
register, and reach the partition through a skid slice beside its pins. Its points leave
through a skid slice beside the partition's pins and enter the packer at the east head. The
partition's ``ready`` thus reaches only the slice beside it. The columns farther from an edge
get one more slice, a plain one, on that side of the spine:

==========  ==================  ===================  ====================
Column      Channels            Bin slices           Point slices
==========  ==================  ===================  ====================
0 and 1     0, 1, 4, 5          2                    2 and the packer
2 and 3     2, 3, 6, 7          3                    1 and the packer
==========  ==================  ===================  ====================

Every channel thus has the same latency at the top. Every ``ready`` that the top drives toward
a partition or the block's ports comes from a flop, the block's ``bin_ready`` through the
reset mask of `Reset tree`_.

Packer
~~~~~~

``prb_pack`` places each lane's point, or zero, in its 32 bits of the result word, and loads
the word into the result port's skid slice whenever any lane holds a point and the slice has
room. Every lane's ``ready`` is the slice's registered ``ready``, so each lane moves on its own
and sustains one point per cycle while ``res_ready`` is high. ``res_ready`` reaches only that
slice.

Reset tree
~~~~~~~~~~

``prb_reset`` holds five two-flop synchronizers, each cleared asynchronously by its reset
port: ``rst_n`` into ``clk`` twice (one for the north strip and the tree, one for the west
edge) and into ``reg_clk``, and ``reg_rst_n`` into ``reg_clk`` and into ``clk``. The core reset
then passes a root flop, three branch flops (north row, south row and the top's own logic) and
one leaf flop for each partition, each placed next to the logic that it releases. ``rst_n``
clears every tree flop too, so the partitions and the top's own logic enter reset as soon as
``rst_n`` falls, from power-up on, whatever state the tree's flops start in. Both leave reset at
the same edge, five ``clk`` edges after ``rst_n`` rises, so the top's reset covers every cycle
in which a partition is in reset, even for a short pulse. The tree's inputs are still low when
``rst_n`` rises, so its release needs no recovery timing. The top's leaf takes the branch flop
of the top's own logic alone, so that ``rst_n`` reaches no flop whose input is logic.

``bin_ready`` is masked by the west edge's synchronizer, and ``desc_ready`` and ``desc_space``
by the north strip's, so all three fall as soon as ``rst_n`` falls, ahead of the tree.
``res_valid`` falls two edges later. Each bin port slice is then held in reset until its
partition has raised ``bin_ready``, and the descriptor port slice and ``desc_space`` until every
partition has raised ``desc_ready``. No bin or descriptor is therefore accepted while the logic
behind it is in reset.

Throughput and latency
----------------------

These figures hold for a group without framing errors whose predecessor's last point has left
before the group's last bin, with ``res_ready`` or ``point_ready`` held high. They are derived
from the RTL.

Throughput. The input unit and the accumulator take one bin per cycle with no stall, so a
1,920-bin symbol is accepted in 1,920 cycles. The interpolator emits one point per cycle. A
group of eight modems over 1,920 subcarriers is 8 x 1,920 = 15,360 points. Each modem after
the first costs one cycle without a point (the fill), because the read sequencer has its first
comb points queued already. With TAPS = 3 a modem at offset 0 costs nothing more. The group's
last point therefore leaves 15,360 - 1 + 7 = 15,366 cycles after its first point, that is at
most 22 + 15,366 = 15,388 cycles after its last bin at the block's ports. That leaves over 600
cycles of the 16,000. The partition's workload run measures 14 + 15,366 = 15,380 cycles at the
partition's ports.

Latency. With TAPS = 3 the group's first point leaves 12 cycles after its last bin at the
partition's ports and 17 at the block's, against 17 and 22, when the first reads find their
banks free:

=====  ========================================================================
Edge   Step, from the last bin's transfer at the partition's bin port
=====  ========================================================================
0      bin port register
1      the last bin is taken, the set becomes ready
2      first read loaded into the request register
3      read granted, SRAM input registers loaded
4      the SRAM samples the read
5      first comb point returns
6      window filled
7      position 0 emitted, coefficient row selected
8      partial products
9      products
10     sum
11     point port register
12     the point is transferred at the point port
=====  ========================================================================

A first offset of 0 costs nothing, because position 0 then needs only the second comb point,
which returns in the cycle after the first.

The top adds two edges on the bin path of columns 0 and 1 and three on the point path (the
partition-side slice, one spine slice and the result port slice), and three and two for
columns 2 and 3, so five in every column. The first point thus leaves 12 + 5 = 17 cycles after
the last bin at the block's ports. Of the block's 22 cycles the specification gives 17 to the
partition and the remaining 5 to the top.

The interpolator can reach its first point so soon only because it starts on the finished set
while the set's last writes are in flight, behind the interlock. The first comb points lie at
the start of the span, written long before the last bin, so the interlock's word compare holds
them only for short spans. There the first read can fall on the word of the last bin. It is
held while that bin is in the read and data stages and is granted in the bin's add stage with
the forwarded word, so the first point leaves 17 cycles after the last bin. A read that waited
for the SRAM write would take 18. The busy banks delay more spans, by less. A first read waits
while its bank is busy with the set's last bins, and so can the second read for a first offset
of 0. The cost was measured by simulating the partition's RTL for FIRST 0 to 7, COUNT 1 to 48
and 1,913 to 1,920, and FIRST 2,044 with COUNT 1 to 20, S of 1 to 8 and every first offset,
with every position of the span stored, one symbol and the bins back to back:

====================  ================================  ==================================
COUNT                 Last bin to first point           Worst case
====================  ================================  ==================================
1                     17 cycles                         every case
2 to 9                12 to 17 cycles                   first comb point in the last bin's
                                                        word (FIRST 0, COUNT 3, S = 3,
                                                        first offset 2)
10 to 48              12 to 16 cycles                   FIRST 0, COUNT 10, S = 8, first
                                                        offset 0
1,913 to 1,920        12 to 16 cycles                   FIRST 0, COUNT 1,915, S = 1, first
                                                        offset 0
====================  ================================  ==================================

Random gaps of up to four cycles between the bins of spans of 40 to 48 give the same range. A
span of 49 to 1,912 bins meets the interlock as a span of 41 to 48 with the same FIRST and
COUNT mod 8 does, because only its last bins are still in flight. In the workload (FIRST 64,
COUNT 1,920, S = 8) the figure is 12 to 14 cycles by the first modem's offset, and the workload
run of the partition's testbench measures 14. The partition's 17 cycles and the block's 22
therefore hold for every span.

The condition on the previous group holds in the field. A probe symbol of a 2K FFT lasts over
2,048 samples, that is over 20,480 cycles, so the last bin of a group comes at least 20,480
cycles after the previous group's last bin, while that group leaves within 16,000. With groups
back to back the figures do not hold. Sustained, a partition then takes R/M bins per cycle when
M exceeds R, and ``bin_ready`` holds off a faster source.

Clocks and modes
----------------

``clk`` is the only clock inside a partition. ``reg_clk`` (10 ns, asynchronous to ``clk``)
ends in ``prb_regs`` and ``prb_reset``.

==============  ============  ===========  ===========  ===============
Mode            ``clk``       ``reg_clk``  ``scan_en``  Derates
==============  ============  ===========  ===========  ===============
``func``        976.5625 ps   10 ns        0            OCV
``func_aged``   976.5625 ps   10 ns        0            OCV and aging
``shift``       10 ns         10 ns        1            OCV
``shift_aged``  10 ns         10 ns        1            OCV and aging
==============  ============  ===========  ===========  ===============

``scan_en`` is held by case analysis in each mode, and the flow leaves it free so that hold
repair sees the shift paths too. The aged modes are the functional and shift modes timed with
the aging derates added. They are timing views for the fifteen-year service life, not operating
modes of the chip.

Setup uncertainty is 30 ps and hold uncertainty 8 ps in every mode. The aging derates are added
to the OCV derate, not multiplied with it:

===========================  =========  =========
Derate                       Fresh      Aged
===========================  =========  =========
cells and nets, early        0.95       0.95
cells and nets, late         1.05       1.05
data-path cells, late        1.05       1.11
clock-path cells, late       1.05       1.09
SRAM, early                  0.90       0.90
SRAM data path, late         1.10       1.16
SRAM clock path, late        1.10       1.14
===========================  =========  =========

Setup at SS (0.63 V, 100 C) therefore carries OCV and aging, and hold at FF carries the
late clock derate alone, which acts on the capture side. The SRAM has only a typical view, so
it takes 10% in place of the 5% OCV. The script scripts/aging_derates.py reads the installed
kit's Liberty files and writes these derates and the transition limits (75 ps on data nets,
45 ps on clock nets) into constraints/prb_aging.sdc, which both levels' SDC source. It refuses
any value that would loosen a limit or a derate that the kit states, so it can only tighten,
and its comparison mode checks the committed file and tries the refused cases in tests/cases.

Hold repair keeps 10 ps of margin at the top and 16 ps in the partition. Hold inside a
partition reads 4 to 6 ps worse when the chip is timed flat than in the partition alone, and the
extra 6 ps covers that.

The repair stage on the routed database keeps 15 ps of setup slack on every path that its hold
repair lengthens. Without that margin the stage put a 48 ps buffer on the shared net behind
``res_ready``'s first gate and left the paths into the packer at -5.8 ps. At the top the
stage ends with a setup repair that only resizes cells, up to 15 ps of slack, because its
transition repair does not watch setup either: on one routed top it put a BUFx16f with 47
loads on ``res_ready``'s fanout and took the packer's paths from +28.3 to +2.5 ps.

Two more margins at the top apply in the flow only, for the block timed flat at SS aged. The
partition's plain timing view holds its inside paths without derates, so a path from a top port
into a partition reads better at the top alone than flat. For the partition's scan inputs, each
behind up to ten of the partition's hold buffers, the derates of ``func_aged`` add 27 to 39 ps
inside the partition to the setup check (as measured for the aged views), and ``scan_in[23]``
read +10.7 ps at the top alone against -6.4 ps flat. The flow therefore times the 96 scan
inputs into the partitions with 30 ps more input delay. The flat input reference, the register
nearest the mean arrival of every flop, also has its early arrival up to 21 ps before that of
the top's own reference, so the flow times the hold of the bin and descriptor inputs from an
input delay of -30 ps in place of 0. ``res_ready`` has no such margin, since its paths into the
packer keep 43 ps of hold at FF and the margin only put a hold buffer on its setup path, which
then missed by 4.1 ps in release 1.2. Sign-off and the hand-off constraints keep the budgets
above.

Clock tree
~~~~~~~~~~

``clk`` enters at the middle of the top's north edge. The top's trunk runs south down the
central channel on M7 and along the spine on M6 to each partition's ``clk`` pin, which sits on
M6 at the middle of the partition's port edge. Inside the partition the trunk runs on M5 and
M6 from that pin to the leaf trees. The top's own registers are balanced to the partitions'
insertion delay, so the registers on both sides of a partition port are clocked together.

A clock net is a leaf net if it carries the clock pin of a register, an SRAM or a clock gate.
Every other net of a tree belongs to the trunk, from the clock port down to the inputs of the
last buffers above the leaves (the leaf-cluster drivers, the SRAM clock buffers and any
repeater in front of them). Trunk nets are routed on the level's trunk layers only, apart from
the via stacks and pin stubs of at most 1.14 um at each cell pin. Leaf nets may use every
signal layer.

Insertion delay and skew are read at SS from propagated arrivals with the aged late clock
derate (1.09) on every arrival. The partition's tree comes first: its latest flop may lie
294 ps aged behind its ``clk`` pin, which its freeze tree met at 261 ps. The trunk then takes
what is left of the 600 ps limit, 306 ps aged. Its seven stages at no more than 80 um, each
about 40 ps aged with its wire, fit that. The skew inside a partition is held to 60 ps aged and
between the partition pins to 27 ps, so that the top's registers, balanced to the partitions'
mean flop arrival, keep the block within its 100 ps:

==============================  =========  =========  ===========
Item                            Budget     Aged       Limit
==============================  =========  =========  ===========
insertion, top's trunk          281 ps     306 ps
insertion, inside a partition   270 ps     294 ps
insertion, clock port to flop   550 ps     600 ps     600 ps
skew inside a partition         55 ps      60 ps
skew between partition pins     25 ps      27 ps
skew between any two flops      92 ps      100 ps     100 ps
==============================  =========  =========  ===========

``scripts/flat_timing.tcl`` reads these budgets and the two limits on the routed netlists of
both levels. Clock nets keep the 45 ps transition limit.

The trees are built by the flow's clock stage with LVT buffers (BUFx4 to BUFx12, a BUFx12 at
the root). The trunk layers are M5 and M6 in the partition and M6 and M7 at the top. The tree
builder would give the SRAMs a tree of their own, clocked about 100 ps ahead of the registers
that feed and read them, which costs hold buffers on every SRAM input. The clock stage
therefore takes the SRAM clock pins off the clock net before the tree is built, and afterwards
drives each from a BUFx12 of its own, placed beside the nearest leaf driver of the register
tree and fed from that driver's input, so that the macro's 25 fF pin and its wire stay off the
registers' leaf.

In the partition the tree builder places a buffer at most every 50 um. It sizes its buffers for
the 75 ps data limit, so its branch nets reached their buffers at up to 92.7 ps at SS. The clock
stage takes the driver of every clock pin over 40 ps (with placement wires) one size up, to
BUFx24 at most, and moves a driver that cannot grow once to the median of its loads. A BUFx24
at the ``clk`` pin drives the wire to the tree's root buffer, which the tree builder places
at the middle of the sinks. Repeaters on the long clock wires after the tree was built cleared
the slow pins too, but only some branches took them, and the spread of register arrivals rose
from 53 ps to 119 ps at the clock stage.

The tree builder can also leave a leaf buffer at its branch point, up to 20 um from its
registers, and the leaf then covers that distance on M2 to M4. At both levels the clock stage
moves every leaf buffer that lies more than 5 um outside the box of its registers to their
median, together with the tree builder's dummy loads on its net, so that the distance is
covered by the net above it, which runs on the trunk layers. In the partition no leaf buffer
lies that far out, and at the top ten do, all in the west strip's branch.

The global router keeps most trunk nets on the clock layers but leaves a few runs on M3 and M4.
At global route the flow moves every such run of a trunk net up to M6 (east-west) or M5
(north-south), with via guides at both ends, before detailed routing. At the top it then widens
every guide of a trunk net on the trunk layers by one gcell on each side. A supply strap can
cover every track of a gcell on its layer (the VDD and VSS pair on M6 in the partition, a VSS
strap on M7 at the top), and a guide on such a gcell made the router take the layer below that
runs the same way, for up to 10 um. The partition's guides are not widened. Its widened trunk
ran beside the straps and slowed its clock edges, to 54.3 ps at SS on one pin.

The repair stage's detailed route draws every net with a non-default rule again, even where its
pins and cells are unchanged, and it does not keep such a net to its guides. These are the roots
of the trees and of the gated branches, which the tree builder gives double spacing. For that
route the stage therefore takes the rule off every such net whose wires stand, and puts it back
afterwards.

Once the partition is routed, a level-2 net can still carry its edge over the clock limit to
its farthest loads, with every driver above them a BUFx24 and the wire setting the edge. The
repair stage reads every clock pin at SS from the extracted wires. For each pin over the 45 ps
limit, the loads of its net that lie nearer that pin than the driver are moved to a BUFx24
repeater halfway between the driver and their median, so that each net covers half the
distance. The threshold is the limit itself and not a margin under it. A repeater delays the
registers behind it and advances those on the loads that its net keeps, so it moves the skew
inside the partition at both ends, against a share of 60 ps; a net whose pins all meet the limit
therefore stays whole. The round that inserts repeaters only routes them, and the next round
repairs timing from its own extraction, since the clocks behind a repeater arrive later and the
placement estimates of the split nets do not show the hold misses that follow (into an SRAM's
address pins in the partition).

At the top the tree builder would put the eight partition ``clk`` pins on a macro tree with
leaf wires of almost 400 um, and a register tree built from the port beside a separate trunk
clocked the top's registers from 397 to 547 ps while the partitions' flops saw about 480 to
556 ps (flat, SS, aged). The top therefore builds one structure for the whole block in its clock
stage:

* The trunk. A BUFx24 at the port, BUFx24 stages down the central channel to the middle of the
  spine, then an H along the spine: one stage to the middle of each half and one from there to
  a tap between each column's two ``clk`` pins. No stage is longer than 80 um, and every
  partition pin is seven stages and the same wire length from the port.
* The register branches. The top's registers on ``clk`` are grouped by tile (70 um along the
  spine by 60 um, tiles of fewer than 16 registers joining the nearest larger one). Beside each
  column tap a BUFx12 on the tap's own input net starts the branches of the tiles nearest that
  column. Each branch is a chain of BUFx12 at most 80 um apart to a BUFx12 at the tile's
  centre, below which the tree builder clocks the tile alone.
* Balance. Once the trees stand, the clock stage times the block at SS with the aged clock
  derate and placement wires, and puts BUFx4 delay buffers at the start of each branch until
  its registers' mean arrival is within half a buffer of the partition pins' arrival plus the
  partition's mean flop latency (``PARTITION_CLOCK_LATENCY``, 235 ps, the mean late arrival
  at the partition's 4,266 register clock pins, routed, extracted, SS with the aged clock
  derate).

* Registers on branch nets. The tree builder can hang a register on a net that also drives leaf
  buffers, which makes that net a leaf net, free of the trunk layers. The clock stage moves
  each such register to the nearest leaf net of its tree, so that every branch net is a trunk
  net.

Each interface's port registers sit in the tiles next to their pins (the bin ports on the west
strip, the result port in the east head, the descriptor and register ports in the central
channel), so each port group is clocked from a short branch of its own. Once the trees stand,
the constraints are read again, so that the port budgets count from the measured mean arrival.

Clock gates
~~~~~~~~~~~

``prb_clock_gate`` drives the wide registers that load rarely: in ``prb_descq`` each entry's
header fields, its captured span and its eight modem records, and in ``prb_cfg`` each shadow
coefficient word and the active table. That is 30 gates in the queue and 17 in the registers
(16 shadow words at TAPS = 3 and the active table), 47 in all. Every gate takes ``scan_en`` on
its test enable, and a gated register that needs a reset is also enabled by the reset.

Each gate is placed next to the registers that it drives, so that the branch that it holds
static is short. A clock branch held at one level leaves its transistors under constant bias,
with no recovery phase, so it ages faster than a toggling branch and its delay drifts from the
rest of the tree. The active coefficient table, which loads once a group at most, is the extreme
case. The mechanisms are described in *Aging-Resilient Design of Pipelined Architectures using
Novel Detection and Correction Circuits*, section II, and in *Long-Term and Short-Term
Transistor Aging in Deep Neural Networks: Impact and Mitigation*, section 3.1. How two halves
of a circuit drift apart when one is held under bias and the other is not is discussed in
*Predictive Aging of Reliability of Two Delay PUFs*, sections 1 and 2.

Threshold voltages
~~~~~~~~~~~~~~~~~~

LVT is used for flops, the clock tree and most logic, SLVT only where a path needs it (at most
28% of cells), and RVT for hold buffers.

Port budgets
------------

A port budget is the part of the period that the logic outside the block may use. The budgets
count from the mean clock arrival at the block's registers, as the sign-off timing reads them
(the SDC sets them against ``at_mean_arrival``). The clock tree's insertion delay is therefore
not charged to the port paths, and what is left inside the block is the period less the budget
and the setup uncertainty. The chip's clock distribution must deliver its neighbours' clocks
balanced to that mean arrival (Integration notes, Clocks).

==================================  ======  ========  ====================================
Ports                               Edge    Budget    Left inside the block
==================================  ======  ========  ====================================
``bin_`` (in and out)               west    390 ps    976.6 - 390 - 30 = 556.6 ps
``res_`` (in and out)               east    440 ps    976.6 - 440 - 30 = 506.6 ps
``desc_`` (in and out)              north   490 ps    976.6 - 490 - 30 = 456.6 ps
``reg_`` (in and out, ``reg_clk``)  north   5 ns      10,000 - 5,000 - 30 = 4,970 ps
``scan_`` in the functional modes   south   190 ps    976.6 - 190 - 30 = 756.6 ps
every port in the shift modes               5 ns      10,000 - 5,000 - 30 = 4,970 ps
==================================  ======  ========  ====================================

An output path holds the port register's clock-to-output, the wire to the pin and the output
buffer, and an input path the input buffer, the wire and the first register's setup. Every port
is registered next to its pin (west strip, east head, north strip), so each path is a few cells
long. Had the budgets counted from the clock port, the aged insertion of 545 ps would have left
the result stream 976.6 - 440 - 30 - 545 = -38 ps. The minimum outside delay is zero at every
port, so an input path must be longer than its register's hold time and the 8 ps uncertainty.

Partition ports. Every partition port is registered on both sides of the partition edge, and
the top's registers for every partition port, the descriptor and ``cfg_`` buses included, are
that partition's own and sit in the spine across from its pins. The partition's constraints
give every port 390 ps outside in the functional modes and 5 ns in shift, so a path inside the
partition has 976.6 - 390 - 30 = 556.6 ps, and the top's side covers only the hop across the
spine. The two sides add up to the period only because the top's registers are balanced to the
partitions' insertion delay.

Scan ports. The scan ports carry nothing in the functional modes but are still timed. A chain's
end at a partition's pin on the spine lies about 200 um of buffered wire (about 200 ps aged)
from the block's south edge, which leaves 390 - 200 = 190 ps of the partition's outside budget
to the chip. In the shift modes every port has half the 10 ns period. Chain 103 runs on
``reg_clk``, so its two ports are timed against ``reg_clk``.

Floorplan
---------

Partition
~~~~~~~~~

The partition's core is 1.6 times as high as it is wide, with the port edge short. The
utilization is 52%, counting standard cells, taps and macros over the core of the routed
partition. The outline was fixed at RTL freeze from the routed partition of 11b405b, whose
standard cells (with taps, clock tree and 3,847 hold buffers) took 5,006.7 um\ :sup:`2` and
whose macros took 5,617.9 um\ :sup:`2` (derived):

==================================  =============================================
Item                                Value
==================================  =============================================
cells, taps and macros              5,006.7 + 5,617.9 = 10,624.6 um\ :sup:`2`
core at 52%                         10,624.6 / 0.52 = 20,432 um\ :sup:`2`
width at 1.6:1                      (20,432 / 1.6)\ :sup:`1/2` = 113.0 um
core on the grid                    113.616 x 181.440 um (aspect 1.597)
die with margins                    115.344 x 183.600 um
==================================  =============================================

The width is a whole multiple of 0.432 um (eight sites) and the height of 0.54 um (two rows),
so that the outline stays on the grid when the top mirrors it, and the die adds a margin of
0.864 um in x and 1.08 um in y. Sized from the synthesized netlist alone, the core would come
out about 8% too small, because the clock tree and hold repair add their cells after
placement: the frozen outline holds the synthesized partition at 48.3%. The floorplan check
therefore holds a placed partition to at most 54% and a routed one to 52 +- 2%. The top's
floorplan is built from the partition's abstract, so it follows.

In the R0 orientation the ports are on the south edge, on M5 at every eighth track
(0.384 um). ``clk`` is at the middle of the edge, the bin, descriptor and reset pins west of
it, and the scan, register and point pins east of it, toward the packer. The 234 pins take
about 90 um of the 113.6 um edge. ``clk`` alone is on M6, the top's lower trunk layer, as a
0.192 um piece of the first M6 track.

The SRAMs fill the north half as four columns of two macros, 84 um high. The macro's pins are
all on one long edge (M4), and each column is oriented so that its pins face a logic channel:

========  ====================================  ===========  ======  ================
Column    Position                              Orientation  SRAMs   Pins face
========  ====================================  ===========  ======  ================
0         west edge of the core                 MY           a0, a1  channel L1
1         ends at the core's centre line        R0           a2, a3  channel L1
2         starts at the core's centre line      MY           b0, b1  channel L2
3         east edge, 12 um below the top        R0           b2, b3  channel L2
========  ====================================  ===========  ======  ================

Columns 1 and 2 stand back to back, so each channel is half the width less two macros, about
56.8 - 2 x 16.72 = 23.4 um. The macros keep a halo of 1.08 um in x, and
the hold buffers on the SRAM inputs (about five on each) sit just beyond it, at the channel's
edge. The 12 x 12 um keep-out for the chip's process and aging monitor is the north-east corner
of the partition's die, above column 3. It has a placement blockage and an obstruction to
signal wires on M1 to M6, power straps may cross it, and the rows beneath it are cut. The south
half holds the input, result, descriptor and register logic and the interpolator's
multipliers, close to the ports. Taps stand every 25 um, inside the kit's 30 um rule.

Top
~~~

The partitions stand in two rows of four about a horizontal spine of about 30 um. The north
row (channels 0 to 3, west to east) is placed R0 and the south row (channels 4 to 7) MX, so
every partition's ports face the spine and every keep-out lies at the die's north or south
edge. The top adds an obstruction to signal wires on M7 over each keep-out, so the area is
free of signal wires on M1 to M7. The channels between partitions are 12 um wide and carry no
logic beyond repeaters.

The floorplan script takes the partition's outline from its abstract and builds the die around
it, rounded to 0.432 um in x and 0.54 um in y. With the frozen partition of 115.344 x
183.600 um, the die is (derived):

==================================  ===========================================
Item                                Width or height
==================================  ===========================================
west strip (bin port slices)        16 um
four partitions and three channels  4 x 115.344 + 3 x 12 = 497.4 um
east head (packer, result port)     40 um
core margins                        2 x 1.08 um
die width                           555.552 um
south strip (scan port buffers)     6 um
two rows and the spine              2 x 183.6 + 30 = 397.2 um
north strip (descriptor and         16 um
register ports)
core margins                        2 x 1.08 um
die height                          421.74 um
==================================  ===========================================

The north strip groups the descriptor and register ports over the central channel, between
columns 1 and 2, which carries them south to the spine together with the clock trunk. The pins
are placed at 0.384 um. The bin pins (M4) are centred on the spine, the north row's channels
above its centre line and the south row's below, and so are the result pins on the east edge.
On the north edge (M5) ``clk`` is at the middle, the descriptor pins and ``rst_n`` west of it
and the register pins east of it. On the south edge a partition's scan wires run from its port
edge at the spine down a corridor that can hold repeaters, because a wire over a partition
can have none. Column 0's 48 scan pins lie below the west strip, columns 1 and 2's below the
channels to their west, and column 3's below the east head. The top's own chains end below the
strips and channels that hold their registers, with chain 103 and ``scan_en`` below the
central channel. A corridor's pins alternate between M5 and M3 at 0.192 um, so that up to 53
fit across a 12 um channel (M7 carries supply straps).

Rows keep 1.35 um from a partition, more than the grid's 1.08 um halo, so that the rail of the
row nearest a partition lies under the straps and has its vias (the run record "Top supply
at the spine's edge rows" gives the drop that the closer row showed).

=====  ==========================================================  =======
Edge   Ports                                                       Pins
=====  ==========================================================  =======
north  ``clk``, ``rst_n``, ``desc_``, ``reg_clk``, ``reg_rst_n``,  157
       ``reg_``
west   ``bin_``                                                    256
east   ``res_``                                                    258
south  ``scan_en``, ``scan_in``, ``scan_out``                      209
=====  ==========================================================  =======

Power
-----

A partition routes on M1 to M6. Its grid has M1 and M2 followpins, M5 straps 0.12 um wide and
M6 straps 0.288 um wide, both every 5.4 um, and M5 straps every 2.16 um over each SRAM, which
cross the macro's horizontal M4 supply pins. The M6 straps are the partition's supply pins.

The top routes signals on M1 to M7. Its own cells have the same rails and M5 and M6 straps as a
partition. M7 straps 0.544 um wide join the partitions' M6 pins to the mesh, which has straps
2 um wide every 6.48 um for each rail on M8 (horizontal) and M9 (vertical), 1.24 um apart. The
top's supply pins are its M9 straps. Over each partition the M7 straps follow the partition, as
VSS and VDD pairs 0.072 um apart every 10.8 um, and one pair stands 0.308 um either side of the
middle of the partition's pins. Elsewhere they stand 0.544 um apart every 10.8 um. The vias
above M6 are given an explicit cut pitch, because the default arrays break the kit's via spacing
rules.

The static IR-drop limit of 3% per rail is shared between the levels, because their drops add.
A partition takes 1% and the top 2%, with 3 mW taken for each SRAM (an estimate, since the
macro's model has no power data). The SRAMs alone draw 64 x 3 mW = 192 mW, about 0.9 W/mm2
over the die.

Top grid sizing
~~~~~~~~~~~~~~~

Each partition is charged 88.3 mW, the flow's estimate on the routed partition at TT, and the
top's own cells draw 13.6 mW (the sign-off power run), so the top carries 720 mW, or 1.03 A a
rail at 0.7 V. Of that, 126 mA a rail enters each partition. The top's share of 2% is 14 mV a
rail. The sign-off analysis takes 0.38 ohm per square on M6, 0.401 on M7 to M9, 8.2 ohm a cut
on V6 and V7 and 6.3 on V8. The kit limits M7 to 0.544 um (its width table) and M8 and M9 to
2 um, with 1 um between wide straps.

The drop analysis takes a hardened block's current at the middle of each of its pin shapes,
with the shapes of a rail joined inside the block. A partition's 34 M6 pins of a rail have
their middles 57.672 um from its west edge (52.068 um for the two shortened by the monitor
keep-out), so its 126 mA enters the top's grid along one column, 0.69 mA per um of its
183.6 um height. The grid is sized for that column, not for an even current density.

The drop on the path from a bump to a pin's middle is budgeted as follows. About a fifth of
the current enters through the pair of straps 10.8 um away, so the column carries 0.55 mA per
um (*i*).

=========================  ======================================================  =======
Part                       Estimate                                                Drop
=========================  ======================================================  =======
pin entry                  0.308 um of M6 (0.41 ohm) and a 28-cut V6 array          2.1 mV
                           (0.29 ohm) on each of 34 pins, 100 mA
M7 column                  *i* *s*\ :sup:`2` *r* / 8, with *r* = 0.74 ohm/um and   2.1 mV
                           M8 straps every *s* = 6.48 um
V7 and V8                  a 182-cut V7 array every 6.48 um, 306-cut V8 arrays      0.3 mV
mesh to the bumps          *R* *i* *p* / 4 with *R* = 0.401 x 6.48 / 2 = 1.30 ohm   9.2 mV
                           per square and *p* = 43.2 um, and 1.5 mV of crowding
                           at the bumps, whose three points feed like a disc of
                           3.7 um radius
total                                                                               13.7 mV
=========================  ======================================================  =======

The M8 pitch follows from the M7 column: 2.5 mV allows *s* of up to 7 um, and 6.48 um (twelve
rows) gives 2.1 mV. That leaves 9.5 mV for the mesh, whose term is that of a line load midway
between two columns of bumps, *p* / 2 from each, so it grows linearly with the bump pitch. It
needs *R* below 1.35 ohm per square, which 2 um straps reach at a pitch of up to 6.7 um. With
*R* = 1.30 the mesh allows a bump pitch of up to 44.8 um. The bumps therefore stay on a
43.2 um grid for each rail, with the VSS grid offset by half a grid in x and y. Each bump
stands on the M9 strap of its rail nearest its grid point and is taken as a 16 um pad over it,
fed as three points 6 um apart along it. Each of the 34 M6 pins of a rail has a V6 array of 4 x 7 cuts at a 0.078 um cut pitch from every M7 strap of
its rail that crosses it, 372 arrays a rail in each partition, of which the 34 at the pins'
middles carry most of the current.

The estimate is an upper bound, because it takes every partition's column midway between
bump columns. The grid of the frozen layout had M7 straps 0.544 um apart every 10.8 um, placed
without regard to the partitions, and mesh straps 1.6 um wide every 21.6 um (*R* = 5.4 ohm per
square). A pin's middle then lay up to 5.4 um of M6 from the nearest via, which alone costs
about 14 mV, and the mesh term by the same estimate was about 40 mV. The run record "Top
supply at the partitions' pin middles" gives the analysis before and after.

Scan
----

Full scan uses the kit's SDFH cells. After the power grid the flow swaps every flop without an
asynchronous clear for the scan flop of the same drive and threshold voltage, and after global
placement it stitches the chains. Flops are grouped by the clock port that they trace back to,
each clock gets chains in proportion to its flops, and each chain is a vertical strip of the
placement that climbs its west half and returns down its east half, so both ends lie near the
port edge. A chain never ends on a synchronizer's first stage. The RTL declares the scan ports
and ties the outputs to zero, and ``scan_en`` reaches only the clock gates' test enable in the
RTL. The flops of the reset synchronizers and of the core reset tree, which have an
asynchronous clear, are not scanned.

==================  ======  ==========================================  ===============
Level               Chains  Clock                                       Flops a chain
==================  ======  ==========================================  ===============
``prb_channel``     12      ``clk``                                     361 to 362
``prb_top``, own    8       7 on ``clk``, 1 on ``reg_clk`` (bit 103)    489 to 490, 86
``prb_top`` ports   104     8 x 12 partition chains and the top's 8
==================  ======  ==========================================  ===============

Every chain runs on one clock and holds at most 500 flops. The chain lengths are those of
release 1.5. A partition has 4,338 flops at TAPS = 3, so its twelve chains hold 361 or 362 each
and leave room for ECO flops. The top needs eight chains because it registers every partition
port on its own side too, with flops of each partition's own. Of its 3,533 flops, 3,424 on
``clk`` fill seven chains of 489 or 490 and 86 on ``reg_clk`` the eighth. The other 23 are not
scanned: the 10 flops of the reset synchronizers and the 13 of the core reset tree (the root,
three branch flops, eight partition leaves and the top's own leaf).

Size
----

The first estimate was about 24,000 cells for a partition and 14,000 for the top's own logic,
so about 8 x 24,000 + 14,000 = 206,000 for the block. It counted the synthesized logic
alone. The interpolator's taps move the partition's size most, so TAPS was left open within
3 to 5 until the first synthesis of the full RTL counted the cells. TAPS = 3 comes nearest to
the estimate and is the value used:

====  ===================  ======  ===========  ==========================================
TAPS  Cells per partition  Flops   SLVT share   Run
====  ===================  ======  ===========  ==========================================
3     28,968               4,253                yosys synthesis of the partition alone
3     30,524               4,256   13.5%        the flow's synthesis
4     33,972               4,666                yosys synthesis of the partition alone
5     38,959               5,078                yosys synthesis of the partition alone
====  ===================  ======  ===========  ==========================================

The layouts at RTL freeze (the partition built at f9fcd73, the top at be8a970) hold
8 x 39,672 + 34,879 = 352,255 cells, not counting taps and fill. The partition synthesizes
larger than estimated, and the flow adds clock trees, hold buffers and repair buffers after
synthesis. Counted by scripts/cell_census.py on the synthesized and the routed database of
each level, the cells are:

===========================  ===========  =========  ===========  =========
Kind                         Partition    Partition  Top          Top
                             synthesized  routed     synthesized  routed
===========================  ===========  =========  ===========  =========
flops                        4,256        4,256      3,488        3,488
clock gates                  47           47         0            0
input products               3,036        2,834      0            0
accumulator adders           2,086        1,876      0            0
interpolator multiply-add    10,241       9,789      0            0
other logic                  11,121       9,812      11,552       10,395
tie cells                    2            1          2            343
clock tree                   0            955        0            887
hold buffers                 0            4,060      0            2,099
repair and port buffers      0            6,042      0            17,667
total                        30,789       39,672     15,042       34,879
taps                         0            2,694      0            16,818
===========================  ===========  =========  ===========  =========

An arithmetic row counts the logic cells whose outputs reach only the registers that hold the
unit's products and sums: input stage 3 and the accumulator port, the accumulator's and the
SRAMs' write-data registers, and the interpolator's partial products, products and sum. The
operand selects in front of them therefore count with them. The multipliers and adders take
15,363 of the partition's 26,484 synthesized logic cells, and the interpolator's multiply-add
alone a third of the partition.

Scan adds no cells. Every flop outside the reset synchronizers and the core reset tree is
swapped for the scan flop of the same drive, which raises the flops' area from 1,241.0 to
1,551.3 um\ :sup:`2` in a partition and from 1,018.0 to 1,271.5 um\ :sup:`2` at the top, and
the chains run from flop to flop. The buffers of the scan ports count with the port buffers.

In a partition the flow adds 11,057 cells and removes 2,174 synthesized ones, the buffers
that synthesis had placed (2,173) and one of its two tie cells. The hold buffers are the
largest share of what is added (4,060). Of the 6,042 repair and port buffers, 5,047 stand
before the clock tree. The clock tree holds 955 cells, with the dummy loads that balance it and
the SRAMs' own clock buffers.

At the top the repair buffers dominate, with 13,519 before the clock tree and 17,667 at the
end. The top's cells stand only in the spine, the strips and the channels, so its wires
between the block's edges and the partitions' pins are long, and these buffers repeat them.
The top also places 343 tie cells beside their loads and removes the 1,157 buffers of its
synthesis. Fill (324,821 cells in a partition and 1,802,277 at the top) is not counted.

The size of each level, corrected from these counts:

========================  ===========  =========  ===============
Level                     Synthesized  Routed     Routed and taps
========================  ===========  =========  ===============
``prb_channel``           30,789       39,672     42,366
``prb_top``, own cells    15,042       34,879     51,697
block                     261,354      352,255    390,625
========================  ===========  =========  ===============

The standard cells of a partition, without taps, take 5,090.7 um\ :sup:`2` and the top's own
4,158.6 um\ :sup:`2`.

Verification
------------

The reference model (model/prb_model_pkg.sv) implements the interface specification
bit-exactly. The kit's SRAM model ORs a write into the old word and starts unknown, so the
project's simulations use a model of the macro with plain overwrite and the same pins
(tb/models/fakeram_256x64.sv).

Two self-checking testbenches compare every point with the model. Their runs are selected by
``+test=``:

==================  ===================================================================
Run                 Covers
==================  ===================================================================
``prb_channel_tb``
``workload``        eight modems over 1,920 subcarriers, R of 1, 2 and 4, symbols as
                    full-rate bursts, the three figures below
``backpressure``    random groups with ``point_ready`` random and in bursts
``random``          random spans, seeds, groups and coefficient tables, for seeds 1 and 2
                    in one run (``+seed=1 +seeds=2``), with a core reset between them
``forwarding``      every first mod 8 and count from 1 to 8, gaps of 0 to 4 cycles
``banks``           all 64 combinations of first mod 8 and count mod 8 at R = 2, and again
                    with each group alone, so that its interpolation starts while its last
                    writes are in flight, first 64 with count 1,915, and spans of
                    8\ *n* + 3 bins at R of 2 to 8. Every first mod 8 with counts of 10
                    to 13 and S of 1 to 8 is also sent twice, each time alone, and its
                    points must leave at the same cycles after the last bin both times
``descriptors``     stray and incomplete descriptors, and every rejected field combination
``registers``       reset values, unused bits, SPAN, SEED and coefficients rewritten
                    during a group, and SPAN and SEED written one to six cycles after a
                    first bin that then waits for its set
``stalls``          ``point_ready`` held low and in long bursts with the next group behind
``reset``           core reset in mid-symbol and mid-interpolation, with an access and a
                    header in the first cycle after it
``edges``           spans that wrap past subcarrier 2047, spans of 1 and 1,920,
                    saturation, power settings of 0 and 4,095
``framing``         framing errors, bins without a descriptor and between symbols, and
                    ``bin_ready`` high after two groups of one bin with none behind them
``latency``         spans of 1 to 9 bins from subcarrier 0, one group each with as many
                    modems as the span allows up to eight, each alone with the output
                    ready, last bin to first point against 17 cycles
``prb_top_tb``
``workload``        all eight channels at full rate, the three figures below
``stress``          groups back to back under back-pressure, data only
``registers``       global and channel registers of every channel, and SPAN and SEED
                    written after a first bin that waits in the top for its set, with
                    ``res_ready`` raised while the write waits
``core_reset``      ``rst_n`` at each phase of a register access, accesses during core reset
``reg_reset``       ``reg_rst_n`` at each phase of an access, traffic across it, an access
                    in its first cycle
``descriptors``     router drops, stray and incomplete descriptors, one channel's queue
                    full while the others go on
``traffic_reset``   core reset during traffic on every channel
``features``        partition features through the block: a one-bin span at subcarrier
                    2047, a bank collision at the repetition wrap, saturation, framing
                    faults, every rejected combination, offsets at the end of a short
                    span, bin gaps of 0 to 4 cycles, spans past subcarrier 2047 and out of
                    range. Then on every channel at once, every count of 1 to 8 with
                    offsets at the end of the span, and first mod 8 of 0 to 7 with count
                    mod 8 of 2 to 4 in both sets. Each accepted group of the short spans
                    has its predecessor's points gone before its last bin and
                    ``res_ready`` high, and is held to 22 cycles from last bin to first
                    point. A group of one bin on channels 3 and 4 with the next group
                    waiting for its set, where the bins accepted after it are held to six
                    and five
``power_up``        both resets falling before the first ``clk`` edge, with every flop
                    that has no reset starting at one and then at random, and a group on
                    every channel after the release
==================  ===================================================================

Every run of the block testbench also checks that ``bin_ready``, ``desc_ready`` and
``desc_space`` are low while ``rst_n`` is low, that no ``bin_ready`` is high at the first six
``clk`` edges after ``rst_n`` rises, and holds ``desc_space`` to its own count of free entries.
The workload runs print the figures that the goals hold:

========================  =================================================  ======
Figure                    Measured                                           Goal
========================  =================================================  ======
``bench_group_cycles``    last bin accepted to the group's last point        16,000
``bench_latency_cycles``  last bin to first point, ready held high           22, 17 at
                                                                             the partition
``bench_symbol_cycles``   cycles to accept one 1,920-bin symbol              1,920
========================  =================================================  ======

The accumulator schedule proof (model/accumulate_schedule.py) explores every reachable state
of the accumulator's cycle-level schedule, breadth first, for span starts 0 to 7 and counts of
1 to 40, and for the alignment of first 64 and count 1,915. Bins, gaps, dropped positions and
the switch to the next group come in every order, and the repetition count is free, because
the state is mirrored onto the other set at each group switch. Word contents are tracked as the
number of the word's updates that a stored value lacks. The proof fails on a lost update, on an
add onto a stale value, on an older word written over a newer one, on a read of a word whose
write is buffered, on a write of another word while a bank buffers one, on a bank enabled but
not marked busy, on an interpolator read that the interlock would grant before the word's last
write, other than one forwarded from the add stage with every update of the word, and on a gap
of 16 cycles that does not drain the pipeline. With ``--framing`` it adds the position restarts
of framing errors. Longer spans are left out. The pipeline holds only the last few bins, so
the ends of a longer span meet it as the ends of a span of 33 to 40 bins with the same first
and count mod 8 do. The proof passes on all 321 spans, with 531,538 states,
and with ``--framing`` on 1,921,930 states.

The project's own scripts cover what the sign-off command does not:

=================================  ==========================================================
Script                             Checks
=================================  ==========================================================
tests/scan_shift/run.py            shifts a pattern through every chain of the netlist with
                                   the chain list that the flow wrote, and the chain lengths
tests/reset_x/run.py               a short four-state simulation in Icarus, in which no
                                   control output is unknown after reset
tests/reset_spread/run.py          the register port in Icarus, with the flops of its idle
                                   decision split between the two outcomes of a ``rst_n``
                                   fall at one ``reg_clk`` edge; every later access must be
                                   answered
scripts/check_floorplan.py         utilization, aspect, keep-out, pin edges, macro columns and
                                   orientations, chains, SLVT share, supply and signal wire
                                   layers and clock trunk layers of a placed or routed level
scripts/aging_derates.py           the committed derates against the kit (``--compare``)
model/accumulate_schedule.py       the accumulator's bank schedule
scripts/flat_timing.tcl            timing across the hierarchy with the partitions'
                                   netlists, insertion delay and skew of the clock trees
flow/common/timing_report.tcl      aged setup at SS, fresh and aged hold at FF, and data and
                                   clock transitions of each routed level
scripts/cell_census.py             the cells of a level by kind (`Size`_)
=================================  ==========================================================

``make timing-reports`` runs the timing report on both routed levels and the flat timing of
the top, and writes a summary whose misses fail the target. The sign-off is ``signoff``, run
on signoff/prb_channel.toml and then on signoff/prb_top.toml.
