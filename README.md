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

<img src="doc/images/prb_channel_place.png" width="220" alt="prb_channel after placement">

*`prb_channel` after placement (88bce40): SRAM columns in the north half, the monitor keep-out
at the north-east corner, standard cells in blue, ports on the south edge.*

The design is **not signed off**. Both levels have been synthesized at full size and
placed: the partition misses the period by 0.9 ps and the top, with the partition's abstract,
meets it, both at SS in the aged functional mode with ideal clocks. Clock trees, routing, GDS
and the sign-off run at both levels are still to come.

<img src="doc/images/prb_top_place.png" width="300" alt="prb_top after placement">

*`prb_top` after placement (428530f): the eight partitions in two rows about the spine, the
top's cells in the spine, the west strip, the east head and the north strip.*

## Targets and results

Figures come from the runs in [runs/](runs/index.rst) and from the `signoff` function checks
at commit 6bd2301 (RTL and benches); the row says which.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, aged setup at SS | 976.5625 ps, WNS >= 0 | partition -0.9 ps, top +13.4 ps, placed, ideal clocks | partition_place (88bce40), top_global_place (428530f) |
| Hold at FF, fresh and aged | >= 0 | not yet run | |
| Max transition data / clock | 75 / 45 ps | data within 0.6 ps at placement; clock not yet built | partition_place |
| Skew, insertion delay | 100 ps, 600 ps | not yet built | |
| SLVT share | at most 28% | 13.5% (synthesis) | taps (88bce40) |
| Partition aspect and utilization | 1.6, 52% | 1.6008, 53.3% | partition_place |
| Keep-out, pin edge, macro columns | as planned | pass | `scripts/check_floorplan.py` |
| Static IR drop, partition share | 1% | 0.39% (flow estimate at placement) | partition_place |
| Scan chains | at most 500 flops | 12 chains of 354 to 355 | partition_place |
| Partition cells | about 24,000 (TAPS 3 to 5) | 30,524 at TAPS 3 | taps |
| Top cells | about 14,000 | 15,042 synthesized, 26,437 placed | top_global_place |
| Top floorplan, pins, chains | as planned | pass, 104 chains of at most 485 | `scripts/check_floorplan.py` |
| Group of 8 modems x 1,920 | within 16,000 cycles | 15,380 partition, 15,385 block | bench workload |
| Last bin to first point | at most 22 cycles | 14 partition, 19 block | bench workload |
| One 1,920-bin symbol | 1,920 cycles | 1,920 | bench workload |
| Coverage, partition | 90% lines and branches | 99.3%, 98.7% | signoff coverage |
| Mutants, partition / top | 26 of 30 and 14 of 20 | 29 and 20 / 29 and 20 | signoff mutants |

## Closed and open

Closed: the specification, interface specification and review table; the reference model;
the RTL of both levels at full size, with `TAPS` set to 3 from the first synthesis; both
self-checking benches, passing with the throughput and latency figures above; the accumulator
schedule proof; the constraints for all four modes and the aging derate script; the flow
through placement at both levels, with scan flops swapped and chains stitched; the early
constraint runs of both levels.

Open, in the order they will be taken:

- Clock trees, routing, antenna repair, fill and GDS at both levels, then the full `signoff`
  run at each level. Until then hold, skew, insertion delay, routed slack, DRC, LVS and
  IR drop with the workload's power are not measured.
- The hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) of both levels; the
  flow so far writes only the partition's abstract LEF and Liberty from its placed database,
  which the top's placement uses (estimates, not sign-off views).
- A span of 9 bins or fewer can take one cycle more than the latency figure, because the
  first comb read waits for the last write of its own word (Interface specification,
  Throughput and latency).
- The top's placement leaves about 460 nets over the 75 ps transition limit, most of them
  long top-level wires such as the `res_data` ports. The partition's are within 0.6 ps.
- The partition's flow constraints time `scan_en` at the functional clock against its 4,300
  scan-enable pins; the top's bound it to the shift cycle, which the partition should follow.
- The top's seven `clk` chains hold about 485 flops each, which leaves little room for ECO
  flops under the 500-flop limit.
- Two mutants survive and no stated behaviour can show them: the store's issue-stage bank
  compare, which never meets an interpolator read of the same set, and the flag that holds
  `bin_ready[7]` low after reset, which the partition's own reset timing already covers.
- The partition bench holds its latency to the locked 22 cycles rather than the
  specification's 17 for the partition.
- `make ci` took 25 minutes on a clean clone of a90ae55 (10 passed, 0 failed), over the 20 minutes aimed at; most of it
  is the partition's synthesis and global placement.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model and the accumulator schedule proof |
| `tb/` | the two self-checking benches and the simulation models of the SRAM and clock gate |
| `constraints/` | SDC of both levels for the modes `func`, `func_aged`, `shift`, `shift_aged`, and the generated aging derates |
| `flow/` | synthesis settings and the Tcl stages: floorplan, power grid, scan, placement |
| `signoff/` | sign-off configuration and the locked limits |
| `scripts/`, `tests/` | the project's own checks and their bad-input cases |
| `doc/` | the specification, the interface specification, integration notes and the review table |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The tools needed are OpenROAD-flow-scripts with OpenROAD and yosys, Verilator, Icarus
Verilog, KLayout's Python module and the `signoff` command, which is the project's sign-off.
Only `SIGNOFF PASS` from `signoff` is signed off.

    make ci          # the test command: function checks, own checks, partition to global placement, early runs
    make channel     # partition through placement and its abstract
    make top         # top through placement
    make pictures    # the layout picture above

`make ci` prints `N passed, M failed` and fails on any failed step. Open items stand in
`tb/pending` and `signoff/pending` with their figures.
