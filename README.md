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

*`prb_channel` of release 1.0 (83bef53): SRAM columns in the north half, the monitor keep-out
at the north-east corner, standard cells in blue, ports on the south edge.*

The design is **not signed off**. Release 1.0 is commit 83bef53, built by `make signoff` from
an empty build folder at 8 threads ([runs/release_1_0.rst](runs/release_1_0.rst)). Its
partition's `signoff` run is OPEN, not PASS, on one register clock pin of 52.2 ps at TT
against 45 ps, and its top's run FAIL (three M7 shorts at the clock trunk's column taps, hold
-6.9 ps, 42 data pins over 75 ps, a reset crossing).

Since the release, the top's grid leaves room for the trunk at each partition clk pin, the
reset leaf of the top's own logic takes a branch flop alone (the crossing failure), port
buffers are released around each legalization, and the repair stage is on. A top rebuilt
with these at 2b6fcdb on the release partition routed with no violation and reads +5.0 ps
setup, +9.3 ps hold and no data pin over 75 ps in the flow
([runs/top_reset_leaf.rst](runs/top_reset_leaf.rst)). Its `signoff` run read the pending
list as it stood before this top was built, so electrical, slack, drc and lvs failed only with
"nothing fails under the pending row"; crossings, clocks, grid, IR and the timing constraint
checks passed. Its routing check had reported 29 markers (24 on M3) in its first pass and not
finished when the figures were taken, and the run's report is not recorded. The stale rows are removed.
The partition rebuilt from its clock stage with registers moved off far leaves passes
`signoff`'s clocks, slack and electrical checks
([runs/partition_leaf_reach.rst](runs/partition_leaf_reach.rst)), but no top has been built
on it. Each miss is listed in `signoff/pending`.

<img src="doc/images/prb_top.png" width="300" alt="prb_top after routing">

*`prb_top` rebuilt at 2b6fcdb on the release partition: the eight partitions in two rows about the spine, the top's cells in
the spine, the west strip, the east head and the central channel.*

## Targets and results

Partition figures are from the `signoff` run with `--record` on the partition of release 1.0
([runs/partition_repair_order.rst](runs/partition_repair_order.rst)); flat partition figures
from `scripts/flat_timing.tcl` on the same layout. Top and flat figures are from the top rebuilt
at 2b6fcdb on the release partition ([runs/top_reset_leaf.rst](runs/top_reset_leaf.rst)): the
flow's final report with extracted parasitics and `scripts/flat_timing.tcl` on its routed
netlists. Bench, coverage and mutant figures are from that partition
run; `make ci` passed on e778d02 (10 steps, 16 minutes).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, aged setup at SS | 976.5625 ps, WNS >= 0 | partition +11.0 ps (`rst_n` into the store); top +5.0 ps routed; flat -8.6 ps in `func_aged` on 3 scan input paths into partitions 1 and 7, +40.9 ps in `func` | signoff slack, flow, flat timing |
| Hold at FF, fresh and aged | >= 0 | partition +2.4 ps; top +9.3 ps routed; flat passes at FF in all four modes, and at SS misses by 3.8 ps in `func_aged` and 7.8 ps in `shift_aged` on descriptor port inputs | signoff slack, flow, flat timing |
| Max transition, data | 75 ps at SS | partition 0 pins over, worst 74.7 ps; top 0 pins over routed | signoff electrical, flow |
| Max transition, clock | 45 ps at SS | partition 59.4 ps on 6 pins at SS aged (52.2 ps at TT on 1 pin, `u_store.ram_wdata[206]`); top's own tree 46.9 ps (`clkbuf_leaf_51_clkbranch10_tile_net/A`) | flat timing, signoff clocks |
| Insertion delay from the top port | 600 ps aged | 549.6 ps flat; trunk to the partition pins 302.6 ps against its 306 ps budget, inside a partition 244.1 ps against 294 | `scripts/flat_timing.tcl` |
| Skew | 100 ps aged | 66.0 ps flat; 10.5 ps between partition pins, 52.7 ps inside a partition; partition port register skew 27.8 ps against 48.8 ps | flat timing, signoff clocks |
| SLVT share | at most 28% | partition 8.8%; top 9.9% | `scripts/check_floorplan.py` |
| Partition aspect and utilization | 1.6, 52% | 1.597, 53.1% | `scripts/check_floorplan.py` |
| Clock trunk layers | M5-M6, M6-M7 | partition 81.5 of 3,388 um off M5-M6, in 74 pin approaches of at most 7.3 um on M4; top 228.4 um off M6-M7 in 118 pieces, at most 14.4 um on M5 (97.7 um at release 1.0) | `scripts/check_floorplan.py` |
| Routing, DRC, LVS | clean | partition clean; top 0 router violations in the flow, signoff's drc and lvs found no miss, its routing check 29 markers in its first pass, 24 on M3 (run unfinished) | signoff, flow |
| Static IR drop | 1% partition, 2% top | partition 0.18% VDD and 0.29% VSS at 59.8 mW, SRAMs charged 3 mW each on top of their model | signoff ir |
| Scan chains | at most 500 flops | partition 12 chains of 354 to 355; top 104 chains of at most 483 own flops | `scripts/check_floorplan.py` |
| Partition cells | about 24,000 (TAPS 3 to 5) | 30,922 synthesized, 28,743 without buffers and ties | signoff size |
| Group of 8 modems x 1,920 | within 16,000 cycles | 15,380 partition | bench workload |
| Last bin to first point | at most 22 cycles, 17 at the partition | 14 partition workload, at most 17 on spans of 1 to 9 bins | bench workload, `latency` |
| One 1,920-bin symbol | 1,920 cycles | 1,920 | bench workload |
| Coverage, lines and branches | 90% | partition 99.3%, 98.7% | signoff coverage |
| Mutants killed | as locked | partition 30 of 30, 20 of 20 in control logic | signoff mutants |

