Integration notes
=================

Guastalla-PRB is delivered as one hard block, ``prb_top``, which contains eight copies of the
hardened partition ``prb_channel``. Its die is 555.552 x 421.740 um in the ASAP7 PDK. It routes
signals on M1 to M7 and has its power mesh on M8 and M9. The ports, formats and register map
are specified in the Interface specification, and the design, its timing and its floorplan in
the Guastalla-PRB specification.

Figures are from the layouts of release 1.4 (commit c38f164, run record Release 1.4), whose
two levels pass sign-off and whose partition is that of release 1.1 byte for byte. Figures marked *freeze* are older, from the
routed layouts of the partition built at f9fcd73 and the top built at be8a970.

Views
-----

These views are delivered for each level, ``prb_top`` and ``prb_channel``:

=========  =====================================================================
View       Contents
=========  =====================================================================
GDS        the layout, the top with its eight partitions
LEF        abstract with pins, supply pins and obstructions
Liberty    timing model at the slow (SS), typical (TT) and fast (FF) corners, one
           file a corner, and aged models at SS and FF
netlist    Verilog netlist after routing
SPEF       extracted parasitics, one file for every corner, because the kit has
           one set of extraction rules
SDC        the constraints, one file for each mode (``func``, ``func_aged``,
           ``shift`` and ``shift_aged``)
=========  =====================================================================

Only ``prb_top`` is placed in the chip. The partition's views serve flat timing across the
hierarchy. Each hand-off SDC is written by the flow from the project's constraints in its
mode, with the derates, the transition limits and the port budgets' reference pins resolved,
so it reads without the project's scripts.

The plain timing models hold the level's inside paths without derates, as the timer writes
them, so a level above that reads them sees neither the OCV nor the aging of those paths. At
the top alone a scan input into a partition read 17 to 36 ps better than the block timed
flat at SS aged. The aged models (``_slow_aged`` and ``_fast_aged``) carry those derates. Each
is the plain model of its corner with every check at an input moved by what the derates of the
aged modes (OCV and aging, as in ``func_aged``) add inside, and every delay to an output moved
by the change of its latest arrival (SS) or earliest arrival (FF). The shifts are measured port
by port on the routed level with extracted parasitics, from its worst path for each
transition, by flow/common/aged_views.tcl, and applied by scripts/aged_view.py. Transitions,
pin capacitances and the clock tree path figures are those of the plain model. At FF the hold
checks see only the late clock derate, since the aged data derate acts on late arrivals.

A level that reads the aged models times the instance itself without derates (for example
``set_timing_derate -cell_delay 1.0`` on the instance), since they are already applied, and
reads the SS model for setup and the FF model for hold. The plain models suit a level that
applies its own derates, which then act on the delays to outputs but not on the checks.

Clocks
------

``clk`` (976.5625 ps) enters at the middle of the north edge, and ``reg_clk`` (10 ns) beside
it. The two are asynchronous, and the block synchronizes every crossing between them itself.
In scan shift both run at 100 MHz, and both must be pulsed, because chain 103 is clocked by
``reg_clk``.

The insertion delay from ``clk`` to the block's registers is at most 600 ps at SS with the aged
clock derate, and the skew between any two of them at most 100 ps. The port budgets count from
the mean clock arrival at the top's registers, midway between early and late, not from the
``clk`` pin. The chip's clock distribution must therefore deliver the clocks of the block's
neighbours (the eight demodulators, the MAC scheduler, the host and the pre-equalization
engine) balanced to that mean arrival. The chip's tree treats the block's ``clk`` pin as a sink
with the block's insertion delay, which the Liberty model gives, and balances the neighbours'
registers to the mean arrival. ``reg_clk`` is balanced the same way for the host.

Arrivals from the clock pins at SS with the aged clock derate, flat timing of release 1.4:

=======================================  =====================  ====================
Point                                    Arrival                Bound
=======================================  =====================  ====================
``clk`` pins of the eight partitions     293.1 to 295.0 ps      306 ps, within 27 ps
registers of the partitions              483.5 to about 540 ps  600 ps
registers of the top                     514.3 to 552.7 ps      600 ps
registers on ``reg_clk``, from its pin   80.3 to 91.0 ps        600 ps
=======================================  =====================  ====================

