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

*`prb_channel` of release 1.7: SRAM columns in the north half, the monitor keep-out at the
north-east corner, standard cells in blue, ports on the south edge.*

**The design is not signed off.** Release 1.7 is commit 06f60d4
([runs/release_1_7.rst](runs/release_1_7.rst)). One `make signoff THREADS=8` at that commit, in
a clean clone with an empty build folder, gave these verdicts:

| Level or check | Result |
|---|---|
| `signoff`, `prb_channel` | `SIGNOFF PASS` (29 checks) |
| `signoff`, `prb_top` | `SIGNOFF PASS` (30 checks) |
| scan shift, four-state reset, bump sources | PASS at both levels |
| flat timing | FAIL on the skew inside each partition only (62.3 ps aged against its 60 ps share); setup and hold pass in all eight runs, and every clock pin meets 45 ps at SS |
| layout check | FAIL on trunk pieces off the trunk layers (75.8 um in the partition, 36.4 um at the top) |

Every miss stands in `signoff/pending` with its figure. Figures below are from the release 1.7
build unless a row says otherwise. Commits after 06f60d4 change documents, comments and run
records, and set the repair stage's clock threshold from 44 to 45 ps, which has been tried on
the partition alone (below) and not yet in a `make signoff` run.

<img src="doc/images/prb_top.png" width="300" alt="prb_top after routing">

*`prb_top` of release 1.7: the eight partitions in two rows about the spine, the top's cells
in the spine, the west strip, the east head and the central channel.*

## Targets and results

Sign-off and flat figures are from the release's `make signoff`
([runs/release_1_7.rst](runs/release_1_7.rst)). The excerpts of `make timing-reports` on the
release 1.7 layouts are in [runs/timing_release_1_7.rst](runs/timing_release_1_7.rst). `make ci`
passed on a clean clone of 704c5c4 with an empty HOME (11 steps, 0 failed, 1,128 s).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, aged setup at SS | 976.5625 ps, WNS >= 0 | partition +18.9 ps (`u_accumulate.add_select_low[0]` into `u_store.ram_wdata[506]`); top +15.8 ps (`res_ready` into `u_pack.u_port.out_data[113]`); flat +5.5 ps | signoff slack, flat timing |
| Hold at FF, fresh and aged | >= 0 | partition +4.0 ps; top +10.0 ps; flat +4.0 ps, and +7.1 ps at SS aged | signoff slack, flat timing |
| Max transition, data | 75 ps at SS | partition 0 pins over, worst 72.9 ps; top 0 over, worst 74.8 ps (`place30936/A`) | signoff electrical |
| Max transition, clock | 45 ps at SS | partition 0 of 6,413 pins over, worst 43.3 ps at SS aged (`clkbuf_2_0_0_clk_regs/A`), 20.1 ps at TT; top's own tree 0 of 5,363 over, worst 41.3 ps at SS aged, 35.5 ps at TT | timing reports, flat timing, signoff clocks |
| Insertion delay from the top port | 600 ps aged | 568.0 ps flat; inside a partition 250.3 ps against 294 | flat timing |
| Skew | 100 ps aged | 89.6 ps flat; 5.2 ps between partition pins; **miss** inside a partition, 62.3 ps against its 60 ps share; port register skew 28.9 ps in the partition and 35.8 ps at the top against 48.8 ps | flat timing, signoff clocks |
| SLVT share | at most 28% | partition 8.3%; top 8.8% | `scripts/check_floorplan.py` |
| Partition aspect and utilization | 1.6, 52% | 1.597, 53.6% | `scripts/check_floorplan.py` |
| Clock trunk layers | M5-M6, M6-M7 | **Miss**: partition 75.8 um off M5-M6 in 78 pieces, at most 6.89 um on M4; top 36.4 um off M6-M7 in 32 pieces, at most 3.78 um on M5 | `scripts/check_floorplan.py` |
| Routing, DRC, LVS | clean | clean at both levels | signoff |
| Static IR drop | 1% partition, 2% top | partition 0.26% VDD and 0.31% VSS at 59.99 mW; top 1.34% VDD and 1.09% VSS at 493.4 mW | signoff ir |
| Scan chains | at most 500 flops | partition 12 chains of 361 to 362; top 104 chains of 86 to 490 flops, all shifted | scan shift |
| Block cells | about 206,000 placed cells and 64 SRAM macros | **Miss**: 374,347 routed cells (412,717 with taps), 82% over, and 64 SRAMs. Synthesis gives 269,530, and the flow adds clock trees and hold, repair and port buffers (12,912 a partition, 20,096 at the top) | `scripts/cell_census.py` |
| Partition cells | about 24,000, the estimate's share | 42,471 routed, 77% over, and 31,778 synthesized (29,542 without buffers and ties) | `scripts/cell_census.py`, signoff size |
| Top's own cells | about 14,000, the estimate's share | 34,579 routed, 147% over, and 15,306 synthesized | `scripts/cell_census.py` |
| Group of 8 modems x 1,920 | within 16,000 cycles | 15,380 partition, 15,385 block | bench workload |
| Last bin to first point | at most 22 cycles, 17 at the partition | 14 partition, 19 block on the workload | bench workload |
| One 1,920-bin symbol | 1,920 cycles | 1,920 | bench workload |
| Coverage, lines and branches | 90% | partition 99.0%, 98.1%; top 99.7%, 99.5% | signoff coverage |
| Mutants killed | as locked | 30 of 30, 20 of 20 in control logic at each level | signoff mutants |

