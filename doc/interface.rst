Interface
=========

This page specifies what is seen at the ports and registers of ``prb_top`` and of its
partition ``prb_channel``. A testbench can be written from it alone. The arithmetic is
given once, in `Estimate arithmetic`_, and the bit-exact reference model follows it.

Every port is synchronous to ``clk`` except the register port, which is synchronous to
``reg_clk``. A transfer on a valid/ready stream takes place at a rising edge of ``clk``
at which both valid and ready are high. A source holds valid and its data stable until the
transfer, and valid never waits for ready.

Block ports
-----------

=================  ===  =====  ==========================================================
Port               Dir  Width  Function
=================  ===  =====  ==========================================================
``clk``            in   1      core clock, 976.5625 ps
``rst_n``          in   1      core reset, asynchronous assertion, active low
``bin_valid``      in   8      bit *i*: a bin of channel *i* is offered
``bin_first``      in   8      bit *i*: the bin is the first of a symbol
``bin_last``       in   8      bit *i*: the bin is the last of a symbol
``bin_data``       in   224    bits 28i+27 to 28i: the bin of channel *i*, I in the upper 14 bits, Q in the lower 14, two's complement
``bin_ready``      out  8      bit *i*: channel *i* accepts a bin
``res_valid``      out  1      the result word holds at least one point
``res_data``       out  256    lane *i* (bits 32i+31 to 32i): a point of channel *i*, or zero
``res_ready``      in   1      the pre-equalization engine takes the result word
``desc_valid``     in   1      a descriptor beat is offered
``desc_data``      in   64     the descriptor beat
``desc_ready``     out  1      the beat is accepted
``desc_space``     out  8      bit *i*: channel *i* has room for one more descriptor
``reg_clk``        in   1      register clock, 10 ns, asynchronous to ``clk``
``reg_rst_n``      in   1      register-port reset, asynchronous assertion, active low
``reg_req``        in   1      access request (four-phase)
``reg_wr``         in   1      1 for a write, 0 for a read
``reg_addr``       in   12     word address
``reg_wdata``      in   32     write data
``reg_ack``        out  1      access acknowledge (four-phase)
``reg_rdata``      out  32     read data, valid while ``reg_ack`` is high after a read, zero otherwise
``scan_en``        in   1      scan shift enable, 0 in functional operation
``scan_in``        in   104    scan chain inputs
``scan_out``       out  104    scan chain outputs
=================  ===  =====  ==========================================================

Partition ports
---------------

``prb_channel`` has the same stream ports for its one channel, and a register bus. Every
partition port is registered inside the partition, and the top registers it on its side.

=================  ===  =====  ==========================================================
Port               Dir  Width  Function
=================  ===  =====  ==========================================================
``clk``            in   1      core clock
``rst_n``          in   1      synchronous reset, active low, registered by the top
``bin_valid``      in   1      as at the block, for this channel
``bin_first``      in   1
``bin_last``       in   1
``bin_data``       in   28
``bin_ready``      out  1
``point_valid``    out  1      a point is offered
``point_data``     out  32     the point (`Point format`_)
``point_ready``    in   1      the point is taken
``desc_valid``     in   1      a descriptor beat for this channel
``desc_data``      in   64
``desc_ready``     out  1
``desc_free``      out  1      one-cycle pulse: a descriptor queue entry has been released
``cfg_sel``        in   1      register access to this channel in this cycle
``cfg_wr``         in   1      1 for a write
``cfg_addr``       in   8      channel register address
``cfg_wdata``      in   32     write data
``cfg_rdata``      out  32     read data, two cycles after a read, zero otherwise
``scan_en``        in   1      scan shift enable
``scan_in``        in   12     scan chain inputs
``scan_out``       out  12     scan chain outputs
=================  ===  =====  ==========================================================

A register read presented on the ``cfg_`` inputs in cycle *c* (``cfg_sel`` high,
``cfg_wr`` low) returns its data on ``cfg_rdata`` in cycle *c* + 2, for one cycle.
``cfg_rdata`` is zero in every other cycle, so the top can OR the eight buses. A write
presented in cycle *c* takes effect for any event from cycle *c* + 2 on. An event in cycle
*c* + 1 may see either value, except that a first bin transferred in cycle *c* + 1 takes the
new SPAN and SEED.

Bins and symbols
----------------

The demodulator delivers each OFDMA symbol of a channel as a sequence of bins, one per
active subcarrier of the channel's span, in increasing subcarrier order. The bin with
``bin_first`` set has position 0, and each later bin has the next position. The symbol ends
with the bin that has ``bin_last`` set, which is at position COUNT - 1 in a well-formed
symbol. A bin with both flags set is a symbol of one bin.

