# Guastalla-PRB

Guastalla-PRB is the probe separator and channel estimator of a cable headend's upstream
OFDMA receiver. Up to eight cable modems send one probe symbol together, each on its own
staggered subcarrier comb at its own power. For each OFDMA channel the block removes the
probe's BPSK pattern, assigns every FFT bin to its modem, scales it by the modem's power
setting, accumulates the repetitions, and interpolates each modem's comb to every active
subcarrier. It serves eight channels, one hardened partition `prb_channel` each with eight
256x64 SRAMs, and a top `prb_top` that holds the register port, the descriptor router and
the 256-bit result packer. It is built in the ASAP7 PDK at 1.024 GHz and closes with aged
timing for a fifteen-year service life.

<img src="doc/images/prb_channel.png" width="220" alt="prb_channel after routing">

*`prb_channel` routed from the flow at 49fb4fa: SRAM columns in the north half, the monitor
keep-out at the north-east corner, standard cells in blue, ports on the south edge.*

The design is **not signed off**. Since the RTL freeze (11b405b) two faults found by the
project's tests changed the RTL: the core reset tree in `prb_reset` had no reset, so the top's
gate simulation failed from random starts, and a span of 9 bins or fewer left its first point
18 cycles after its last bin against the partition's 17. Both are fixed (RTL of 0b7f5c8) and
their failing runs are in the benches. The partition of that RTL is routed to GDS with no
router violation (flow at 49fb4fa). Its `signoff` run passes 26 checks, gate simulation, power
(59.7 mW), IR drop (0.29%) and clocks among them, and misses aged setup by 18.9 ps on 5
endpoints and 43 data transitions, because the repair stage that fixed both on the database
could not be routed. The top has not been rebuilt on that partition: its sign-off figures are
still those of the freeze layout (be8a970), and its new clock structure and power grid were
taken to GDS on the frozen partition in a scratch run (flat setup +14.8 ps, skew 92.8 ps,
insertion 585.2 ps, against -29.8, 158.9 and 555.6 ps at freeze). Each miss is listed in
`signoff/pending`.

<img src="doc/images/prb_top.png" width="300" alt="prb_top after routing">

*`prb_top` routed with the balanced clock structure and the new grid on the frozen partition
(scratch run of 855f364, [runs/top_clock_balance.rst](runs/top_clock_balance.rst)): the eight
partitions in two rows about the spine, the top's cells in the spine, the west strip, the east
head and the central channel.*

## Targets and results