The skew over every ``clk`` register of the block is 69.3 ps. Inside a partition the registers
are clocked at a mean of 234.8 ps after its ``clk`` pin (late arrivals), and at most 245.6 ps.
The top's register branches are aimed at the partition pins' arrival plus 235 ps. The port
registers lie within 25.5 ps of the partition's mean and within 22.2 ps of the top's (856
registers), against 48.8 ps, at SS aged in the two levels' sign-off runs of release 1.4.

Derates and transition limits
-----------------------------

The derates and transition limits of every mode are generated into constraints/prb_aging.sdc
by scripts/aging_derates.py, which both levels' SDC source. Their values are given in the
Guastalla-PRB specification (section Clocks and modes), and the hand-off SDC of each mode
carries them resolved.

The script reads the platform's settings to find the SS and FF Liberty files of the threshold
voltages that the flow uses, and then those files and the SRAM's one typical view. In each it
reads the time unit, every ``max_transition`` and ``default_max_transition``, and every OCV
derate table. It refuses any other derate or margin attribute, because it cannot judge one.
It writes the transition limits, the OCV derates, the aged derates (applied when
``SIGNOFF_MODE`` is ``func_aged`` or ``shift_aged``) and the SRAM's derates.

The script only tightens. It refuses a requested value that is looser than what any file
states (a late derate below a stated late derate, an early derate above a stated early derate,
or a transition limit above a stated ``max_transition``) and any negative value, so the written
file is never looser than the kit. It takes no value from the kit either, so a kit value that
is looser than a requested one leaves the written file as it is. The continuous integration
step ``derates`` compares the committed file with what the installed kit gives, and then tries
these inputs:

==========================================  ==============================================
Input                                       Expected
==========================================  ==============================================
tests/cases/aging_ocv_derate.lib            refused, a late data derate of 1.14 is above
                                            1.05
tests/cases/aging_clock_derate.lib          refused, a late clock derate of 1.10 is above
                                            1.05
tests/cases/aging_pin_limit.lib             refused, a pin limit of 60 ps is below the
                                            75 ps limit
a data transition limit of 400 ps           refused, the kit's cells allow at most 320 ps
tests/cases/kit_looser_limits.lib           the same file, although the library allows
                                            500 ps, a late derate of 1.03 and an early
                                            derate of 0.97
==========================================  ==============================================

Port budgets
------------

A budget is the time that the chip may take outside the block, counted from the mean clock
arrival at the top's registers (`Clocks`_). The minimum outside delay is zero at every
port.

==============================================  ===========  =======  =====
Ports                                           Clock        Edge     Budget
==============================================  ===========  =======  =====
``bin_valid``, ``bin_first``, ``bin_last``,     ``clk``      west     390 ps
``bin_data``, ``bin_ready``
``res_valid``, ``res_data``, ``res_ready``      ``clk``      east     440 ps
``desc_valid``, ``desc_data``, ``desc_ready``,  ``clk``      north    490 ps
``desc_space``
``reg_req``, ``reg_wr``, ``reg_addr``,          ``reg_clk``  north    5 ns
``reg_wdata``, ``reg_ack``, ``reg_rdata``
``scan_en``, ``scan_in``, ``scan_out``,         ``clk``      south    190 ps
functional modes
``scan_in[103]``, ``scan_out[103]``,            ``reg_clk``  south    190 ps
functional modes
every port, shift modes                         both         any      5 ns
==============================================  ===========  =======  =====

In each hand-off SDC the mean arrival is stood for by the clock pin of the register whose
arrival lies nearest it at every corner, named with ``-reference_pin`` on every port delay. The
pin differs from mode to mode. In ``func_aged`` (*freeze*) it is
``g_stream[3].g_bin_spine[0].u_bin_spine.out_data[4]$_DFFE_PP_/CLK`` for the ``clk`` ports and
``u_regs.port_rdata[28]$_SDFFE_PN0P_/CLK`` for the ``reg_clk`` ports.

Every port is registered next to its pin, and every output comes from a flop. The outputs
``bin_ready``, ``desc_ready`` and ``desc_space`` pass an AND with their reset synchronizer on
the way. ``rst_n`` and ``reg_rst_n`` reach only the asynchronous clears of the reset
synchronizers and, for ``rst_n``, of the core reset tree, and their assertion is bounded to
one ``clk`` period inside the block.

Pin map
-------

Coordinates are pin centres in um from the die's south-west corner. The pins stand at a pitch
of 0.384 um, and the abstract gives each pin's rectangle.