Position *p* is subcarrier *k* = (FIRST + *p*) mod 2048, where FIRST and COUNT are the
channel's SPAN register as captured for the group (`Channel registers`_).

* A bin at a position of COUNT or more is accepted and dropped.
* A bin with ``bin_first`` set restarts the position count at 0 in the same symbol.
* A ``bin_last`` at a position other than COUNT - 1, and a ``bin_first`` inside a symbol,
  are framing errors and are counted in ERRORS. A bin with both flags set inside a symbol
  restarts at position 0, so unless COUNT is 1 it counts as two errors. The symbol still ends
  at ``bin_last``.
* Bins between a ``bin_last`` and the next ``bin_first`` are accepted and dropped. A
  ``bin_last`` among them is no framing error. After a core reset, the rest of an interrupted
  symbol is such a run of bins.

Framing is judged only in the symbols of a group that has started (`Groups`_), whether the
group is accepted or rejected. A rejected group is judged against the COUNT captured for it,
so with a COUNT of 0 every ``bin_last`` of its symbols is a framing error. Symbols that
arrive while no group waits are not judged. An accepted group with a framing error still
gives its M × COUNT points with the present, first, last, slot and tag bits as usual, but
their I, Q and saturated bits are undefined.

``bin_ready`` is low during reset, until the partition is out of reset, and while the next
accepted group waits for a free estimate set (`Groups`_). At every other time the partition
accepts one bin per cycle.

Descriptors
-----------

A descriptor is a header beat followed by M modem beats. Bits 63 and 62 of every beat give
its kind. Fields not listed are reserved, written as zero and ignored.

======  ===========  ========================================================
Kind    Bits         Field
======  ===========  ========================================================
header  63:62        ``01``
\       61:59        channel, 0 to 7
\       58:51        group tag
\       50:47        M, the number of modem beats, 1 to 8
\       46:43        S, the comb spacing, 1 to 8
\       42:41        R code: ``00`` 1, ``01`` 2, ``10`` 4, ``11`` 8 repetitions
modem   63:62        ``10``
\       61:59        slot, 0 to 7
\       58:56        start offset, 0 to 7
\       55:44        power setting P, unsigned
======  ===========  ========================================================

At the block, the descriptor router sends each header to the channel that it names and
every following modem beat to the same channel, in order. After a core reset, modem beats
are dropped until the first header. Beats of kind ``00`` or ``11`` are dropped. Dropped
beats are counted in DROPPED.

In the partition, a header opens a descriptor, which is complete once M modem beats have
followed it (at once, if M is 0). M is taken as written, so a descriptor with M above 8
completes after M modem beats and its group is rejected. A header that arrives before the
open descriptor is complete discards that descriptor, counts it in ERRORS as incomplete, and
opens the new one in its place and in its queue entry. A modem beat with no open descriptor
is dropped and counted in ERRORS as stray. A complete descriptor joins the queue as the next
group. The partition ignores the channel field of a header, and it ignores beats of kind
``00`` or ``11`` without counting them.

Descriptor queue space
~~~~~~~~~~~~~~~~~~~~~~

Each partition queues three groups: the one being interpolated, the one accumulating and
the next. The top keeps a count of free entries for each channel. It starts at 3 after a
core reset, falls by one for each header for that channel accepted at the descriptor port,
and rises by one for each ``desc_free`` pulse of that channel. ``desc_space[i]`` is high
while the count is above zero. It already counts a header accepted at the previous edge, and
it shows a ``desc_free`` pulse from the third cycle after the one in which the pulse is high.

The scheduler must offer a header for channel *i* only while ``desc_space[i]`` is high.
``desc_ready`` then stays low for at most 16 consecutive cycles while a beat is offered, and
one channel's queue never holds up the descriptors of another. A header accepted against
this rule takes the count below zero, and ``desc_space[i]`` stays low until the count is above
zero again. The header stalls the link until that channel releases an entry.

At the partition, ``desc_ready`` falls only when a header finds all three entries in use and
no incomplete descriptor to replace. The header then waits inside the partition, which may by
that time have taken the beats behind it as well. Each entry that the partition releases gives
one ``desc_free`` pulse, which is sampled high at the edge that the table gives:

