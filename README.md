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

*`prb_channel` built at 8f836bd: SRAM columns in the north half, the monitor keep-out at the
north-east corner, standard cells in blue, ports on the south edge.*

`signoff` gives `SIGNOFF PASS` at both levels: `prb_channel` (28 checks) on the partition
built from an empty build folder at 8f836bd ([runs/partition_pass.rst](runs/partition_pass.rst)),
and `prb_top` (29 checks) on the top built on it at 29f50a9
([runs/top_pass.rst](runs/top_pass.rst)), in separate runs on that one build folder. The
design is **not signed off**: that takes one `make signoff` from an empty folder at one commit,
and the project's own flat timing, clock transition and trunk layer checks still miss (scan
inputs into the partitions and descriptor input hold at SS in the aged modes, one partition
clock net at SS, short trunk pieces), as listed below and in `signoff/pending`.

Release 1.0 is commit 83bef53 ([runs/release_1_0.rst](runs/release_1_0.rst)); its partition's
run was OPEN and its top's FAIL. No later release has been made.

<img src="doc/images/prb_top.png" width="300" alt="prb_top after routing">

*`prb_top` built at 29f50a9 on that partition: the eight partitions in two rows about the
spine, the top's cells in the spine, the west strip, the east head and the central channel.*

## Targets and results

Partition figures are from its `signoff` run with `--record`
([runs/partition_pass.rst](runs/partition_pass.rst)). Top figures are from the top built at
29f50a9 on that partition and its `signoff` run
([runs/top_pass.rst](runs/top_pass.rst)), flat figures from
`scripts/flat_timing.tcl` on both routed netlists, transitions from `make timing-reports`
([runs/timing_rebuild.rst](runs/timing_rebuild.rst)). `make ci` passed on a clean clone of
82a8b80 (10 steps, 0 failed, 15 minutes).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, aged setup at SS | 976.5625 ps, WNS >= 0 | partition +0.9 ps (`rst_n` into `u_result.skid_valid`); top +10.7 ps (`scan_in[23]` into partition 1); flat -6.4 ps in `func_aged` on 3 scan input paths into partitions 1 and 4, passes in `func` | signoff slack, flat timing |
| Hold at FF, fresh and aged | >= 0 | partition +6.0 ps; top +10.0 ps at FF, +6.0 ps at SS; flat +5.9 ps at FF in all four modes; at SS flat misses by 9.8 ps in `func_aged` and 14.9 ps in `shift_aged` on descriptor port inputs | signoff slack, timing reports, flat timing |
| Max transition, data | 75 ps at SS | partition 0 pins over, worst 71.1 ps; top 0 over, worst 74.6 ps | signoff electrical, timing reports |
| Max transition, clock | 45 ps at SS | partition 61.6 ps at SS aged on 9 pins (`clkbuf_2_2_0_clk_regs/A`, a level-0 input), 27.6 ps at TT; top's own tree 42.8 ps | timing reports, signoff clocks |
| Insertion delay from the top port | 600 ps aged | 562.0 ps flat; inside a partition 245.5 ps against 294 | flat timing |
| Skew | 100 ps aged | 79.9 ps flat; 4.0 ps between partition pins, 55.1 ps inside a partition; partition port register skew 25.5 ps against 48.8 ps | flat timing, signoff clocks |
| SLVT share | at most 28% | partition 9.0%; top 9.7% | `scripts/check_floorplan.py` |
| Partition aspect and utilization | 1.6, 52% | 1.597, 53.2% | `scripts/check_floorplan.py` |
| Clock trunk layers | M5-M6, M6-M7 | partition 84.0 of 3,429 um off M5-M6 in 60 pieces, at most 7.34 um on M4; top 142.3 um off M6-M7 in 92 pieces, at most 6.38 um on M5 | `scripts/check_floorplan.py` |
| Routing, DRC, LVS | clean | partition clean; top clean (routing, drc and lvs pass) | signoff |
| Static IR drop | 1% partition, 2% top | partition 0.18% VDD and 0.29% VSS at 59.77 mW; top 1.33% VDD and 1.09% VSS at 491.4 mW | signoff ir |
| Scan chains | at most 500 flops | partition 12 chains of 354 to 355; top 104 chains of 85 to 483 flops, all shifted | `scripts/check_floorplan.py`, scan shift |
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
`make signoff`; the partition's sign-off.

Open:

- Partition clock transition at SS. The level-0 net `clknet_0_clk_regs` is routed 106 um round
  to one of its four loads, which reads 61.6 ps at SS aged (under 45 ps at TT, where `signoff`
  reads clock pins), and eight level-2 and level-5 inputs read 46 to 52 ps. A shorter buffer
  distance spread the tree, and wide trunk wires either did not converge in detailed routing
  (double spacing on every trunk net) or left `Rect Only` markers on M5 (double width on the 11
  slowest nets); sizing, clustering and twinning tries came earlier
  ([runs/partition_leaf_reach.rst](runs/partition_leaf_reach.rst),
  [runs/partition_repair_order.rst](runs/partition_repair_order.rst),
  [runs/partition_clock_eco.rst](runs/partition_clock_eco.rst)).
- Flat setup on scan inputs in `func_aged`. Up to ten hold buffers inside the partition lie
  between a `scan_in` pin and the first flop of its chain, about 300 ps at SS aged, and the
  partition's view carries them without the aged derates, so the top alone reads +10.7 ps
  where flat reads -6.4 ps.
- Flat hold at SS on descriptor inputs. The flat netlist's input reference (the register nearest
  the mean of every flop) arrives 20.9 ps earlier than the top's own, so flat hold reads
  -9.8 ps (`func_aged`) and -14.9 ps (`shift_aged`) where the top alone reads +6.0 ps.
- Trunk layers: short pieces below the trunk layers at both levels (figures above).
- Aged timing views. The hand-off has Liberty views at SS, TT and FF without derates. A view
  written with the flow's OCV and aged derates kept came out equal to the plain one, arc for
  arc (`scan_in[11]`, `point_data[10]`), because the timing model is written without derates,
  so no aged view is delivered.
- No `make signoff` from an empty build folder has run at one commit with both levels passing,
  and no release has been made since 1.0.
- The repair stage's count of clock pins over the limit reads 0, because the timer's limit
  check lists no clock pin; clock transitions are read from `scripts/flat_timing.tcl`, the
  timing reports and `signoff`.
- The thread count is part of every stage's stamp, so a make target run at another thread
  count than the build folder's rebuilds the layouts it depends on.
- The repair stage on the partition stopped on a pin without access
  (`u_cfg.coef_active[36]/D`) on the layout of `partition_forward`; the partition built here
  needed no repair.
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