=====  ===========================================================  =====  =====  =========================
Edge   Ports                                                        Layer  Pins   Span
=====  ===========================================================  =====  =====  =========================
north  ``desc_valid``, ``desc_ready``, ``desc_data``,               M5     74     x = 248.988 to 277.020
       ``desc_space``
north  ``rst_n``, ``clk`` (x = 277.788), ``reg_clk``,                M5     83     x = 277.404 to 308.892
       ``reg_rst_n``, ``reg_req``, ``reg_wr``, ``reg_ack``,
       ``reg_addr``, ``reg_wdata``, ``reg_rdata``
west   ``bin_valid``, ``bin_first``, ``bin_last``, ``bin_data``,    M4     256    y = 156.540 to 254.844
       ``bin_ready``
east   ``res_valid``, ``res_ready``, ``res_data``                   M4     258    y = 156.156 to 254.844
south  ``scan_en`` (x = 270.780), ``scan_in``                       M5     105    x = 4.380 to 539.004
south  ``scan_out``                                                 M3     104    x = 4.581 to 539.181
=====  ===========================================================  =====  =====  =========================

Each channel's bin pins lie beside its partition's row, the north row's (channels 0 to 3) above
the spine's centre line and the south row's below it, and the result pins likewise. On the
south edge the 48 scan pins of each column's two partitions lie below the west strip for
column 0, below the channel west of the column for columns 1 and 2, and below the east head
for column 3. The top's own chains end below the strips and channels that hold their
registers, with chain 103 and ``scan_en`` below the central channel.

Resets
------

``rst_n`` and ``reg_rst_n`` are active low, asserted asynchronously and released inside the
block through synchronizers. The chip may assert and release either at any time, with no
relation to the other. ``rst_n`` resets the core alone and ``reg_rst_n`` the register port
alone, as the interface specification states (section Resets). The core reset reaches the
logic through a registered tree, so ``clk`` must run while ``rst_n`` is low and afterwards. The
sequence after ``rst_n`` falls and rises is:

================================================  ==========================================
Event                                             When
================================================  ==========================================
``bin_ready``, ``desc_ready``, ``desc_space``     as soon as ``rst_n`` falls
fall
the top's own logic enters reset                  at the first ``clk`` edge after it falls
``res_valid`` falls                               within two cycles after it falls
the partitions enter reset                        at the third ``clk`` edge after it falls
the top and the partitions leave reset            at the fifth ``clk`` edge after it rises
``bin_ready[i]`` rises                            once partition *i* is out of reset
``desc_ready``, ``desc_space`` rise               once every partition is out of reset
================================================  ==========================================

``reg_ack`` and ``reg_rdata`` fall as soon as ``reg_rst_n`` falls. An access in progress is
abandoned, and the host starts again with ``reg_req`` low.

Channel register writes
-----------------------

Firmware can write SPAN and SEED for the next group as soon as the current group's first bin
has been accepted. The acknowledge of such a write waits until the bins of that channel that the
block accepted before it have entered the partition. Those bins wait while the channel's next
group waits for its estimate set, which lasts as long as the result stream holds the channel
back, and every register access raised after the write waits behind it.

Descriptor scheduling
---------------------

The demodulators need only follow the valid/ready rules. A bin that arrives with no group
waiting is accepted and dropped, so a demodulator is never held up by a missing descriptor.

The MAC scheduler must keep three rules:

* it offers a header for channel *i* only while ``desc_space[i]`` is high,
* it completes each group's descriptor at least 16 cycles before the group's first bin is
  offered at the bin port, counted from the transfer of the descriptor's last beat,
* after a core reset it sends no descriptor until the symbols of every group that it had sent
  before the reset have ended.

``desc_space[i]`` is high while channel *i* has a free entry in its queue of three. It counts a
header accepted at the previous edge, and it shows an entry that the partition releases from
the third cycle after the partition's ``desc_free`` pulse. While the scheduler keeps these
rules, ``desc_ready`` stays low for at most 16 consecutive cycles while a beat is offered. A
scheduler that breaks the first rule stalls the descriptor link until that channel releases a
queue entry. One that breaks the others loses groups or starts a group on the wrong symbols.

The stated throughput and latency hold for a group without framing errors whose predecessor on
the same channel has left before the group's last bin, which a probe symbol of over 20,480
cycles ensures.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``, at 0.7 V nominal (0.63 V at the
slow corner). Its supply pins are the top's M9 straps, 1.6 um wide, which run from south to
north across the die:

=====  ======  =====================  ========================  ========================  =====
Rail   Straps  Strap centres, x (um)  Bump centres, x (um)      Bump centres, y (um)      Bumps
=====  ======  =====================  ========================  ========================  =====
VDD    26      9.68 + 21.6 *k*        9.68 + 43.2 *i*           18.0 + 43.2 *j*,          130
                                                                *j* = 0 to 9
VSS    26      6.48 + 21.6 *k*        28.08 + 43.2 *i*          39.6 + 43.2 *j*,          117
                                                                *j* = 0 to 8
=====  ======  =====================  ========================  ========================  =====

Here *k* runs from 0 to 25 and *i* from 0 to 12. The block's IR-drop analysis feeds each rail
from these bumps, each a 16 um pad over an M9 strap of its rail, on a 43.2 um grid with the VSS
grid about half a grid off in x and y. The chip must provide bumps at that pitch or closer,
landing on the straps, because M9 is thin in this kit and a coarser pitch would not hold the
block's drop.

The static IR-drop limit is 3% per rail inside the block, and the chip's own drop down to the
M9 straps comes on top:

==========================  =========  ==================================================
Level                       Share      Measured
==========================  =========  ==================================================
``prb_channel``             1%         0.18% on VDD, 0.29% on VSS (release 1.4)
``prb_top`` mesh            2%         1.33% on VDD, 1.09% on VSS (release 1.4)
==========================  =========  ==================================================

Each SRAM is charged 3 mW on top of its model's own power, an estimate. A partition then takes
59.8 mW on its workload at the typical corner, and the top charges each partition that figure
of the partition's own sign-off run.

Scan
----

The block has 104 scan chains of at most 500 flops each, every chain on one clock. Chain
lengths are those of release 1.5:

===========================================  ===========  ===================================
Ports                                        Clock        Chains and flops
===========================================  ===========  ===================================
``scan_in[12i+j]``, ``scan_out[12i+j]``,     ``clk``      chain *j* of partition *i*, 361
*i* = 0 to 7, *j* even                                    flops
``scan_in[12i+j]``, ``scan_out[12i+j]``,     ``clk``      chain *j* of partition *i*, 362
*i* = 0 to 7, *j* odd                                     flops
``scan_in[96]`` to ``scan_in[102]``,         ``clk``      the top's own chains, 489 flops
``scan_out[96]`` to ``scan_out[102]``                     or 490 (chain 102)
``scan_in[103]``, ``scan_out[103]``          ``reg_clk``  the top's chain of register-port
                                                          flops, 86 flops
===========================================  ===========  ===================================

``scan_en`` is a static shift enable, high for shift and low for capture, and the chip must
hold it low in functional operation. Every clock gate takes it on its test enable, so gated
registers shift. The flops of the reset synchronizers and of the core reset tree are not on any
chain. The scan flops have only an inverted output, so the data inverts at every flop of a
chain. The flow writes the list of each chain's flops from ``scan_in`` to ``scan_out``
(scan_chains.txt in the level's build folder), which the chip's pattern generation needs.

Keep-out for the process and aging monitor
------------------------------------------

Each partition leaves a 12 x 12 um area at the corner of its edge away from the ports, with no
cells and no signal wires on M1 to M7, for the chip's process and aging monitor. Power straps
may cross the area. In the north row (channels 0 to 3) it is the partition's north-east corner,
on the die's north side. In the south row (channels 4 to 7), which is mirrored, it is the
partition's south-east corner, on the die's south side. In the die's coordinates:

================  ===========  ====================  ====================
Instance          Orientation  x (um)                y (um)
================  ===========  ====================  ====================
``u_channel0``    R0           120.432 to 132.432    392.460 to 404.460
``u_channel1``    R0           247.776 to 259.776    392.460 to 404.460
``u_channel2``    R0           375.120 to 387.120    392.460 to 404.460
``u_channel3``    R0           502.464 to 514.464    392.460 to 404.460
``u_channel4``    MX           120.432 to 132.432    7.020 to 19.020
``u_channel5``    MX           247.776 to 259.776    7.020 to 19.020
``u_channel6``    MX           375.120 to 387.120    7.020 to 19.020
``u_channel7``    MX           502.464 to 514.464    7.020 to 19.020
================  ===========  ====================  ====================

The areas follow from the partitions' origins, which the top's floorplan fixes. The north
row's areas end 17.28 um inside the die's north edge, beyond the north strip, and the south
row's begin 7.02 um inside its south edge, beyond the south strip.