======================================================  ==============
Releasing event at edge *e*                             ``desc_free``
======================================================  ==============
the last point of a group is transferred at ``point_``  *e* + 2
a header that discards an incomplete descriptor is      *e* + 2
transferred
the last bin of a rejected group's R-th symbol is       *e* + 3
transferred
======================================================  ==============

Pulses whose events fall in the same cycle follow one a cycle, so a pulse can come up to two
cycles later than the table gives, at edge *e* + 5 at the latest. No pulse comes before its
event. The figures assume that the scheduler keeps the ``desc_space`` rule and that no bins
are held in the partition behind a group that waits for an estimate set (`Groups`_).

The scheduler must complete each group's descriptor at least 16 cycles before the group's
first bin is offered at the block's bin port (8 cycles at the partition's ports), counted from
the transfer of the descriptor's last beat. After a core reset, it sends none until the
symbols of every group that it had sent before the reset have ended, so that no group starts
in the middle of another's symbols.

Groups
------

The groups of a channel are taken in descriptor order. The group at the head of the queue
starts at the first ``bin_first`` accepted after its descriptor is complete and the previous
group has finished accumulating. Bins that arrive while no group is waiting are accepted and
dropped. At the start, the partition checks the descriptor with the SPAN captured for the group
(`Channel registers`_). It rejects the group unless all of these hold:

* M is 1 to 8 and S is 1 to 8, with M at most S,
* the modem beats have distinct slots and distinct offsets,
* every offset is below S and below COUNT,
* COUNT is 1 to 1,920.

A rejected group takes no estimate set. Its R symbols are accepted and dropped, it is
counted in GROUPS when it starts, and it gives no points.

Accepted groups take estimate set A and set B in turn, set A first after a core reset. While
no group is accumulating and the group at the head of the queue is accepted but its set is
still busy, ``bin_ready`` is low. It falls at most one bin after the previous group's last bin,
and rises once the set is free. At the block's ports ``bin_ready[i]`` falls at most five bins
after it for channels 0, 1, 4 and 5 and at most six for channels 2, 3, 6 and 7, because the
top's bin slices hold four or five more bins of the channel. Bins that wait so are then taken as usual, and the group
starts at the first of them with ``bin_first`` set. The bins of R symbols accumulate into the
set. After the last bin of the R-th symbol the group is interpolated from the set, and the
next group may start accumulating into the other set. A set is busy from its group's start
until the group's comb points have all been read from it, which is before the group's last
point leaves.

Modem assignment. In each symbol, position *p* belongs to the modem whose offset equals
*p* mod S. A bin at a position that belongs to no modem is accepted and dropped.

Estimate arithmetic
-------------------

All shifts below are arithmetic, and rounding is by adding half and shifting.

Pattern. At each position 0 the 12-bit state *s* is loaded with SEED, and after each bin it
advances as *s* := {*s*\ [10:0], *s*\ [11] ^ *s*\ [5] ^ *s*\ [3] ^ *s*\ [0]}. The bin at
position *p* sees the state after *p* advances. Its pattern bit is *s*\ [0], and a bit of 1
negates the bin.

Scaling. For a bin component *b* (14-bit signed), pattern sign *σ* (+1 or -1) and the
modem's power setting P (12-bit unsigned), the scaled value is *v* = (*σ*·*b*·P) >> 10, a
16-bit signed value. Negation comes before the product and the shift.

Accumulation. Each point *x* of the store is 16+16 bits. The first symbol of a group writes
*v*, and each later symbol adds *v* with saturation to the 16-bit range
[-32,768, 32,767], I and Q apart.

Interpolation. The comb of a modem with offset *o* is the positions *o* + *j*·S for
*j* = 0 to J - 1, where J = (COUNT - 1 - *o*) div S + 1, and *x*\ :sub:`j` is the
accumulated point at comb position *j*. For each output position *n* from 0 to COUNT - 1,

* *d* = *n* - *o*, *j*\ :sub:`0` = floor(*d* / S) and phase = *d* mod S (0 to S - 1),
* *h* = floor((TAPS - 1) / 2),
* *y* = sum over *t* from 0 to TAPS - 1 of C[phase][*t*] · *x*\ :sub:`clamp(j0 - h + t)`,
  where clamp limits the index to 0 to J - 1,
* I and Q of the point are (*y* + 2\ :sup:`13`) >> 14, saturated to 12-bit signed, each
  computed from its own component of *x*.

C[phase][*t*] is the active coefficient table, 12-bit signed. TAPS is 3.

Points
------

An accepted group gives M × COUNT points: for each modem in ascending slot order, one point
for each position *n* = 0 to COUNT - 1 in order.

