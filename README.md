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

*`prb_channel` of release 1.8: SRAM columns in the north half, the monitor keep-out at the
north-east corner, standard cells in blue, ports on the south edge.*

**The design is not signed off.** Release 1.8 is commit e185a5b
([runs/release_1_8.rst](runs/release_1_8.rst)). One `make signoff THREADS=8` at that commit, in
a clean clone with an empty build folder, gave these verdicts:

| Level or check | Result |
|---|---|
| `signoff`, `prb_channel` | `SIGNOFF PASS` (29 checks) |
| `signoff`, `prb_top` | `SIGNOFF PASS` (30 checks) |
| scan shift, four-state reset, bump sources | PASS at both levels |
| flat timing | PASS: setup and hold in all eight runs, skew inside each partition 55.9 ps aged against its 60 ps share, every clock pin within 45 ps at SS at both levels |
| layout check | FAIL on trunk pieces off the trunk layers (75.8 um in the partition, 57.4 um at the top) |

Every miss stands in `signoff/pending` with its figure. Figures below are from the release 1.8
build unless a row says otherwise. Commits after e185a5b change documents, run records and
pictures only.

<img src="doc/images/prb_top.png" width="300" alt="prb_top after routing">

*`prb_top` of release 1.8: the eight partitions in two rows about the spine, the top's cells
in the spine, the west strip, the east head and the central channel.*

## Targets and results

Sign-off and flat figures are from the release's `make signoff`
([runs/release_1_8.rst](runs/release_1_8.rst)). The excerpts of `make timing-reports` on the
release 1.8 layouts are in [runs/timing_release_1_8.rst](runs/timing_release_1_8.rst). `make ci`
passed through `.ci/run` on a clean clone of 2342796 with an empty HOME (11 steps, 0 failed, 757 s).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, aged setup at SS | 976.5625 ps, WNS >= 0 | partition +18.9 ps (`u_accumulate.add_select_low[0]` into `u_store.ram_wdata[506]`); top +18.4 ps (`bin_valid[2]` into `g_stream[2].u_bin_port.out_data[24]`); flat +18.9 ps | signoff slack, flat timing |
| Hold at FF, fresh and aged | >= 0 | partition +4.0 ps; top +10.0 ps; flat +4.0 ps, and +7.1 ps at SS aged | signoff slack, flat timing |
| Max transition, data | 75 ps at SS | partition 0 pins over, worst 72.9 ps; top 0 over, worst 74.7 ps (`_17492_/A1`) | signoff electrical |
| Max transition, clock | 45 ps at SS | partition 0 of 6,411 pins over, worst 44.2 ps at SS aged (`clkbuf_5_0_0_clk_regs/A`), 20.1 ps at TT; top's own tree 0 of 5,313 over, worst 44.99 ps at SS aged (`u_reset.u_core_sync.q/CLK`), 39.7 ps at TT | timing reports, flat timing, signoff clocks |
| Insertion delay from the top port | 600 ps aged | 565.1 ps flat; inside a partition 243.8 ps against 294 | flat timing |
| Skew | 100 ps aged | 85.1 ps flat; 3.0 ps between partition pins; 55.9 ps inside a partition against its 60 ps share; port register skew 25.5 ps in the partition and 38.9 ps at the top against 48.8 ps | flat timing, signoff clocks |
| SLVT share | at most 28% | partition 8.3%; top 8.9% | `scripts/check_floorplan.py` |
| Partition aspect and utilization | 1.6, 52% | 1.597, 53.6% | `scripts/check_floorplan.py` |
| Clock trunk layers | M5-M6, M6-M7 | **Miss**: partition 75.8 um off M5-M6 in 78 pieces, at most 6.89 um on M4; top 57.4 um off M6-M7 in 56 pieces, at most 3.56 um on M5 | `scripts/check_floorplan.py` |
| Routing, DRC, LVS | clean | clean at both levels | signoff |
| Static IR drop | 1% partition, 2% top | partition 0.26% VDD and 0.31% VSS at 59.99 mW; top 1.34% VDD and 1.09% VSS at 493.3 mW | signoff ir |
| Scan chains | at most 500 flops | partition 12 chains of 361 to 362; top 104 chains of 86 to 490 flops, all shifted | scan shift |
| Block cells | about 206,000 placed cells and 64 SRAM macros | **Miss**: 374,152 routed cells (412,522 with taps), 82% over, and 64 SRAMs. Synthesis gives 269,530, and the flow adds clock trees and hold, repair and port buffers (12,912 a partition, 19,905 at the top) | `scripts/cell_census.py` |
| Partition cells | about 24,000, the estimate's share | 42,471 routed, 77% over, and 31,778 synthesized (29,542 without buffers and ties) | `scripts/cell_census.py`, signoff size |
| Top's own cells | about 14,000, the estimate's share | 34,384 routed, 146% over, and 15,306 synthesized | `scripts/cell_census.py` |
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
`make signoff` run; the block timed flat in all eight runs, with its clock figures and the skew
inside each partition within their shares; the 45 ps clock transition limit at SS at both levels.

