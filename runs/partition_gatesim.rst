Partition gate simulation, power and IR drop
============================================

The routed partition of partition_freeze (RTL 11b405b, layout of f9fcd73) was judged again by
``signoff run signoff/prb_channel.toml`` with ``--only gatesim``, then ``--only power`` and
``--only ir``, each in its own output folder. Nothing in the layout changed.

Cause and fix. In partition_freeze every run on the final netlist lost register accesses,
because the simulator computed the gate of ``rst_n`` and ``cfg_sel`` (``_32199_``, into
``cfg_sel_q``) only at time 0. Both inputs were written by the bench's class through a virtual
interface with blocking assignments. The bench now keeps the partition's inputs as plain
variables in its module and sets them with nonblocking assignments on the falling edge, from
values that the class computes in its tick. The outputs are copied into the class before each
tick. On the RTL every run gives the same cycles and points as before. With that bench the
gate gets its values at run time, and every run passes on both netlists from all four starts::

    PASS  gatesim      24 of 24 items passed, 121 s
    PASS  power        3 of 3 items passed, 151 s
    figures: power_mw=59.562
          drop/VDD  0.17971 % (at most 1), 1.26 mV at u_store.u_sram_b2.u_ram (106.1, 149.712)
          drop/VSS  0.23643 % (at most 1), 1.66 mV at clkbuf_5_28_0_clk_regs (76.032, 100.44)

The ir run failed only on its pending row, under which nothing failed any more. That row and
the rows for gatesim and power are removed, and with them the project's own gate simulation,
which stood in for the check while it failed. A run of the three checks together after the
bench gained its latency run gave the same power and drop, and gatesim failed only on that run
(18 cycles on both netlists, as on the RTL)::

    OPEN  gatesim      22 of 24 items passed, 163 s
    PASS  power        3 of 3 items passed, 186 s
    PASS  ir           2 of 2 items passed, 346 s

================================  ======================  ======================
Figure                            partition_freeze        this run
================================  ======================  ======================
gatesim items passed              12 of 24                24 of 24
power, workload at TT             not measured            59.56 mW
of it the eight SRAMs              --                      47.15 mW
internal / switching / leakage    --                      30.61 / 3.87 / 1.09 mW
static drop, VDD                  not measured            0.180% (1.26 mV)
static drop, VSS                  not measured            0.236% (1.66 mV)
================================  ======================  ======================

The power comes from the workload run without cell delays, so glitches are left out, and the
SRAMs count only what their Liberty and the configured 3 mW state. The whole partition run was
not repeated, so runs/signoff.csv has no power figure for the partition yet. The top still
charges each partition 88.3 mW in its own IR run.