Partition figures are from the `signoff` run on the partition built from the flow at
49fb4fa with the RTL of 0b7f5c8 ([runs/partition_forward.rst](runs/partition_forward.rst)).
Top sign-off figures are from the freeze layout (be8a970, [runs/top_freeze.rst](runs/top_freeze.rst)).
Flat figures marked "balanced" are from `scripts/flat_timing.tcl` on the scratch top of
[runs/top_clock_balance.rst](runs/top_clock_balance.rst) with the frozen partition's netlist.
Bench, coverage and mutant figures are from `make ci` on 4871fa6.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, aged setup at SS | 976.5625 ps, WNS >= 0 | partition -18.9 ps on 5 endpoints (`rst_n` into the store); top +22.9 ps (freeze); flat +14.8 ps (balanced) | signoff slack, flat timing |
| Hold at FF, fresh and aged | >= 0 | partition +5.4 ps aged; top -1.7 ps on 1 of 7,783 endpoints (freeze); flat -0.8 ps on 1 endpoint (balanced) | signoff slack, flat timing |
| Max transition, data | 75 ps at SS | partition 43 pins over, worst 133.3 ps; top 121 pins over, worst 252.1 ps (freeze; port buffers now stay at their pins, 0 port misses at placement) | signoff electrical |
| Max transition, clock | 45 ps at SS | partition 55.9 ps at the root buffer's input, register clock pins 44.7 ps at TT; top's own tree 45.9 ps (balanced) | flat timing, signoff clocks |
| Insertion delay from the top port | 600 ps aged | 585.2 ps (balanced); trunk to the partition pins 310.1 ps against its 306 ps budget | `scripts/flat_timing.tcl` |
| Skew | 100 ps aged | 92.8 ps (balanced), 158.9 ps at freeze | `scripts/flat_timing.tcl` |
| SLVT share | at most 28% | partition 8.5%; top 9.1% (freeze) | `scripts/check_floorplan.py` |
| Partition aspect and utilization | 1.6, 52% | 1.597, 53.1% routed | `scripts/check_floorplan.py` |
| Clock trunk layers | M5-M6, M6-M7 | partition 72.7 of 3,367 um off M5-M6, in pin approaches of at most 5.9 um on M4; top 557.2 of 6,097 um off M6-M7 (freeze, taps reaching M5 pins; the partition's clk pin is now on M6) | `scripts/check_floorplan.py` |
| Routing, DRC, LVS | clean | partition clean (0 router violations, DRC, LVS); top clean at freeze | signoff |
| Static IR drop | 1% partition, 2% top | partition 0.18% VDD and 0.29% VSS at 59.7 mW; top 1.49% VDD and 1.11% VSS with each partition charged 88.3 mW, on the frozen layout with the new grid rebuilt ([runs/top_pin_middles.rst](runs/top_pin_middles.rst)) | signoff ir |
| Scan chains | at most 500 flops | 12 chains of 354 to 355; top 104 chains of 85 to 485 | `scripts/check_floorplan.py` |
| Partition cells | about 24,000 (TAPS 3 to 5) | 30,922 synthesized, 28,743 without buffers and ties | signoff size |
| Group of 8 modems x 1,920 | within 16,000 cycles | 15,380 partition, 15,385 block | bench workload |
| Last bin to first point | at most 22 cycles, 17 at the partition | 14 partition workload, at most 17 on spans of 1 to 9 bins; 19 block workload, 22 on short spans | bench workload, `latency`, `features` |
| One 1,920-bin symbol | 1,920 cycles | 1,920 | bench workload |
| Coverage, lines and branches | 90% | partition 99.3%, 98.7%; top 99.7%, 99.5% | signoff coverage |
| Mutants killed | as locked | partition 30 of 30, 20 of 20 in control logic; top 30 of 30, 20 of 20 | signoff mutants |

## Closed and open

Closed: the specification, interface specification and review table; the reference model; the
RTL of both levels at full size with `TAPS` 3; both self-checking benches, race-free at the
partition's inputs, with a power-up run from all-ones and random starts and short-span latency
runs at both levels; the accumulator schedule proof with forwarded reads; the constraints for
all four modes and the aging derate script, with a case that shows it refuses a looser value;
the flow at both levels from synthesis through scan, clock tree, routing, a repair stage on the
routed database (not yet usable, see below), fill and GDS; the partition's gate simulation,
power and IR drop in `signoff`; the top's gate simulation, which passes on the synthesized
netlist of the current RTL in runs of its own; timing views written one session a corner, with
a typical view at both levels; the hand-off targets (`make handoff`), the aged timing and
transition reports (`make timing-reports`) and `make signoff`; coverage and mutants in CI at
both levels.

Open:

- Partition timing. The routed partition misses aged setup by 18.9 ps on 5 endpoints (`rst_n`
  into the read-select registers that the forward added) and has 43 data pins over 75 ps (worst
  133.3 ps). The repair stage fixes both on the database, but its reroute stops on a pin without
  an access point (`u_cfg.coef_active[36]/D`), so it is off for the partition
  ([runs/partition_forward.rst](runs/partition_forward.rst)).
- Partition clock transitions. The root buffer's input reads 55.9 ps against 45 ps at SS, driven
  from the `clk` pin across the partition. The tree is within its skew (53.8 ps) and insertion
  (269.8 ps) budgets.
- The top is not rebuilt on the partition of the current RTL. Its sign-off figures are the
  freeze layout's: hold -1.7 ps on one scan path, port register skew 89.9 ps against 48.8 ps,
  121 port-wire transitions over 75 ps (worst 252.1 ps), and no `--record` run.
- Top clock balance. On the frozen partition the balanced structure passes flat setup, skew and
  insertion, but the descriptor port's registers in the central channel are clocked up to 45 ps
  after the block's mean, so flat hold misses by 0.8 ps at FF and by 21.2 ps at SS on those
  inputs, and the trunk takes 310.1 ps against its 306 ps budget. The top balances to
  `PARTITION_CLOCK_LATENCY` = 230 ps, the frozen partition's figure; the current partition's
  tree needs its own.
- Clock transitions against 45 ps at SS: the top's own tree reaches 45.9 ps on one branch
  (balanced run), and the partition as listed above.
- The top's repair stage has not yet routed a top to completion: on the freeze layout its
  reroute stopped on 36 router violations ([runs/routed_repair.rst](runs/routed_repair.rst)).
  The balanced scratch run went from detailed route straight to fill.
- The top's new grid passes IR drop on the frozen layout with the grid rebuilt on it, but no top
  has been routed with it through sign-off. Each partition is still charged 88.3 mW, above the
  59.6 mW that its workload gives.
- The top's seven `clk` chains hold about 485 flops each, little room under 500.
- `make ci` took 16 minutes on a clean clone of 4871fa6 through `.ci/run` (10 passed, 0
  failed) at 8 flow threads.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model and the accumulator schedule proof |
| `tb/` | the two self-checking benches and the simulation models of the SRAM and clock gate |
| `constraints/` | SDC of both levels for the modes `func`, `func_aged`, `shift`, `shift_aged`, and the generated aging derates |
| `flow/` | synthesis settings and the Tcl stages: floorplan, power grid, scan, placement, clock tree, routing, repair on the routed database, fill, views |
| `signoff/` | sign-off configuration and the locked limits |
| `scripts/`, `tests/` | the project's own checks and their bad-input cases |
| `doc/` | the specification, the interface specification, integration notes and the review table |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The tools needed are OpenROAD-flow-scripts with OpenROAD and yosys, Verilator, Icarus
Verilog, KLayout's Python module and the `signoff` command, which is the project's sign-off.
Only `SIGNOFF PASS` from `signoff` is signed off.

    make ci          # the test command: function checks, own checks, partition to global placement, early runs
    make channel     # partition to GDS and its timing views
    make top         # top to GDS
    make handoff     # GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode of both levels
    make signoff     # both levels from the committed files, signoff at each, the project's checks
    make timing-reports   # aged setup, fresh and aged hold, transitions of both routed levels, flat timing
    make cell-census      # cells of each level by kind, synthesized and routed
    make pictures    # the layout pictures above

`make ci` prints `N passed, M failed` and fails on any failed step. Open items stand in
`signoff/pending` with their figures, the bench's runs among them.
