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

*`prb_channel` routed (f9fcd73): SRAM columns in the north half, the monitor keep-out at the
north-east corner, standard cells in blue, ports on the south edge.*

The design is **not signed off**. The RTL is frozen at 11b405b and the partition's outline with
it (core 113.616 x 181.440 um). Both levels are routed to GDS at full size with no router
violation. The partition's `signoff` run passes 24 checks, aged setup (+14.8 ps) and hold (+1.5
ps) among them, and 37 clock-tree pins are over the transition limit. Its gate simulation,
power (59.6 mW) and IR drop (0.24%) pass in runs of their own on the same layout. The top's
run passes 23 checks, aged setup (+22.9 ps) among them; it misses hold by 1.7 ps on one scan
path, port register skew (89.9 ps against 48.8 ps) and 121 port-wire transitions, and its gate
simulation fails on the synthesized netlist for a cause not yet found. Flat timing across both levels misses setup by 29.8 ps and reads a skew
of 158.9 ps against 100 ps, because the top's registers are clocked up to 150 ps before the
partitions'. Each miss is listed in `signoff/pending`.

<img src="doc/images/prb_top.png" width="300" alt="prb_top after routing">

*`prb_top` routed (be8a970): the eight partitions in two rows about the spine, the top's cells
in the spine, the west strip, the east head and the north strip.*

## Targets and results

Partition figures are from the `signoff` runs on the layout built at f9fcd73
([runs/partition_freeze.rst](runs/partition_freeze.rst)); top figures from the `signoff` run on
the layout built at be8a970 ([runs/top_freeze.rst](runs/top_freeze.rst)); flat timing, skew and insertion from
`scripts/flat_timing.tcl` on both routed netlists; bench, coverage and mutant figures from the
`signoff` runs of both levels.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, aged setup at SS | 976.5625 ps, WNS >= 0 | partition +14.8 ps; top +22.9 ps; flat -29.8 ps (93 endpoints) | signoff slack |
| Hold at FF, fresh and aged | >= 0 | partition +5.9 / +1.5 ps; top -1.7 ps on 1 of 7,783 endpoints; flat -4.0 ps | signoff slack |
| Max transition, data | 75 ps at SS | partition 23 pins over, worst 83.8 ps; top 121 pins over, worst 252.1 ps (port wires) | `make timing-reports` |
| Max transition, clock | 45 ps at SS | partition 61 clock pins over, worst 92.5 ps; top 17 over, worst 55.1 ps; register clock pins 25.9 ps at TT | `make timing-reports`, signoff clocks |
| Insertion delay from the top port | 600 ps aged | 555.6 ps aged (partition pins 293.5 ps, over their 251 ps budget) | `scripts/flat_timing.tcl` |
| Skew | 100 ps aged | 158.9 ps aged; port registers at the top 89.9 ps against 48.8 ps | `scripts/flat_timing.tcl` |
| SLVT share | at most 28% | partition 7.3%; top 9.1% | `scripts/check_floorplan.py` |
| Partition aspect and utilization | 1.6, 52% | 1.597, 52.3% routed | `scripts/check_floorplan.py` |
| Clock trunk layers | M5-M6, M6-M7 | partition 159.6 of 3,481 um off M5-M6; top 557.2 of 6,097 um off M6-M7 | `scripts/check_floorplan.py` |
| Keep-out, pin edge, macro columns | as planned | pass at both levels | `scripts/check_floorplan.py` |
| Routing, DRC, LVS | clean | partition clean; top clean (0 router violations, DRC 0) | signoff |
| Static IR drop | 1% partition, 2% top | partition 0.18% VDD and 0.24% VSS at 59.6 mW; top 7.43% VDD and 6.01% VSS with each partition charged an estimated 88.3 mW (0.87% and 0.61% without them) | signoff ir |
| Scan chains | at most 500 flops | 12 chains of 354 to 355; top 104 chains of 85 to 485 | `scripts/check_floorplan.py` |
| Partition cells | about 24,000 (TAPS 3 to 5) | 30,789 synthesized, 39,672 placed | signoff size |
| Group of 8 modems x 1,920 | within 16,000 cycles | 15,380 partition, 15,385 block | bench workload |
| Last bin to first point | at most 22 cycles, 17 at the partition | 14 partition, 18 on spans of 9 bins or fewer; 19 block, 22 on short spans | bench workload, latency, features |
| One 1,920-bin symbol | 1,920 cycles | 1,920 | bench workload |
| Coverage, lines and branches | 90% | partition 99.3%, 98.7%; top 99.5%, 99.0% | signoff coverage |
| Mutants killed | as locked | partition 100% of 30 with the run `latency` left out, since the check needs every run to pass; top 30 of 30, and 20 of 20 in control logic | signoff mutants |