## Closed and open

Closed: the specification, interface specification and review table; the reference model; the
RTL of both levels at full size with `TAPS` 3; both self-checking benches with power-up and
short-span runs; the accumulator schedule proof; the constraints for all four modes and the
aging derate script, with a case that shows it refuses a looser value; the flow at both levels
from synthesis through scan, clock tree, routing, a repair stage on the routed database, fill,
GDS and timing views written one session a corner; `make handoff`, `make timing-reports` and
`make signoff`. The partition meets every target but the clock transition and the trunk
layers.

Open:

- Partition clock transitions. On the release layout one leaf register 28.8 um from its driver
  reads 52.2 ps at TT (59.4 ps at SS), and level-2 inputs of the register tree read 46 to
  52 ps at SS. The clock stage now moves such registers to a nearer leaf, and a partition
  rebuilt with it passes `signoff`'s clocks check, but there a detoured level-0 net reads
  61.6 ps at SS ([runs/partition_leaf_reach.rst](runs/partition_leaf_reach.rst)). A wide rule
  on every trunk net cut the global-route figure to 54.5 ps but did not converge in detailed
  routing. Earlier tries (sizing at global route, a 20 um sink cluster, sizing and twinning on
  the routed database) are in [runs/partition_repair_order.rst](runs/partition_repair_order.rst)
  and [runs/partition_clock_eco.rst](runs/partition_clock_eco.rst).
- The partition of the build folder is still the release partition, so the top's `levels`
  check stays open until a top is built on the partition with the leaf move.
- Trunk layers: the release partition has 81.5 um of trunk on M4 in pin approaches of at most
  7.3 um. The rebuilt top has 228.4 um off M6-M7 in 118 pieces, at most 14.4 um on M5 and
  12.1 um on M3 (97.7 um in 50 pieces at release 1.0).
- Flat timing of the rebuilt top at SS: in `func_aged` setup -8.6 ps on three paths from
  `scan_in` ports to the first scan flops in partitions 1 and 7 and hold -3.8 ps on two
  descriptor port inputs (`desc_data[61]`, `desc_valid`), in `shift_aged` hold -7.8 ps on six
  descriptor port inputs. The runs without aging and every run at FF pass.
- Top routing: `signoff`'s routing check reported 29 markers in its first pass (16
  Lef58EolKeepOut, 6 Min Width, 24 of them on M3) that the flow's router did not report.
- The top has had no `signoff` run with `--record`, and its one run of the rebuilt layout read
  a pending list with rows for misses that the layout no longer has.
- The repair stage's count of clock pins over the limit reads 0, because the timer's limit
  check lists no clock pin; clock transitions are read from `scripts/flat_timing.tcl` and
  `signoff`.
- The timing reports of the routed levels were not rerun on this machine.
- The repair stage on the partition stops on a pin without access
  (`u_cfg.coef_active[36]/D`) on the layout of `partition_forward`; the release partition needed
  no repair.
- The accumulator schedule proof has a wall-clock limit of 55 s a case, and it failed once
  with "time limit reached" while a top sign-off run loaded the machine.
- The top's seven `clk` chains hold about 485 flops each, little room under 500.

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
