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

*`prb_channel` of release 1.5: SRAM columns in the north half, the monitor keep-out at the
north-east corner, standard cells in blue, ports on the south edge.*

**The design is not signed off.** Release 1.5 is commit 919722e
([runs/release_1_5.rst](runs/release_1_5.rst)), the layout of the RTL as it is now, with the
three faults of [runs/rtl_faults.rst](runs/rtl_faults.rst) mended. Its `make signoff` ran in a
clean clone with an empty build folder, after `make channel` had built the partition there
with the same inputs, and gave these verdicts:

| Level or check | Result |
|---|---|
| `signoff`, `prb_channel` | `SIGNOFF PASS` (29 checks), and `SIGNOFF PASS` with `--release` |
| `signoff`, `prb_top` | in the make run `SIGNOFF FAIL` on the record alone (29 checks pass), as its cell area and wire length moved by more than 2% from release 1.4's figures; with those renewed from this build (919722e), `SIGNOFF PASS` with `--release` (30 checks) |
| scan shift, four-state reset, bump sources | PASS at both levels |
| flat timing | FAIL on clock transitions only: 47.5 ps in the partition and 46.0 ps on the top's own tree; setup and hold pass in all eight runs |
| layout check | FAIL on trunk pieces off the trunk layers (113.2 um in the partition, 71.2 um at the top) |

The flow has changed since release 1.5: the clock stage moves leaf drivers that lie away from
their registers, and the repair stage keeps the wires of nets with a non-default rule
([runs/leaf_drivers_trunk.rst](runs/leaf_drivers_trunk.rst)). The layout of that flow is judged
by a new `make signoff`, whose verdicts are not yet in this file.

Every miss stands in `signoff/pending` with its figure. Releases 1.3 (e0cde50) and 1.4
(c38f164) passed `signoff` at both levels, with the RTL before the mends; releases 1.0
(83bef53), 1.1 (5ad58b1) and 1.2 (eade57f) did not pass it at the top. Figures below are from
the release 1.5 build unless a row says otherwise.

<img src="doc/images/prb_top.png" width="300" alt="prb_top after routing">

*`prb_top` of release 1.5: the eight partitions in two rows about the spine, the top's cells
in the spine, the west strip, the east head and the central channel.*

## Targets and results

Sign-off and flat figures are from the release's `make signoff`
([runs/release_1_5.rst](runs/release_1_5.rst)). The excerpts of `make timing-reports` on the
release 1.5 layouts are in [runs/timing_release_1_5.rst](runs/timing_release_1_5.rst). `make ci`
passed on a clean clone of
ea734b0 with an empty HOME (11 steps, 0 failed, 1,113 s).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, aged setup at SS | 976.5625 ps, WNS >= 0 | partition +22.9 ps (`u_accumulate.add_select_low[0]` into `u_store.ram_wdata[442]`); top +13.8 ps (`bin_valid[0]` into `g_stream[0].u_bin_port.out_data[3]`); flat +22.9 ps | signoff slack, flat timing |
| Hold at FF, fresh and aged | >= 0 | partition +5.1 ps; top +10.0 ps; flat +6.9 ps, and +7.2 ps at SS aged | signoff slack, flat timing |
| Max transition, data | 75 ps at SS | partition 0 pins over, worst 72.9 ps; top 0 over, worst 74.8 ps (`_21399_/B`) | signoff electrical |
| Max transition, clock | 45 ps at SS | **Miss**: partition 47.5 ps at SS aged (`clkbuf_5_31_0_clk_regs/A`), 20.3 ps at TT; top 46.0 ps at SS aged (`g_stream[0].u_bin_port.g_skid.skid_data[4]/CLK`), 41.8 ps at TT | flat timing, signoff clocks |
| Insertion delay from the top port | 600 ps aged | 560.6 ps flat; inside a partition 244.5 ps against 294 | flat timing |
| Skew | 100 ps aged | 81.5 ps flat; 4.1 ps between partition pins, 52.9 ps inside a partition; port register skew 26.0 ps in the partition and 40.3 ps at the top against 48.8 ps | flat timing, signoff clocks |
| SLVT share | at most 28% | partition 8.3%; top 8.9% | `scripts/check_floorplan.py` |
| Partition aspect and utilization | 1.6, 52% | 1.597, 53.6% | `scripts/check_floorplan.py` |
| Clock trunk layers | M5-M6, M6-M7 | **Miss**: partition 113.2 of 3,543 um off M5-M6 in 93 pieces, at most 6.89 um on M4; top 71.2 of 3,849 um off M6-M7 in 59 pieces, at most 2.96 um on M5 | `scripts/check_floorplan.py` |
| Routing, DRC, LVS | clean | clean at both levels | signoff |
| Static IR drop | 1% partition, 2% top | partition 0.29% VDD and 0.32% VSS at 59.97 mW; top 1.34% VDD and 1.09% VSS at 493.2 mW | signoff ir |
| Scan chains | at most 500 flops | partition 12 chains of 361 to 362; top 104 chains of 86 to 490 flops, all shifted | scan shift |
| Block cells | about 206,000 placed cells and 64 SRAM macros | **Miss**: 374,291 routed cells (412,661 with taps), 82% over, and 64 SRAMs. Synthesis gives 269,530, and the flow adds clock trees and hold, repair and port buffers (12,904 a partition, 20,109 at the top) | `scripts/cell_census.py` |
| Partition cells | about 24,000, the estimate's share | 42,463 routed, 77% over, and 31,778 synthesized (29,542 without buffers and ties) | `scripts/cell_census.py`, signoff size |
| Top's own cells | about 14,000, the estimate's share | 34,587 routed, 147% over, and 15,306 synthesized | `scripts/cell_census.py` |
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
FF, aged Liberty at SS and FF, netlist, SPEF, SDC per mode); the sign-off of both levels by
`signoff` in releases 1.3 and 1.4, and in release 1.5 with `--release`;
setup and hold of the block timed flat in all eight runs.