## Closed and open

Closed: the specification, interface specification and review table; the reference model;
the RTL of both levels at full size with `TAPS` 3, frozen at 11b405b; both self-checking
benches; the accumulator schedule proof; the constraints for all four modes and the aging
derate script; the flow at both levels from synthesis through scan, clock tree, routing, fill
and GDS, with the partition's outline fixed, SRAM clocks on buffers of their own, the top's
own clock trunk to the partitions, scan ports below the corridors and rows clear of the supply
straps' ends; timing views written one session a corner from the routed partition; the
hand-off targets (`make handoff`) and `make signoff`; coverage in CI at both levels.

Open:

- Clock balance across the hierarchy. The top's own trunk reaches the partition pins within
  10.7 ps of each other, but the top's registers are clocked from 397 to 547 ps and the
  partitions' flops near 500 to 556 ps (flat timing, aged SS), so skew is 158.9 ps against
  100 ps, port register skew at the top 89.9 ps against 48.8 ps, and the flat design misses
  setup on the result port's inputs by 29.8 ps and hold by 4.0 ps. The trunk to the partition
  pins takes 293.5 ps against its 251 ps budget.
- Gate simulation. The partition's fails in `signoff` on a simulator fault (one gate computed
  only at time 0); the project's own gate simulation passes all 12 runs on the same netlist
  (`make gatesim-routed`). Power and IR drop of the partition wait on it, and the top charges
  each partition the flow's estimate of 88.3 mW. The top's fails on its synthesized netlist
  with an assertion in the partition's descriptor queue, not yet diagnosed.
- Transitions. 14 clock-tree pins and 23 data pins in the partition (worst 92.5 ps; repeaters
  on long clock wires, tried at the clock stage, clear the clock pins) and 121 data pins at the
  top (worst 252 ps) are over 75 ps. The repair stage on the routed database (`9_eco`) has
  run through on the partition only with the flow's margins, which cost 46 ps of setup. At
  the top its router stopped on 36 violations (run record "Repair on the routed freeze
  layouts"). The flow now keeps port buffers at their pins, which clears the port misses at
  the top's placement.
- The top misses hold by 1.7 ps on one scan path.
- The clock trunks leave their layers for 159.6 of 3,481 um in the partition and 557.2 of
  6,097 um at the top, where the taps reach the partitions' M5 clock pins on M5.
- The top's power grid was changed after its freeze routing (M7 pairs at the partitions' pin
  middles, a 2 um mesh every 6.48 um). Its IR drop passes on the frozen layout with the grid
  rebuilt, but the top has not been routed with that grid.
- The top has no run with `--record`, so its record check is open.
- The top's seven `clk` chains hold about 485 flops each, little room under 500.
- `make ci` took 13 minutes on a clean clone of c3275fe through `.ci/run` (10 passed, 0 failed)
  at 8 flow threads, with one flat timing run beside it.
- The top's hand-off Liberty has slow and fast views only: the top's flow settings name no
  typical libraries, and adding them reruns the top's flow.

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
