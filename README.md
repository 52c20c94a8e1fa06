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

*`prb_channel` of release 1.1: SRAM columns in the north half, the monitor keep-out at the
north-east corner, standard cells in blue, ports on the south edge.*

**The design is not signed off.** Release 1.1 is commit 5ad58b1
([runs/release_1_1.rst](runs/release_1_1.rst)): one `make signoff` from an empty build folder
at that commit, with these verdicts:

| Level or check | Result |
|---|---|
| `signoff`, `prb_channel` | `SIGNOFF PASS` (29 checks) |
| `signoff`, `prb_top` | `SIGNOFF FAIL`: one clock pin at 47.8 ps against 45 ps at TT (`u_desc_route.channel_up[5]/CLK`); levels and record failed only because the partition's GDS was streamed again after the partition's run, and pass when rerun |
| scan shift, four-state reset, bump sources | PASS at both levels |
| flat timing | FAIL on clock transitions only (61.6 ps in the partition, 54.5 ps on the top's tree); setup and hold pass in all eight runs |
| layout check | FAIL on trunk pieces off the trunk layers (84.0 um in the partition, 148.0 um at the top) |

Every miss stands in `signoff/pending` with its figure. Release 1.0 (83bef53) was not signed
off either. Since 5ad58b1 the top's clock stage moves registers off branch nets, and the top's
repair stage starts again in a new session when the router stops on a pin without an access
point. A `make signoff` from an empty build folder at fa6f3ab, meant as the next release, was
stopped in the top's repair stage, whose router held 421 violations after that stop
([runs/top_eco_access.rst](runs/top_eco_access.rst)). With the restart, a copy of the same
top routed clean, with flat setup +2.0 ps and hold +5.9 ps, but one data pin at 76.0 ps; that
top has not been through `signoff`. Figures below are from the release 1.1 build unless a row
says otherwise.

<img src="doc/images/prb_top.png" width="300" alt="prb_top after routing">

*`prb_top` of release 1.1: the eight partitions in two rows about the spine, the top's cells
in the spine, the west strip, the east head and the central channel.*

## Targets and results

Sign-off figures are from the release's `signoff` runs
([runs/release_1_1.rst](runs/release_1_1.rst)), flat and aged figures from
`scripts/flat_timing.tcl` and `make timing-reports` on the release's layouts
([runs/timing_release.rst](runs/timing_release.rst)). `make ci` passed on a clean clone of
c257008 (10 steps, 0 failed, 604 s).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock, aged setup at SS | 976.5625 ps, WNS >= 0 | partition +0.9 ps (`rst_n` into `u_result.skid_valid`); top +2.3 ps (`res_ready` into the packer); flat +6.6 ps (`scan_in[24]` into partition 2) | signoff slack, flat timing |
| Hold at FF, fresh and aged | >= 0 | partition +5.8 ps; top +9.5 ps; flat +5.9 ps, and +9.5 ps at SS aged | signoff slack, flat timing |
| Max transition, data | 75 ps at SS | partition 0 pins over, worst 71.1 ps; top 0 over, worst 74.0 ps | signoff electrical, timing reports |
| Max transition, clock | 45 ps at SS | partition 61.6 ps at SS aged on 9 pins (`clkbuf_2_2_0_clk_regs/A`); top 54.5 ps at SS aged, 47.8 ps at TT (branch net of `u_desc_route.channel_up[5]`) | timing reports, signoff clocks |
| Insertion delay from the top port | 600 ps aged | 550.4 ps flat; inside a partition 245.5 ps against 294 | flat timing |
| Skew | 100 ps aged | 71.9 ps flat; 2.0 ps between partition pins, 55.1 ps inside a partition; top port register skew 25.5 ps against 48.8 ps | flat timing, signoff clocks |
| SLVT share | at most 28% | partition 9.0%; top 9.4% | `scripts/check_floorplan.py` |
| Partition aspect and utilization | 1.6, 52% | 1.597, 53.2% | `scripts/check_floorplan.py` |
| Clock trunk layers | M5-M6, M6-M7 | partition 84.0 of 3,429 um off M5-M6 in 60 pieces, at most 7.34 um on M4; top 148.0 um off M6-M7 in 73 pieces, at most 13.54 um on M4 | `scripts/check_floorplan.py` |
| Routing, DRC, LVS | clean | clean at both levels | signoff |
| Static IR drop | 1% partition, 2% top | partition 0.18% VDD and 0.29% VSS at 59.77 mW; top 1.33% VDD and 1.09% VSS at 491.4 mW (rerun of the release's power and IR checks) | signoff ir |
| Scan chains | at most 500 flops | partition 12 chains of 354 to 355; top 104 chains of 85 to 483 flops, all shifted | scan shift |
| Partition cells | about 24,000 (TAPS 3 to 5) | 30,922 synthesized, 28,743 without buffers and ties | signoff size |
| Group of 8 modems x 1,920 | within 16,000 cycles | 15,380 partition, 15,385 block | bench workload |
| Last bin to first point | at most 22 cycles, 17 at the partition | 14 partition, 19 block on the workload | bench workload |
| One 1,920-bin symbol | 1,920 cycles | 1,920 | bench workload |
| Coverage, lines and branches | 90% | partition 99.3%, 98.7% | signoff coverage |
| Mutants killed | as locked | partition 30 of 30, 20 of 20 in control logic | signoff mutants |

## Closed and open

Closed: the specification, interface specification and review table; the reference model; the
RTL of both levels at full size with `TAPS` 3; both self-checking benches with power-up and
short-span runs; the accumulator schedule proof; the constraints for all four modes and the
aging derate script, with a case that shows it refuses a looser value; the flow at both levels
from synthesis through scan, clock tree, routing, a repair stage on the routed database, fill
and GDS; the hand-off views of both levels from `make handoff` (GDS, LEF, Liberty at SS, TT and
FF, aged Liberty at SS and FF, netlist, SPEF, SDC per mode); the partition's sign-off; setup
and hold of the block timed flat.

Open:

- The top of the current flow is not signed off. Its clock stage moves registers off branch
  nets, which clears the release's clock pin at TT (47.8 ps on `u_desc_route.channel_up[5]`,
  from a register on a branch net routed on M2 to M4); on the routed copy of
  [runs/top_eco_access.rst](runs/top_eco_access.rst) one data pin reads 76.0 ps after the
  repair stage, against 75 ps.
- Top clock transition at SS: 45.9 ps at SS aged on the leaf drivers of branch 10, one BUFx12
  driving 18 leaf buffers. Sizing the top's clock drivers met it on the routed layout (44.0 ps)
  but the repair stage's buffers then cost a scan input 18 ps, and flat setup read -10.3 ps
  ([runs/top_clock_sizing.rst](runs/top_clock_sizing.rst),
  [runs/top_clock_transition.rst](runs/top_clock_transition.rst)).
- Partition clock transition at SS. The level-0 net `clknet_0_clk_regs` is routed 106 um round
  to one of its four loads, which reads 61.6 ps at SS aged (under 45 ps at TT, where `signoff`
  reads clock pins). A shorter buffer distance, wide trunk wires on every trunk net or on the
  11 slowest, and sizing, clustering and twinning tries each missed
  ([runs/partition_leaf_reach.rst](runs/partition_leaf_reach.rst),
  [runs/partition_repair_order.rst](runs/partition_repair_order.rst),
  [runs/partition_clock_eco.rst](runs/partition_clock_eco.rst)).
- Trunk layers: short pieces below the trunk layers at both levels (figures above).
- The top's setup repair on the routed database stopped with GRT-0703 on a net into a
  partition pin, so the top's repair stage repairs transitions and hold only; the cause in the
  router was not found ([runs/top_flat_margins.rst](runs/top_flat_margins.rst)).
- The hold margin that the top's flow gives its `clk` inputs for the block timed flat also
  put a hold buffer on `res_ready`, whose path into the packer is now the top's worst setup
  path (+2.3 ps); only the descriptor inputs needed it.
- Every make run streams the GDS again, with a new date in its header. In the release's
  `make signoff` this came after the partition's sign-off run, so the top's levels and record
  checks failed; `make signoff` now runs no build beside or after a sign-off run.
- The aged timing views shift each port's checks and delays by one figure measured from that
  port's worst path; the tables' dependence on slew and load is that of the plain view.
- `signoff run --release` has not been run, since the top is not signed off.
- The repair stage's count of clock pins over the limit reads 0, because the timer's limit
  check lists no clock pin; clock transitions are read from `scripts/flat_timing.tcl`, the
  timing reports and `signoff`.
- The thread count is part of every stage's stamp, so a make target run at another thread
  count than the build folder's rebuilds the layouts it depends on.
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