Open:

- The design is not signed off while the project's flat timing and layout checks fail, on
  the clock transitions and the trunk layers below.
- Top sign-off record. The mends added 45 flops and their logic to the top, and the top's cell
  area and wire length moved by 2.6% and 2.9% from release 1.4's record, so the make run's top
  sign-off failed that check alone. The two figures were renewed from this build
  (`signoff run --record --only placement,routing`), and `signoff run --release` on the same
  build then passed the top. No single make run has yet given `SIGNOFF PASS` at both levels on
  the mended RTL.
- Partition clock transition at SS: 47.5 ps at SS aged on a level-5 input
  (`clkbuf_5_31_0_clk_regs/A`) in release 1.5, 20.3 ps at TT where `signoff` reads clock pins.
  In release 1.4 the level-0 net `clknet_0_clk_regs` was routed 106 um round to one of its
  four loads and read 61.6 ps. A shorter buffer distance,
  wide trunk wires on every trunk net or on the 11 slowest, sizing, clustering and twinning on
  the routed database, and twinned drivers or a new stage in the clock stage each missed
  ([runs/partition_leaf_reach.rst](runs/partition_leaf_reach.rst),
  [runs/partition_repair_order.rst](runs/partition_repair_order.rst),
  [runs/partition_clock_eco.rst](runs/partition_clock_eco.rst),
  [runs/partition_clock_twins.rst](runs/partition_clock_twins.rst)). The twins showed that the
  upper levels need buffers at fixed tap points of the outline, as the top's trunk has.
- The top's own clock transition at SS: 46.0 ps at SS aged on the bin port registers of
  channel 0 in release 1.5, 41.8 ps at TT; 43.1 ps in release 1.4. Their leaf driver stood
  13.6 um from its registers, which the clock stage now mends.
- Trunk layers: pieces below the trunk layers at both levels (figures above). The long ones in
  the partition lay under trunk guides whose gcells have every track on the trunk layer under a
  supply strap, so the router takes the layer below. Guides widened by one gcell, as at the top,
  took the partition to 22.9 um, but its clock edges to 54.3 ps at SS, so its guides are not
  widened ([runs/trunk_guides.rst](runs/trunk_guides.rst),
  [runs/leaf_drivers_trunk.rst](runs/leaf_drivers_trunk.rst)). At both levels the repair
  stage's detailed route redrew the nets with a non-default rule off their guides (the
  partition from 79.9 to 113.2 um, the top from 35.3 to 71.2 um in release 1.5), which the
  repair stage now avoids. What is left besides are joins between pins of one trunk net less
  than about 3 um apart.
- At global route the clock nets above the leaves carry about 1.45 times the capacitance that
  extraction gives them (0.119 fF per um extracted on M5 against the estimate's 0.172), because
  the estimate does not see their double spacing. Scaling them to the extracted figure took the
  partition's hold buffers at global route from 287 to 238, but the routed partition then
  missed setup by 7.9 ps on the `rst_n` fan-out, so the flow keeps the plain estimate
  ([runs/partition_ndr_cap.rst](runs/partition_ndr_cap.rst)).
- The partition's aged setup at sign-off rose from +0.9 ps in release 1.4 (`rst_n` into
  `u_result.skid_valid`) to +22.9 ps in release 1.5, with no change of its flow; small changes
  to the partition have moved its worst path by several ps either way before.
- At the block, the acknowledge of a SPAN or SEED write waits until the channel's bins that the
  block accepted before it have entered the partition, which lasts as long as the result
  stream holds the channel back (interface specification, Channel registers).
- The top's setup repair on the routed database with buffering stopped with GRT-0703 on a net
  into a partition pin, so the top's repair stage repairs setup by resizing only
  (`ECO_SETUP_SIZING`); the cause in the router was not found
  ([runs/top_flat_margins.rst](runs/top_flat_margins.rst)).
- Every make run streams the GDS again, with a new date in its header, so `make signoff` runs
  no build beside or after a sign-off run.
- The top's repair stage takes up to an hour, since each router attempt and each round is a
  detailed route over the whole die (1,901 s for one round in release 1.5, 3,123 s for two in
  release 1.4). A partition that needs any repair is rerouted whole (1,361 s in release 1.5).
- The aged timing views shift each port's checks and delays by one figure measured from that
  port's worst path; the tables' dependence on slew and load is that of the plain view.
- The repair stage's count of clock pins over the limit reads 0, because the timer's limit
  check lists no clock pin; clock transitions are read from `scripts/flat_timing.tcl`, the
  timing reports and `signoff`.
- The thread count is part of every stage's stamp, so a make target run at another thread
  count than the build folder's rebuilds the layouts it depends on.
- The accumulator schedule proof has a wall-clock limit of 55 s a case, and it failed once
  with "time limit reached" while a top sign-off run loaded the machine.
- The top's seven `clk` chains hold 489 or 490 flops each in release 1.5, little room under
  500.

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