## Closed and open

Closed: the specification, interface specification and review table; the reference model; the
RTL of both levels at full size with `TAPS` 3; both self-checking benches with power-up and
short-span runs; the accumulator schedule proof; the constraints for all four modes and the
aging derate script, with a case that shows it refuses a looser value; the flow at both levels
from synthesis through scan, clock tree, routing, a repair stage on the routed database, fill
and GDS; the hand-off views of both levels from `make handoff` (GDS, LEF, Liberty at SS, TT and
FF, aged Liberty at SS and FF, netlist, SPEF, SDC per mode); `SIGNOFF PASS` at both levels in one
`make signoff` run; setup and hold of the block timed flat in all eight runs; the 45 ps clock
transition limit at SS at both levels.

Open:

- The design is not signed off while the project's flat timing and layout checks fail, on
  the skew inside a partition and the trunk layers below.
- Skew inside a partition: 62.3 ps aged in release 1.7 against the plan's 60 ps share (the
  block's 89.6 ps meets 100 ps). The latest register, `bin_data_q[11]`, hangs behind the
  second of the repair stage's two clock repeaters, which the release's threshold of 44 ps put
  on `clknet_2_0_0_clk_regs` for a pin at 44.2 ps, within the limit. At 45 ps the stage
  inserts only the repeater for the two pins that missed the limit. A trial of the repair stage
  with that threshold, at four threads on the same routed partition, passed the flat timing
  check on the partition alone, with 56.2 ps of skew inside it and 44.2 ps at the worst clock
  pin ([runs/partition_clock_repeaters.rst](runs/partition_clock_repeaters.rst)). The threshold of
  45 ps is committed and has not yet run through `make signoff`.
- The partition's clock pins at SS are within 2 ps of the limit on the level-0 net
  (`clkbuf_2_0_0_clk_regs/A` 43.3 ps) and on the tree builder's dummy load `clkload29`
  (42.8 ps), which lies 60 um from its driver.
- Trunk layers: pieces below the trunk layers at both levels (figures above). The long ones in
  the partition lie under trunk guides whose gcells have every track on the trunk layer under a
  supply strap, so the router takes the layer below. Guides widened by one gcell, as at the top,
  took the partition to 22.9 um, but one of its clock pins to 54.3 ps at SS, so its guides are
  not widened ([runs/trunk_guides.rst](runs/trunk_guides.rst),
  [runs/leaf_drivers_trunk.rst](runs/leaf_drivers_trunk.rst)). In release 1.6 what was left
  at the top were joins between pins of one trunk net less than about 3 um apart; the 32 pieces
  of release 1.7 (at most 3.78 um) were not examined.
- At global route the clock nets above the leaves carry about 1.45 times the capacitance that
  extraction gives them (0.119 fF per um extracted on M5 against the estimate's 0.172), because
  the estimate does not see their double spacing. Scaling them to the extracted figure took the
  partition's hold buffers at global route from 287 to 238, but the routed partition then
  missed setup by 7.9 ps on the `rst_n` fan-out, so the flow keeps the plain estimate
  ([runs/partition_ndr_cap.rst](runs/partition_ndr_cap.rst)).
- Small changes to the partition have moved its worst aged setup path by several ps either way
  (+0.9 ps in release 1.4, +22.9 ps in releases 1.5 and 1.6 with the same flow, +18.9 ps in
  release 1.7).
- At the block, the acknowledge of a SPAN or SEED write waits until the channel's bins that the
  block accepted before it have entered the partition, which lasts as long as the result
  stream holds the channel back (interface specification, Channel registers).
- The top's setup repair on the routed database with buffering stopped with GRT-0703 on a net
  into a partition pin, so the top's repair stage repairs setup by resizing only
  (`ECO_SETUP_SIZING`); the cause in the router was not found
  ([runs/top_flat_margins.rst](runs/top_flat_margins.rst)).
- Every make run streams the GDS again, with a new date in its header, so `make signoff` runs
  no build beside or after a sign-off run.
- The top's repair stage takes 20 to 30 minutes a round (1,629 s in release 1.7), since each
  router attempt is a detailed route over the whole die. The partition's takes two rounds when
  it inserts clock repeaters (1,469 s).
- For the repair stage's detailed route, nets with a non-default rule whose wires stand lose
  that rule and get it back afterwards, so new wires beside them keep only the default spacing.
- The aged timing views shift each port's checks and delays by one figure measured from that
  port's worst path; the tables' dependence on slew and load is that of the plain view.
- The repair stage's row of clock pins over the transition limit comes from the timer's limit
  check, which lists no clock pin, and reads 0. Its row of clock pins over the repeater
  threshold reads every clock pin.
- The thread count is part of every stage's stamp, so a make target run at another thread
  count than the build folder's rebuilds the layouts it depends on.
- The accumulator schedule proof has a wall-clock limit of 55 s a case, and it failed once
  with "time limit reached" while a top sign-off run loaded the machine.
- The top's seven `clk` chains hold 489 or 490 flops each, little room under 500.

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