Open:

- The design is not signed off while the project's layout check fails on the trunk layers
  below.
- Clock pins within 1 ps of the 45 ps limit at SS: at the top the reset synchronizer
  `u_reset.u_core_sync` reads 44.99 ps (`q`) and 44.9 ps (`meta`) on
  `clknet_3_5_0_clkbranch7_tile_net` (41.3 ps was the top's worst in release 1.7); in the
  partition `clkbuf_5_0_0_clk_regs/A` reads 44.2 ps. The top's repair stage gives no clock
  repeaters.
- Trunk layers: pieces below the trunk layers at both levels (figures above), grown at the top
  from 36.4 um in release 1.7 to 57.4 um. The long ones in the partition lie under trunk guides
  whose gcells have every track on the trunk layer under a supply strap, so the router takes the
  layer below. Guides widened by one gcell, as at the top, took the partition to 22.9 um, but
  one of its clock pins to 54.3 ps at SS, so its guides are not widened
  ([runs/trunk_guides.rst](runs/trunk_guides.rst),
  [runs/leaf_drivers_trunk.rst](runs/leaf_drivers_trunk.rst)). At the top, 12.8 um of the 57.4
  um lie in 28 pieces of 0.1 to 0.9 um on M5 and M4, every 4 um along the M6 run of
  `clkbranch11_start_net` beside an M6 supply strap, for a cause not found; the rest are joins
  of 1 to 3.6 um near pins, as in release 1.7 ([runs/release_1_8.rst](runs/release_1_8.rst)).
- At global route the clock nets above the leaves carry about 1.45 times the capacitance that
  extraction gives them (0.119 fF per um extracted on M5 against the estimate's 0.172), because
  the estimate does not see their double spacing. Scaling them to the extracted figure took the
  partition's hold buffers at global route from 287 to 238, but the routed partition then
  missed setup by 7.9 ps on the `rst_n` fan-out, so the flow keeps the plain estimate
  ([runs/partition_ndr_cap.rst](runs/partition_ndr_cap.rst)).
- Small changes to the partition have moved its worst aged setup path by several ps either way
  (+0.9 ps in release 1.4, +22.9 ps in releases 1.5 and 1.6 with the same flow, +18.9 ps in
  releases 1.7 and 1.8). A change to the partition lays the top out afresh: one repeater fewer
  in the partition moved the top's clock stage, its trunk pieces and its worst clock pin.
- At the block, the acknowledge of a SPAN or SEED write waits until the channel's bins that the
  block accepted before it have entered the partition, which lasts as long as the result
  stream holds the channel back (interface specification, Channel registers).
- The top's setup repair on the routed database with buffering stopped with GRT-0703 on a net
  into a partition pin, so the top's repair stage repairs setup by resizing only
  (`ECO_SETUP_SIZING`); the cause in the router was not found
  ([runs/top_flat_margins.rst](runs/top_flat_margins.rst)).
- Every make run streams the GDS again, with a new date in its header, so `make signoff` runs
  no build beside or after a sign-off run.
- The top's repair stage takes 20 to 40 minutes (2,341 s in release 1.8, where its detailed
  route stopped once on a pin without an access point and the stage started again), since each
  router attempt is a detailed route over the whole die. The partition's takes two rounds when
  it inserts clock repeaters (1,489 s).
- For the repair stage's detailed route, nets with a non-default rule whose wires stand lose
  that rule and get it back afterwards, so new wires beside them keep only the default spacing.
- The aged timing views shift each port's checks and delays by one figure measured from that
  port's worst path; the tables' dependence on slew and load is that of the plain view.
- The repair stage's row of clock pins over the transition limit comes from the timer's limit
  check, which lists no clock pin, and reads 0. Its row of clock pins over 45 ps reads every
  clock pin.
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
