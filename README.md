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

*`prb_channel` routed (82ba532): SRAM columns in the north half, the monitor keep-out at the
north-east corner, standard cells in blue, ports on the south edge.*

The design is **not signed off**. Both levels are routed to GDS at full size with no router
violation. The partition's full `signoff` run passes 22 checks, aged setup (+6.3 ps) and hold
(+1.9 ps) among them, and fails seven; the top's passes 21 and fails nine (setup -7.8 ps, hold
-3.1 ps, VSS drop 5.3%). Each miss is listed in `signoff/pending`. The scan shift (all 104
chains) and four-state reset simulations pass on the routed netlists of both levels. The
project's flat timing across the hierarchy has not run.

<img src="doc/images/prb_top.png" width="300" alt="prb_top after routing">

*`prb_top` routed (82ba532): the eight partitions in two rows about the spine, the top's cells
in the spine, the west strip, the east head and the north strip.*

## Targets and results

Partition figures are from the `signoff` run on the layout built at 82ba532 (RTL of 11b405b),
recorded in [runs/partition_route.rst](runs/partition_route.rst); top figures from the flow's
own reports ([runs/top_route.rst](runs/top_route.rst)); bench, coverage and mutant figures from
the `signoff` function checks at 761c810.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, aged setup at SS | 976.5625 ps, WNS >= 0 | partition +6.3 ps; top -10.0 ps (flow, extracted) | signoff; top_route |
| Hold at FF, fresh and aged | >= 0 | partition +5.4 / +1.9 ps; top -1.6 ps (flow) | signoff; top_route |
| Max transition, data | 75 ps at SS | partition 43 pins over, worst 96.7 ps | signoff electrical |
| Max transition, clock | 45 ps | partition 48.3 ps at TT on 9 pins | signoff clocks |
| Skew, insertion delay | 100 ps, 600 ps from the top port | partition alone 53 ps, 232 ps (aged); top not yet read | signoff clocks |
| SLVT share | at most 28% | partition 7.3%, top 6.6% (placed) | `scripts/check_floorplan.py` |
| Partition aspect and utilization | 1.6, 52% | 1.5994, 55.6% after hold repair | signoff placement |
| Clock trunk layers | M5-M6, M6-M7 | partition 140.5 of 3,567 um off M5-M6 | `scripts/check_floorplan.py` |
| Keep-out, pin edge, macro columns | as planned | pass | `scripts/check_floorplan.py` |
| Routing, DRC, LVS | clean | partition clean | signoff |
| Static IR drop, partition share | 1% | not measured: the workload fails on the routed netlist | signoff power |
| Scan chains | at most 500 flops | 12 chains of 354 to 355 | `scripts/check_floorplan.py` |
| Partition cells | about 24,000 (TAPS 3 to 5) | 30,789 synthesized, 38,649 routed | signoff size |
| Group of 8 modems x 1,920 | within 16,000 cycles | 15,380 partition, 15,385 block | bench workload |
| Last bin to first point | at most 22 cycles | 14 partition, 19 block | bench workload |
| One 1,920-bin symbol | 1,920 cycles | 1,920 | bench workload |
| Coverage, lines and branches | 90% | partition 99.6%, 99.4%; top 99.7%, 99.5% | signoff coverage |
| Mutants, partition / top | 26 of 30 and 14 of 20 | 29 and 20 / 29 and 20 | signoff mutants |

## Closed and open

Closed: the specification, interface specification and review table; the reference model;
the RTL of both levels at full size with `TAPS` 3; both self-checking benches with the figures
above; the accumulator schedule proof; the constraints for all four modes and the aging derate
script; the flow at both levels from synthesis through scan, clock tree, routing, fill and GDS,
with timing views written one session a corner from the routed partition; the hand-off targets
(`make handoff`) and `make signoff`; coverage in CI at both levels.

Open:

- Every bench run fails on the partition's routed netlist in `signoff`'s gate simulation, with
  writes to clock-gated registers lost, while equivalence and the RTL proof pass on that
  netlist. A zero-delay race through the buffered clock tree is suspected and not yet shown.
  Power and IR drop with the workload wait on it.
- A repair stage on the routed database, for the 43 data transition misses and the clock leaf
  transitions, is not written. The top is to be rebuilt on the repaired partition.
- The top's registers are clocked about 100 ps after the partitions' (clock stage report), so
  insertion from the clock port is likely over 600 ps aged. The top's sign-off run, the flat
  timing, skew and insertion script, and the scan shift and reset simulations of the routed
  netlists (`make routed-checks`) have not been run on this layout.
- The partition's clock trunk leaves M5-M6 for 4% of its length.
- The partition's utilization is 55.6% after 3,847 hold buffers; the outline for RTL freeze
  follows from the routed area. RTL freeze is not declared.
- A span of 9 bins or fewer can take one cycle more than the latency figure (Interface
  specification, Throughput and latency).
- The top's seven `clk` chains hold about 485 flops each, little room under 500.
- Two mutants survive that no stated behaviour can show: the store's issue-stage bank compare
  and the flag that holds `bin_ready[7]` low after reset.
- The partition bench holds its latency to the locked 22 cycles rather than the
  specification's 17 for the partition.
- `make ci` took 38 minutes on a clean clone of 761c810 (10 passed, 0 failed) at 4 flow threads
  and 4 sign-off jobs beside other runs, over the 20 minutes aimed at.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model and the accumulator schedule proof |
| `tb/` | the two self-checking benches and the simulation models of the SRAM and clock gate |
| `constraints/` | SDC of both levels for the modes `func`, `func_aged`, `shift`, `shift_aged`, and the generated aging derates |
| `flow/` | synthesis settings and the Tcl stages: floorplan, power grid, scan, placement, clock tree, routing, fill, views |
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
    make pictures    # the layout pictures above

`make ci` prints `N passed, M failed` and fails on any failed step. Open items stand in
`tb/pending` and `signoff/pending` with their figures.