Point format
~~~~~~~~~~~~

=====  =========================================================
Bits   Field
=====  =========================================================
31:20  I, 12-bit signed
19:8   Q, 12-bit signed
7      present, always 1 in a point
6      first point of the group
5      last point of the group
4:2    slot of the modem
1      bit 0 of the group tag
0      saturated: I or Q was saturated to 12 bits
=====  =========================================================

Result stream
~~~~~~~~~~~~~

The top places each channel's points in that channel's lane of the result word, in order.
While ``res_valid`` is high, a lane without a point is zero. ``res_valid`` is high when at
least one lane holds a point, and all lanes are taken together when ``res_ready`` is high.
While ``res_valid`` is low, ``res_data`` has no meaning. The interleaving of different
channels' points across words is free; a testbench compares each lane's sequence alone.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

These figures hold at TAPS 3 for a group without framing errors whose predecessor's last
point has been transferred before the group's last bin, with ``res_ready`` (or
``point_ready``) held high:

* a partition accepts one bin per cycle, so a 1,920-bin symbol offered back to back is
  accepted in 1,920 cycles,
* a group of eight modems over 1,920 subcarriers leaves within 16,000 cycles of its last
  bin,
* the group's first point is transferred at most 22 cycles after its last bin at the block's
  ports, and at most 17 cycles after it at the partition's ports.

Registers
---------

Register port
~~~~~~~~~~~~~

An access is a four-phase handshake on ``reg_clk``. The host raises ``reg_req`` with
``reg_wr``, ``reg_addr`` and ``reg_wdata`` valid, and holds them until ``reg_ack`` is high. It
then lowers ``reg_req``, and may raise it again once ``reg_ack`` is low. ``reg_ack`` rises one
or more cycles after ``reg_req``, with the read data on ``reg_rdata``, and falls after
``reg_req`` has fallen. The number of cycles is not fixed. The port takes one access at a time,
so every access, ID and STATUS included, waits behind a SPAN or SEED write whose ``reg_ack`` is
held back (`Channel registers`_). A read returns the value that the register holds at some time
between the rise of ``reg_req`` and the rise of ``reg_ack``.

========================  ======  ================================================
Address                   Domain  Contents
========================  ======  ================================================
``0x000`` ID              reg     ``0x50524201``, read only
``0x001`` STATUS          reg     bit 0 RESET_ACCESS, bit 1 CORE_RESET
``0x002`` SCRATCH         core    32 bits, read and write
``0x003`` DROPPED         core    bits 15:0, descriptor beats dropped by the router, read only
``0x100`` to ``0x8FF``    core    channel *c* at ``0x100`` × (*c* + 1) + the channel register address
========================  ======  ================================================

Other addresses (``0x004`` to ``0x0FF`` and ``0x900`` to ``0xFFF``) are answered by the
register port itself: they read as zero, ignore writes and never set RESET_ACCESS. Register
bits that the tables do not list read as zero, and writing 0 to
a bit that is set by writing 1 has no effect. RESET_ACCESS is set when an access to a
core-domain address is answered while the core is in reset, and is cleared by writing 1 to
it. CORE_RESET reads 1 while the core is in reset. Counters wrap and are cleared only by a
core reset.

Channel registers
~~~~~~~~~~~~~~~~~

==================  ======  ===================================================  ======
Address             Access  Contents                                             Reset
==================  ======  ===================================================  ======
``0x00`` SPAN       RW      bits 10:0 FIRST, bits 26:16 COUNT                    0
``0x01`` SEED       RW      bits 11:0 pattern seed                               0
``0x02`` CONTROL    RW      bit 0 APPLY, set by writing 1, cleared by the copy   0
``0x03`` STATE      RO      bits 1:0 complete descriptors whose group has not    0
                            started, bit 2 a group (accepted or rejected) has
                            started and not ended its R symbols, bit 3 an
                            accepted group has ended its R symbols and its last
                            point has not left, bit 4 set A busy, bit 5 set B
                            busy
``0x04`` GROUPS     RO      bits 15:0 groups whose last point has left, bits     0
                            31:16 rejected groups, counted at their start
``0x05`` ERRORS     RO      bits 7:0 incomplete descriptors, bits 15:8 stray     0
                            modem beats, bits 23:16 framing errors
``0x40``-``0x5F``   RW      shadow coefficients: word ``0x40`` + 4·phase +       0
                            *t* div 2, even tap in bits 11:0, odd tap in bits
                            27:16
