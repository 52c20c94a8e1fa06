Integration notes
=================

Guastalla-PRB is delivered as one hard block, ``prb_top``, which contains eight copies of the
hardened partition ``prb_channel``. It is about 540 x 410 um in the ASAP7 PDK, routes signals
on M1 to M7 and has its power mesh on M8 and M9. The ports, formats and register map are
specified in the Interface specification, and the design, its timing and
its floorplan in the Guastalla-PRB specification.

Views
-----

These views are delivered for each level, ``prb_top`` and ``prb_channel``:

=========  =====================================================================
View       Contents
=========  =====================================================================
GDS        the layout, the top with its eight partitions
LEF        abstract with pins, supply pins and obstructions
Liberty    timing model at the slow (SS) and fast (FF) corners, one file a corner
netlist    Verilog netlist after routing
SPEF       extracted parasitics
SDC        the constraints, one file for all four modes
=========  =====================================================================

Only ``prb_top`` is placed in the chip. The partition's views serve flat timing across the
hierarchy. The SDC selects its mode from the ``SIGNOFF_MODE`` variable (``func``,
``func_aged``, ``shift`` or ``shift_aged``) and sources constraints/prb_aging.sdc, which holds
the derates and transition limits.

Clocks
------

``clk`` (976.5625 ps) enters at the middle of the north edge, and ``reg_clk`` (10 ns) on the
north edge too. The two are asynchronous, and the block synchronizes every crossing between
them itself. In scan shift both run at 100 MHz, and both must be pulsed, because chain 103 is
clocked by ``reg_clk``.

The insertion delay from ``clk`` to the block's registers is at most 600 ps at SS with the aged
clock derate, and the skew between any two of them at most 100 ps. The port budgets count from
the mean clock arrival at the block's registers, not from the ``clk`` pin. The chip's clock
distribution must therefore deliver the clocks of the block's neighbours (the eight
demodulators, the MAC scheduler, the host and the pre-equalization engine) balanced to that
mean arrival. The chip's tree treats the block's ``clk`` pin as a sink with the block's
insertion delay, which the Liberty model gives, and balances the neighbours' registers to the
arrival at the block's registers. ``reg_clk`` is balanced the same way for the host.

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
file is never looser than the kit. The continuous integration step ``derates`` compares the
committed file with what the installed kit gives, and requires these inputs to be refused:

==========================================  ==============================================
Input                                       Refused because
==========================================  ==============================================
tests/cases/aging_ocv_derate.lib            a late data derate of 1.14 is above 1.05
tests/cases/aging_clock_derate.lib          a late clock derate of 1.10 is above 1.05
tests/cases/aging_pin_limit.lib             a pin limit of 60 ps is below the 75 ps limit
a data transition limit of 400 ps           the kit's cells allow at most 320 ps
==========================================  ==============================================

Port budgets
------------

A budget is the time that the chip may take outside the block, counted from the mean clock
arrival at the block's registers. The minimum outside delay is zero at every port.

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

Every port is registered next to its pin, and every output comes from a flop. The outputs
``bin_ready``, ``desc_ready`` and ``desc_space`` pass an AND with their reset synchronizer on
the way.
``rst_n`` and ``reg_rst_n`` reach only the asynchronous clears of the reset synchronizers, and
their assertion is bounded to one ``clk`` period inside the block.

Resets and the scheduler's rules
--------------------------------

``rst_n`` and ``reg_rst_n`` are active low, asserted asynchronously and released inside the
block through synchronizers, so the chip may assert and release either at any time, with no
relation to the other. ``rst_n`` resets the core alone and ``reg_rst_n`` the register port
alone, as the interface specification states (section Resets). The core reset reaches the
logic through a registered tree, so ``clk`` must run while ``rst_n`` is low and afterwards.
``bin_ready``, ``desc_ready`` and ``desc_space`` fall as soon as ``rst_n`` falls, and
``res_valid`` within two cycles. The core leaves reset five ``clk`` cycles after ``rst_n``
rises, and the three rise again only once every partition is out of reset.

The demodulators need only follow the valid/ready rules. A bin that arrives with no group
waiting is accepted and dropped, so a demodulator is never held up by a missing descriptor.

The MAC scheduler must keep three rules:

* it offers a header for channel *i* only while ``desc_space[i]`` is high,
* it completes each group's descriptor at least 16 cycles before the group's first bin is
  offered at the bin port, counted from the transfer of the descriptor's last beat,
* after a core reset it sends no descriptor until the symbols of every group that it had sent
  before the reset have ended.

While the scheduler keeps these rules, ``desc_ready`` stays low for at most 16 consecutive
cycles while a beat is offered. A scheduler that breaks the first rule stalls the descriptor
link until that channel releases a queue entry. One that breaks the others loses groups or
starts a group on the wrong symbols.

The stated throughput and latency hold when a group's predecessor on the same channel has left
before the group's last bin, which a probe symbol of over 20,480 cycles ensures.

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``, at 0.7 V nominal (0.63 V at the
slow corner). Its supply pins are the top's M9 straps. The block's IR-drop analysis feeds each
rail from bumps on a 43.2 um grid, the VSS grid offset by half a grid in x and y, each bump a 16 um pad
over an M9 strap of its rail. The chip must provide bumps at that pitch or closer, landing on
the straps, because M9 is thin in this kit and a coarser pitch would not hold the block's drop.

The static IR-drop limit is 3% per rail inside the block, shared as 1% inside each partition
and 2% in the top's mesh. The chip's own drop down to the M9 straps comes on top. Each SRAM is
taken at 3 mW, an estimate.

Scan
----

The block has 104 scan chains of at most 500 flops each, every chain on one clock:

===========================================  ===========  ==================================
Ports                                        Clock        Chains
===========================================  ===========  ==================================
``scan_in[12i+11:12i]``,                     ``clk``      the twelve chains of partition
``scan_out[12i+11:12i]``                                  *i*, for *i* = 0 to 7
``scan_in[102:96]``, ``scan_out[102:96]``    ``clk``      the top's own chains
``scan_in[103]``, ``scan_out[103]``          ``reg_clk``  the top's chain of register-port
                                                          flops
===========================================  ===========  ==================================

``scan_en`` is a static shift enable, high for shift and low for capture, and the chip must
hold it low in functional operation. Every clock gate takes it on its test enable, so gated
registers shift. The flops of the reset synchronizers are not on any chain. The scan flops
have only an inverted output, so the data inverts at every flop of a chain. The flow writes the
list of each chain's flops from ``scan_in`` to ``scan_out`` (scan_chains.txt in the level's
build folder), which the chip's pattern generation needs.

Keep-out for the process and aging monitor
------------------------------------------

Each partition leaves a 12 x 12 um area at the corner of its edge away from the ports, with no
cells and no signal wires on M1 to M7, for the chip's process and aging monitor. In the north
row (channels 0 to 3) it is the partition's north-east corner, at the die's north edge. In the
south row (channels 4 to 7), which is mirrored, it is the partition's south-east corner, at the
die's south edge. Power straps may cross the area. The top's floorplan report gives each
partition's origin and orientation.