``0x60``-``0x7F``   RO      active coefficients, the same layout                 0
==================  ======  ===================================================  ======

Words and bits for taps at or beyond TAPS read as zero and ignore writes. Other addresses
read as zero.

SPAN and SEED are captured into a group when its first bin is accepted. A write whose
``reg_ack`` has risen before a group's first bin is offered applies to that group, and one made
after the first bin is accepted applies from the next group. For a write in between, the order
is free. At the block, ``reg_ack`` of a SPAN or SEED write rises only once the bins of that
channel accepted at the bin port ahead of the write have entered the partition, so it can wait
for as long as the block holds those bins (for example while the result stream is held and the
next group waits for its set).

The shadow table is copied to the active table when a group's interpolation starts with
APPLY set, and APPLY clears in the same cycle. A write of 1 to APPLY that takes effect in the
cycle of a copy leaves APPLY set, so the next group copies the table again. Firmware writes
the shadow table and then sets APPLY, and does not write the shadow table again while APPLY
reads 1. If it does, which of the writes reach the active table is free.

Status lag
~~~~~~~~~~

STATE, GROUPS and ERRORS show an event within 8 cycles of its transfer at the partition's
ports, so a ``cfg_`` read presented 8 or more cycles after the transfer returns a value that
includes it. At the block's ports the bound for these and DROPPED is 14 ``clk`` cycles, and a
register read whose ``reg_req`` rises at least that long after the transfer returns a value
that includes the event. For a bin held while its group waits for an estimate set, or a header
held against the ``desc_space`` rule, the lag counts from the end of the wait. At the block a
group is counted in GROUPS when its last point leaves the partition, which is before that point
is transferred at the result port. APPLY clears and the active table is loaded when the group's
interpolation starts, before its first point is offered.

Resets
------

``rst_n`` alone resets the core: every partition (queues empty, counters and channel registers
cleared, store contents undefined), the router, the packer, the spine pipelines, the
queue-space counts and SCRATCH. The register port is not reset. While the core is in reset, an
access to a core-domain address is answered by the register port itself: a write is dropped, a
read returns zero, and RESET_ACCESS is set. An access that is in progress when ``rst_n`` falls
completes: a write may or may not take effect, and a read returns the register's value or zero.
An access raised within two ``reg_clk`` cycles after ``rst_n`` falls either completes as one in
progress or is answered by the register port, and a later one is answered by the port.

``bin_ready``, ``desc_ready`` and ``desc_space`` fall as soon as ``rst_n`` falls, without
waiting for a ``clk`` edge and before any logic behind them enters reset, so they are low at
every rising edge of ``clk`` at which ``rst_n`` is low. ``res_valid`` falls within two cycles
after ``rst_n`` falls. ``bin_ready[i]`` rises again only after partition *i* is out of reset,
and ``desc_ready`` and ``desc_space`` only after every partition is, so no bin or descriptor is
accepted into logic that is still in reset. A bin or descriptor offered in the first cycle
after ``rst_n`` rises waits for its ready. A register access raised within four ``reg_clk``
cycles after ``rst_n`` rises is either answered by the register port as during the reset or
carried out, and a later one is carried out.

The partition samples its own ``rst_n`` at the rising edge of ``clk``, like its other inputs.
``bin_ready``, ``desc_ready``, ``point_valid`` and ``desc_free`` are low at every edge from the
one after the first edge at which ``rst_n`` is sampled low up to the first edge at which it is
sampled high again, that one included. A bin or descriptor beat transferred at the first edge
at which ``rst_n`` is sampled low is lost. A ``cfg_`` access presented at the first edge at
which ``rst_n`` is sampled high is carried out with the timing of `Partition ports`_.

``reg_rst_n`` alone resets the register port and STATUS. ``reg_ack`` and ``reg_rdata`` fall as
soon as ``reg_rst_n`` falls. An access in progress is abandoned, and the host starts again with
``reg_req`` low. An abandoned write may or may not take effect, and if it does, it takes effect
before the next access is carried out. The core, the channel registers and the streams are not
affected. A request raised in the first cycle after ``reg_rst_n`` rises is answered once the
port has left reset.

Scan
----

``scan_en`` high shifts every chain by one bit at each rising edge of its clock. The top
has 104 chains: ``scan_in[12i+11:12i]`` and ``scan_out[12i+11:12i]`` are partition *i*'s
twelve chains, bits 96 to 102 are the top's chains on ``clk`` and bit 103 its chain on
``reg_clk``. A chain holds at most 500 flops. ``scan_en`` is held at 0 in functional
operation.
